First whole sign-off runs
=========================

The sign-off command was run whole, in both modes and at every corner, on routed and filled layouts.
Each run read a saved copy of the layout and of the synthesized netlist (``-D layout=... -D
netlist=...``), so that the flow could go on meanwhile. Between the runs the flow was taken from
synthesis to GDS again; on 8 threads that takes about five minutes.

Layout of the previous RTL
--------------------------

The first run, on the layout of the RTL before this round, was stopped after 33 minutes, once the
layout under it had been replaced. By then it had found:

.. code-block:: text

   fail constant_output: 216 constant outputs not listed under [[allow]] what = "constant_output"
   fail unread_input: 137 unread inputs not listed under [[allow]] what = "unread_input"
   fail unlisted/func: 1694 crossings with no [[crossing]] entry: ... ring_rst_n (asynchronous) to
        u_ring_node.addr[0] (ring_clk) ...
   error run: run test=deadlock of cowbell_tb does not pass: BENCH FAIL watchdog  (coverage, DIES = 4)
   fail hold/shift/FF: -0.006906 ns, ring_rst_n to u_ring_reset_sync/first_stage$_DFF_P_/D

- The constant outputs and unread inputs are the reserved bits of the command, completion and
  descriptor formats. They are listed with their reason.
- The raw ring reset pin reached the ring node's registers because synthesis mapped the test bypass
  of the reset synchronizer as an OA222 with the consensus term of its two inputs, which the case
  analysis on ``test_mode`` cannot block. The bypass is gone: the resets are synchronous and both
  synchronizer stages are scan flip-flops, so the chains control them. A kit AO22 in its place was
  tried first; synthesis's own estimate then still timed through it, called the clock out of reach
  and relaxed every path.
- The crossings are listed: the reset pins and the synchronized ring reset as resets, the stretched
  core reset, ``req`` and ``ack`` as synchronizers, the ring request's fields and the register
  block's response as qualified by them.
- Repair and the stage reports now time the shift mode beside the functional one.
- The random mix at ``DIES`` = 4 hung (review case S3), so coverage had no figure.

The four-state reset run of the routed netlist then found ``strm_tlast`` unknown after reset, which
is now reset with ``strm_tvalid``, and the routed repair's own parasitics read fast hold 7 ps better
than the final extraction, so its margin went from 8 to 12 ps.

Layout run 11
-------------

The second whole run, on the layout of the RTL and flow of commit 67b4602 (run ``route_run11``),
took 92 minutes on 4 cores.

.. code-block:: text

   ERROR coverage     1 of 2 items passed
         error run: run test=deadlock of cowbell_tb does not pass: BENCH FAIL watchdog
   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 2877 of 'Max. horizontal width of M7 : 640nm' at (162.49, 150.12) ...;
         stock blocks have none
   ERROR record       runs/signoff.csv has no row for cowbell
   SIGNOFF FAIL cowbell (not signed off): 26 passed; failed: coverage, drc, record

Every other check passed: slack 36 of 36 (setup +80.5 ps at SS, hold +5.5 ps at FF), electrical,
clocks (clock-pin slew 42.2 ps, port skew 40.5 ps), crossings, routing, grid, static IR (2.21%,
15.5 mV), power (108.3 mW, 82.1 of it the SRAMs' stated power), gatesim 24 of 24, bench 16 of 16 and
mutants (86.7%, control 100%).

- Coverage: the trackers now bind in the arrival order of the operations when there are fewer than
  eight (review case S3, commits 2e7e868 to d3f756e), and the bench at ``DIES`` = 4 runs the model's
  counterexample and two runs that drive the new hold.
- DRC: all 2,877 markers are M7 landings of the grid's via stacks from the rails and the macros'
  stripes to M8 and M9, as wide as the 1.6 um straps. The stock grid ends on M6 and never has them.
  The stacks now keep M7 to its minimum width (commit d37b3af); a single V5, V6 and V7 cut then
  carries each stack.
- Record: the next whole run is made with ``--record``.

The S3 change altered no logic at ``DIES`` = 8, but synthesis gave another netlist for the new port
lists. Its placement with ideal clocks read -107 ps at SS (the splitter's decision path) against
+13.1 ps before; the clock tree's repair recovered it, and the routed layout met setup by 36.9 ps.

Layout run 13
-------------

The third whole run, on the layout of commit d37b3af (run ``route_run13``, the RTL with the S3 change
and the via landings kept to M7's minimum width), took 62 minutes on 6 cores.

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 3.0256 % (at most 3), 21.2 mV at clkbuf_leaf_24__07229_ (181.818, 170.1)
   SIGNOFF FAIL cowbell (not signed off): 27 passed; failed: ir

DRC passed with no marker beyond a stock block's classes, and coverage passed (lines 99.6%, branches
99.4%). Setup was +38.4 ps at SS and hold +2.6 ps at FF. Kept to the minimum width, each via stack had
a single cut from V5 to V7 where it had fourteen, and the drop on VSS rose from 2.21 to 3.03%. The
stacks through M7 now have at most five columns of cuts (commit 11628e3), which keeps their M7
landing near 0.5 um.

Layout run 14
-------------

The fourth whole run, on the layout with five columns of cuts through M7 (commit 11628e3, run
``route_run14``), failed on the static drop again, now on VDD:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.2891 % (at most 3), 23 mV at u_landing/_13632_ (102.357, 148.77)

Its placement differs from run 13's, since the vias change the placement's blockages, and its drop
is higher, so the number of cuts in the stacks does not set the drop. The grid went back to the
landings of minimum width (commit 2accec2), which rebuilds the layout of run 13, and that run's
result stands as the block's state.

The same run failed gatesim on the routed netlist of run 14 in one run, from all four starts, where
the netlist of run 13 had passed all 24:

.. code-block:: text

   fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL some landing slot took
        fewer than two decode errors or two short units

Slot 1 took one short unit where the run asks for two, while the synthesized netlist passed from the
same starts and every other run passed on both netlists. The cause has not been traced (see run
16, where it came back).

Closer straps
-------------

As a trial outside the project's flow, the M9 strap pairs were set at most 24 um apart (20 pairs
instead of 13) on the RTL and flow of commit df7a6e5. The layout routed and met timing in the flow's
report (SS setup +71.9 ps, FF hold +4.0 ps, 93 gcell edges over the adjusted capacity, all with free
tracks), and sign-off's ``power`` and ``ir`` checks alone on it read a static drop of 1.91%
(13.4 mV). The change has not had a whole sign-off run yet, so the grid of the project stays at 36 um.

Layout run 16
-------------

The grid took the closer straps (commit 232de95, run ``route_run16``), and the fifth whole run,
on 8 cores, read:

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         fail pending/drop/*: nothing fails under the pending row cowbell:ir:drop/*: remove the row
   FAIL  gatesim      23 of 24 items passed
         fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL some landing slot
         took fewer than two decode errors or two short units
   SIGNOFF FAIL cowbell (not signed off): 26 passed; failed: gatesim, ir

The static drop passed (1.91% on VSS, 1.82% on VDD), and ``ir`` failed only on the stale pending
row, now removed. DRC passed with the 20 strap pairs, and setup was +69.2 ps at SS and hold +4.7 ps
at FF. This is the block's state at the end of the round. The errors run on the
routed netlist logged no other error: every unit's data, order and completion checked, and only slot
1 took one short unit where the run asks for two. Its course differs from the synthesized netlist's
from the first timeout on (cycle 10,006 against 10,051) and is the same from all four starts, so the
difference is not the start state; its cause has not been traced. It stands in ``signoff/pending``.
