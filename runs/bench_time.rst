Bench time
==========

Sign-off's bench check ran the twelve runs of the main bench in 51.2 s on a loaded machine (43 s
when the figure was first taken), over the 40 s after which gatesim and mutants slow down:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 133 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

Where the time goes
-------------------

We timed every run of sign-off's own binary one after another, with its cycle count. The
simulator's build (Verilator, then the C++ compile at three jobs) takes about 100 s and is not part
of the 40 s. A profile of the mix run puts about half of the time in the eight channel arbiters of
the design and most of the rest in the other units, so the cycle count decides the time.

Every run that uses the random traffic streams about one unit in 1,000 cycles, against 128 at the
stream's peak (see the record of the random-read rate). The random background of the workload,
reset, backpressure, deadlock and mix runs therefore cost far more cycles than their checks need:
the ring reset run, for example, streamed 225 units to place three ring resets in the first 120.

Fix
---

We cut the number of random commands of those runs and nothing else. Every run, phase, assertion
and figure stays:

- ``workload``: 16 commands instead of 28; 116 backlogged unit pairs remain, where 50 are needed.
- ``ring_reset``: 20 commands instead of 45, with the three resets after 15, 30 and 45 units; all
  three still fall on an access in flight.
- ``backpressure``: 18 commands, and ``strm_tready`` toggles from unit 45 instead of 90; the
  completion phase is unchanged and still holds five completions back.
- ``deadlock``: 8 striped commands after the two deadlock rounds instead of 24.
- ``gated_reset``: 6 commands after each of the two later resets instead of 12 and 16. The traffic
  before the first reset, in which a mutant was caught, is unchanged.
- ``mix``: 28 commands instead of 40.

The ``core_reset``, ``errors``, ``merge`` and ``latency`` runs are unchanged, because the mutant run
before the change caught mutants late in their traffic (``merge`` at cycle 101,822, ``errors`` at
181,121, ``core_reset`` after hangs past cycle 100,000).

Results
-------

Cycles and seconds per run, each run alone on the loaded machine. The figures before and after at
``DIES`` = 8 come from the same RTL. After the merge of the change to ``DIES`` = 4, the main bench
builds ``COWBELL_DIES=4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before (8)
     - Seconds before (8)
     - Cycles after (8)
     - Seconds after (8)
     - Cycles after (4)
     - Seconds after (4)
   * - workload
     - 112,526
     - 3.96
     - 61,878
     - 1.67
     - 72,922
     - 1.18
   * - idle
     - 10,186
     - 0.16
     - 10,186
     - 0.13
     - 10,186
     - 0.08
   * - latency
     - 33,012
     - 0.51
     - 33,012
     - 0.41
     - 32,958
     - 0.35
   * - core_reset
     - 129,268
     - 2.95
     - 129,268
     - 3.07
     - 103,858
     - 1.49
   * - ring_reset
     - 181,149
     - 5.14
     - 47,585
     - 1.15
     - 50,528
     - 0.87
   * - backpressure
     - 180,555
     - 4.90
     - 43,147
     - 1.07
     - 85,901
     - 1.29
   * - errors
     - 242,652
     - 6.48
     - 242,652
     - 6.25
     - 207,927
     - 2.52
   * - merge
     - 151,311
     - 2.76
     - 151,311
     - 2.50
     - 143,732
     - 1.84
   * - deadlock
     - 217,206
     - 4.81
     - 92,679
     - 2.67
     - 92,697
     - 2.19
   * - gated_reset
     - 202,247
     - 5.19
     - 93,264
     - 1.95
     - 69,007
     - 1.13
   * - mix, seed 1
     - 210,339
     - 6.50
     - 152,409
     - 3.79
     - 137,351
     - 2.71
   * - mix, seed 2
     - 228,513
     - 6.64
     - 153,878
     - 4.00
     - 139,908
     - 2.34
   * - Total
     - 1,898,964
     - 50.0
     - 1,211,269
     - 28.7
     - 1,146,975
     - 18.0

Sign-off's bench check gave 51.2 s before, 30.3 s after at ``DIES`` = 8 and 22.4 s after at
``DIES`` = 4 (``rtl_simulation_s``). The process order of a build decides which process draws which
random number, so sign-off's build at 8 drew other traffic than ours (``core_reset`` took 181,428
cycles there). The load of the machine changed during the day, so the seconds are rough.

Coverage and mutants
--------------------

Before the change, on the same RTL at ``DIES`` = 8, coverage gave 99.57% of lines and 99.41% of
branches, and mutants caught 26 of 30 (86.7%) and 19 of 20 in control logic (95%).

The run of bench, coverage and mutants after the change and the merge of ``DIES`` = 4 gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 637 s
   PASS  coverage     3 of 3 items passed, 756 s
   FAIL  mutants      1 of 2 items passed, 1550 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Coverage is 99.61% of lines and 99.46% of branches, and control mutants are all caught. The RTL
changed with the merge, so mutants drew another set. Of its seven survivors, four stood before
(``landing.sv:85``, ``delivery.sv:506``, the die queue's ``ce_q`` and the gate enable of region 8).
We rebuilt sign-off's mutated design with the testbench as it was before the change: its twelve
main runs miss the same four and two new ones too (``clk_ctrl.sv:56``, ``enable[2]`` stuck at 1, and
``chan_arb.sv:221``, ``write_hit`` of channel 5). The seventh, ``chan_arb.sv:640`` (the reserved-slot
ask pointer of channel 0), hangs the block under random traffic. The old ``core_reset`` run caught
it, the new one draws other random numbers and does not. It is caught by ``test=mix,seed=4`` and
``test=backpressure,seed=2`` in the same mutated builds, which now replace the DIES = 4 bench's
repeats of the main bench's deadlock and merge runs. The whole mutant run was not repeated after
that change, so the expected result, 24 of 30 (80%), is unconfirmed and still under the limit.

Not done
--------

The build options of the bench check are sign-off's own, and the testbench's cost per cycle was
not reduced. The bench check itself was not timed again with ``DIES`` = 8 after the merge.
