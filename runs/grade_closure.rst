Closure of the 1.0 GHz grade
============================

The grade's layouts are built by ``make LEVEL=cowbell_1g final`` from the placement of
``runs/grade_placement.rst``, with the stages after placement of A0 and the grade's own settings in
``flow/1g/route_config.mk``. Each layout was timed by sign-off alone (``signoff run
signoff/cowbell_1g.toml --only slack,electrical``) before any whole run. Figures are ps at SS unless
named; sign-off's hold is the worst of SS, TT and FF, which is FF on every layout.

Layout g1-1
-----------

The first layout took A0's settings after placement with margins for the grade's own limits (slew
margin 10%, hold margins 5 ps after the tree and 6 ps on the routed design). The flow's final report
read setup +0.4 ps and hold +8.0 ps at FF, and sign-off read:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst clkbuf_4_6__f__05759_/A 0.09379 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.015071 ns (at least 0), desc_data[52] to u_splitter/skid[52]$_DFFE_PP_/D;
         6 of 45484 endpoints miss, by 0.03218 ns in all

- The setup misses are input ports into the splitter's skid registers and a channel ready. The port
  budget counts from the reference register at 588 ps, and the splitter's region is clocked 96 ps
  earlier, which leaves about 300 ps inside. Two hold buffers (63 ps) sat on that path. The flow read
  these paths 16 ps better than sign-off (+0.6 against -15.1 ps).
- The slew miss is a BUFx24 net of the landing region's tree, 181 um across to four tree buffers. The
  tree's estimate read it at 68.9 ps, under the 80 ps at which A0's tree script splits a net, and
  sign-off's extraction at 93.8 ps.
- Hold buffers took 9.77% of the cell area (23,001 buffers), just under the specification's 10%.

Layout g1-2
-----------

Three changes, each at its cause:

- Scan chains are ordered again once the tree stands (``flow/1g/scan_order.tcl``). Each chain keeps
  its registers and its two ends, and its inner registers go by gated subtree, then by leaf net, each
  group nearest to the last. Shift steps between two leaves fell from 13,166 to 2,892.
- Tree nets that read over 65 ps on the tree's estimate get a second driver (A0 keeps 80 ps). Seven
  nets were split instead of one.
- Setup is repaired to a 20 ps margin after the tree and on the routed design, which covers the
  16 ps between the flow's reading of the port paths and sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - g1-1
     - g1-2
   * - Setup at SS (sign-off)
     - -15.1 (6 endpoints)
     - +21.1
   * - Setup at TT / FF (sign-off)
     - +127.4 / +201.2
     - +140.7 / +202.8
   * - Hold at SS / TT / FF (sign-off)
     - +24.0 / +13.9 / +6.8
     - +25.0 / +17.6 / +10.4
   * - Worst transition (sign-off)
     - 93.8 (tree buffer input)
     - 79.7 (tree buffer input)
   * - Setup and hold in the flow's final report
     - +0.4, +8.0
     - +24.2, +11.0
   * - Cells, cell area (um2)
     - 136,284, 17,966.0
     - 124,788, 17,145.2
   * - Hold buffers
     - 23,001, 9.77% of cell area
     - 12,077, 5.61% of cell area
   * - SLVT share
     - 3.8%
     - 4.1%
   * - Gcell edges over the adjusted capacity (global route)
     - 58
     - 56
   * - Router violations
     - 0
     - 0
   * - Own checks (tree, final figures, router's check, scan shift, four-state reset, idle power,
       routed equivalence)
     - all pass, idle 3.6% of full load
     - all pass, idle 3.6% of full load

Layout g1-3
-----------

Layout g1-3 is g1-2's flow with the global placement at a density of 0.55 (attempt 2 below), and
the layout that the committed flow builds. Its final DEF has the MD5 sum 1b104f8e....

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 448 s
   PASS  slack        36 of 36 items passed, 450 s
   figures: period_ns=1 setup_slack_ns=0.03265 hold_slack_ns=0.006222

.. list-table::
   :header-rows: 1

   * - Figure
     - g1-3
   * - Setup at SS / TT / FF (sign-off)
     - +32.6 / +147.3 / +195.4
   * - Hold at SS / TT / FF (sign-off)
     - +26.3 / +16.2 / +6.2
   * - Worst transition (sign-off)
     - 79.6 (a slew buffer's input)
   * - Setup and hold in the flow's final report
     - +26.7, +8.9
   * - Cells, cell area (um2)
     - 123,432, 16,981.8
   * - Hold buffers
     - 11,439, 5.20% of cell area
   * - SLVT share
     - 7.5%
   * - Gcell edges over the adjusted capacity
     - 32
   * - Router violations
     - 0
   * - Own checks
     - tree (subtree means 7.7 ps apart, clock pins 52.5 ps at TT), final figures, router's check,
       scan shift through 16 chains, four-state reset, routed equivalence, idle power (3.9%, 1.04 of
       26.7 mW at TT): pass; scan shift, reset and idle power each fail on their bad input

Hold at FF fell from +10.4 to +6.2 ps, still above 0 with the grade's 10 ps uncertainty. The worst
setup paths are the channel readies into the arbiters' tracker state (+32.6 ps).

Enable paths of the central gates
---------------------------------

``scripts/gate_enable_paths.tcl`` traced the enable paths of the coarse gates in A0
(``runs/gate_enable_paths.rst``) and on layout g1-3, on sign-off's SS extraction with the grade's
constraints. The worst path into each enable register of g1-3:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Slack
     - Cells (stages)
     - Nets
     - Skew
   * - ``enable[1]``
     - ``u_chan_arb[1]`` ``age_reg[1][2]``
     - +54.2
     - 769.8 (21)
     - 6.7
     - 68.1
   * - ``enable[3]``
     - port ``ch3_rb_valid``
     - +65.7
     - 358.4 (9)
     - 4.2
     - 82.2
   * - ``enable[8]``
     - port ``desc_valid``
     - +67.4
     - 176.9 (10)
     - 65.6
     - 81.8
   * - ``enable[7]``
     - ``u_chan_arb[7]`` ``age_reg[4][2]``
     - +69.6
     - 760.1 (23)
     - 5.8
     - 66.9

The gates' own ENA pins keep +239 ps or more. As in A0, the arbiters' paths spend their time in the
age order's logic (743 to 770 ps of cells), and the ungated enable registers, clocked about 70 ps
before the gated registers that launch into them, lose that skew. Wire is not a cause: the channels'
enable registers stand 3 to 51 um from the arbiter registers that launch into them. The class keeps +54.2 ps at 1.0 GHz and does not
lead; the port paths into the arbiters do (+32.6 ps). The fixes that the A0 record proposes (taking
the age order out of the enable cone, a register of its own for the port wake, a later clock at the
channel enable registers) change the RTL or the tree and are not needed for this grade, so none was
made.

Whole run of layout g1-3
------------------------

``signoff run signoff/cowbell_1g.toml -j 14 --record`` on the build of layout g1-3, with nothing
else running for most of it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1088 s
   PASS  ir           2 of 2 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 1939 s
   FAIL  mutants      1 of 2 items passed, 2075 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivor 6 (all): rtl/delivery.sv:506: bit 1 of 'record_write + 2'd1' stuck at 1, in the
         logic of u_delivery.record_write (Yosys's $add, pin Y, bit 1 of 2)
   PASS  clocks       16 of 16 items passed, 4200 s
   PASS  sdc          23 of 23 items passed, 4202 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cowbell_1g (not signed off): 27 passed; failed: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every check but ``mutants`` passes: setup +32.6 ps and hold +6.2 ps as in the checks above, IR drop
1.90% (13.3 mV) with the SRAMs' stated power scaled to 1.0 GHz, power 116.1 mW at TT (90.1 mW of it
the SRAMs'), port skew 32.6 ps, clock-pin slew 41.2 ps at TT, DRC with no marker beyond the stock
classes, LVS 7 of 7, coverage 99.7% and 99.5%, and the control draw 95% (19 of 20). Its audit
sessions took 52.0 and 48.7 minutes (functional and shift).

The draw is A0's, since the RTL is the same, and four of its survivors are A0's. The fifth, mutant 6,
breaks the delivery unit's count of units in flight. A0's and B0's runs catch it in the
``backpressure`` run at 1.111 ns; at 1.0 ns that run passes with it. The testbench is locked during
the grade's job, so it is listed in ``signoff/pending`` and not answered with a test.

Why the run misses it at 1.0 ns was traced with ``scripts/mutant_room_trace.sh`` (run in the session
after the whole run): a copy of the RTL with the mutation and, beside it, a shadow of the unmutated
counter, built with Verilator and run through ``backpressure`` at both periods.

.. code-block:: text

   period 1.111 ns: cowbell_tb: at most 3 completions were held back at once
     TRACE starts=135 extra=0 blocked=7494
     BENCH FAIL only 3 completions were ever held back at once
   period 1.0 ns: cowbell_tb: at most 4 completions were held back at once
     TRACE starts=136 extra=0 blocked=9130
     BENCH PASS

The mutant makes the count of units in flight read two too high after every first and fourth start
of four, so the room term (queue entries plus units in flight under four) holds back starts that
the unmutated design makes (7,494 and 9,130 cycles), and it never lets a start through that the
unmutated design refuses (extra = 0 at both periods). The block therefore delivers the same beats
and completions, only later. The one check of the run that sees it is the run's own goal that the
completion queue once holds four completions back while ``cpl_ready`` is low. At 1.111 ns the
mutant's throttling keeps the queue at three and the goal fails; at 1.0 ns it reaches four, and the
run passes. The bench draws its ``cpl_ready`` stretches and traffic per core cycle, but its ring
clock stays at 10 ns, so the ring's steps fall on other core cycles (10 a ring cycle against 9) and
the same draw plays out differently; which difference lets the queue fill was not traced further. No run checks the start rate while completions are held
back. A test that would catch it at every period: with ``cpl_ready`` low and units deliverable,
require that the block starts units until the completion queue and the units in flight fill all
four entries; this goes into the bench when it is no longer locked.

Hold buffers by class
---------------------

``scripts/hold_buffer_classes.tcl`` classed the hold buffers of both layouts in the shift mode at
FF on sign-off's extraction, as ``runs/hold_buffers_a0.rst`` did for A0 (200 sampled endpoints a
class for the timing columns).

.. list-table::
   :header-rows: 1

   * - Class
     - A0 (d4-7)
     - g1-1
     - g1-2
   * - Scan input
     - 11,146 (816.3 um2)
     - 13,969 (1,046.4 um2)
     - 2,593 (188.0 um2)
   * - Data input
     - 2,607 (204.3 um2)
     - 2,987 (219.1 um2)
     - 3,724 (285.1 um2)
   * - Logic only
     - 1,384 (104.6 um2)
     - 4,051 (318.6 um2)
     - 3,805 (319.9 um2)
   * - SRAM pin (estimate)
     - 568 (41.6 um2)
     - 1,599 (140.5 um2)
     - 1,868 (161.9 um2)
   * - Port and mixed
     - 169 (13.6 um2)
     - 395 (30.3 um2)
     - 87 (7.0 um2)
   * - All, share of cell area
     - 15,874, 7.12%
     - 23,001, 9.77%
     - 12,077, 5.61%

The scan class fell by 81%. Its remaining steps are those between gated subtrees, which the order
keeps to one a group, and 17% of its sampled pairs now share a gate. The data class is mostly input
ports, whose minimum input delay of 0 counts from an early reference register; the logic-only strings
end at SRAM pins in three cases of four, and the SRAM class rests on the typical-only views' flat
50 ps of hold, so both are estimates. Neither was changed.

Global route overflow
---------------------

The plan asks for no gcell edge over the adjusted capacity before detailed routing. Layout g1-2 left
56, each over by one track with free tracks beside it, and detailed routing was clean. They lie in
three places: the west pair's pin channel where the 0.48 um seam between the bank rows meets banks 1
and 5, die queue 1's pin edge, and the south band where channel 4 and 5's ports enter. Three
attempts, judged at global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Edges over
     - Setup at SS / hold at FF, global route
     - Taken
   * - None (layout g1-2)
     -
     - 56
     - +29.2 / +5.6
     -
   * - 1. A fresh global route of the whole design after the stage's repairs, with 30 and with
       100 rip-up iterations
     - The stage's repairs reroute their nets incrementally, and the count rose from 42 to 86 and
       fell to 56 across them
     - 43 with either count
     - not timed
     - no
   * - 2. Global placement density 0.55 instead of A0's 0.60
     - The edges sit where cells pile up beside the pins; the core is 48% full
     - 32
     - +34.1 / +7.2
     - yes
   * - 3. As 2, with a soft placement blockage capped at 50% over the 6 um in front of every SRAM
       pin edge
     - Leaves horizontal tracks for the pin access; a hard cap stopped the detailed placer on the tap
       cells under it (DPL-0033)
     - 33
     - +8.4 / -9.0
     - no

The rest stays open. The edges left lie at the bank seam, the die-queue pin edge and the channels'
port entries, whose places come from A0's outline, macro places and pins, which the grade keeps. More
rip-up iterations gain nothing, and keeping cells away from the pin edges moves the registers that
serve the pins away from them.

Datapath placement
------------------

The plan puts the landing read multiplexer north and the write paths south, and no region holds
them there. On layout g1-2 the worst setup paths are input ports into the channel arbiters and the
delivery unit (+21.1 to +30 ps) and the enable paths of the central clock gates, and none runs
through the landing unit's read or write paths. Its overflow lies at pin edges and port entries, not
between the banks and the read multiplexer. No region or bound is set.
