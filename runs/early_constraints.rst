Early sign-off of the constraints
=================================

Both runs are ``signoff run signoff/cowbell.toml --early`` on the placed DEF, with the chains stitched.

First run
---------

The scan ports had no port delays in the functional mode, and false paths from ``scan_in`` and to
``scan_out`` stood in for them.

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at constraints/func.sdc:62,
         set_false_path at constraints/func.sdc:64
   FAIL  constrained  17 of 19 items passed
         fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
         fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...
   PASS  sdc          23 of 23 items passed

A false path on a port without a delay cuts no timed path, and a port without a delay is unconstrained.
The resets, which have no input delay and a ``set_max_delay`` to their synchronizers, passed.

Fix: the false paths went, and the scan ports got delays in the functional mode, 555 ps against the core
clock for chains 0 to 14 and 4.5 ns against the ring clock for chain 15.

Second run
----------

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          21 of 23 items passed
         fail input_delay/func: scan_in[0], ... and 12 more: no [[timing.port]] gives input_ns
         fail output_delay/func: scan_out[0], ... and 12 more: no [[timing.port]] gives output_ns

Every port with a delay in a mode needs a ``[[timing.port]]`` entry for that mode, and the locked limits
give the scan ports one in the shift mode only. The remaining fix is an entry for the scan ports in the
functional mode in the sign-off configuration; the constraints themselves are unchanged until then.

.. list-table::
   :header-rows: 1

   * - Run
     - exceptions
     - constrained
     - sdc
   * - First
     - FAIL (2 unmatched)
     - FAIL (32 scan ports)
     - PASS
   * - Second
     - PASS
     - PASS
     - FAIL (32 scan ports without an entry)

Third run
---------

The sign-off configuration now gives the scan ports a budget in the functional mode (555 ps, the
budget of the north ports, as the constraints already had). The constraints are unchanged.

.. code-block:: text

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   SIGNOFF PARTIAL cowbell (not signed off): 5 passed
