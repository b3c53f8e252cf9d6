Shift-mode hold on the clock crossings
======================================

Sign-off's slack check on the routed layout failed hold in the shift mode on 133 endpoints, all at the
synchronizers between ``ring_clk`` and ``core_clk``:

.. code-block:: text

   fail hold/shift/SS: -0.35539 ns (at least 0), u_ring_node/req$_DFFE_PP_/QN to
        u_regs/u_req_sync/first_stage$_DFF_P_/D; 133 of 53766 endpoints miss

The shift constraints gave the two clocks one period each and no exception between them, so the
crossings were timed as if the clocks were related, with trees of about 120 and 410 ps. The clocks
come from separate pins in shift as in the functional mode. The shift constraints now carry the
functional mode's crossing exceptions (a bound of one period and no hold relation) for the handshake,
the response and the resets across the domains, and for the ring reset pin, which reaches the
register block's synchronizer directly while ``test_mode`` bypasses the ring's own synchronizer.

Both runs are ``signoff run --only slack`` on the routed layout of the current RTL, and the early run
on the placed DEF passes with the new constraints (constrained, exceptions and sdc).

.. list-table::
   :header-rows: 1

   * - Run
     - Shift hold, SS / TT / FF (ps)
     - Endpoints missing
     - Functional setup SS (ps)
     - Functional hold SS / TT / FF (ps)
   * - Before
     - -352 / -256 / -205
     - 2 (after the handshake exceptions), 133 at first
     - 76.3
     - 23.4 / 15.5 / 8.1
   * - After
     - -2.3 / -3.0 / -6.9
     - 1
     - 76.3
     - 23.4 / 15.5 / 8.1

The last miss is ``ring_rst_n`` to ``u_ring_reset_sync/first_stage``, a port on its own clock with a
4.5 ns budget and a minimum input delay of 0, so its hold check stands and it needs a hold buffer.
The flow repairs hold in the functional mode only; repair in the shift mode is not done yet.
