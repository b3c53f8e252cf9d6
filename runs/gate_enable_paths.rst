Gate enable paths
=================

The eleven coarse clock gates of ``clk_ctrl`` take their enables from the registers
``u_clk_ctrl/enable[*]``, which sample each region's ``busy`` and wake terms one cycle ahead. The
specification names these enables as a risk near the root. In A0 the worst of them runs from a
channel's age registers to its enable register, and it lost 40 ps between layouts d4-5 and d4-6
without a known cause. The 1.0 GHz grade uses the same RTL and floorplan, so we traced where the
delay of this class goes in the A0 layout d4-7, at placement and once routed.

What was run
------------

``scripts/gate_enable_paths.tcl`` runs in OpenROAD and times every setup path into the D pins of the
enable registers and the ENA pins of the gates. For each path it gives the launch clock arrival,
clock-to-Q, the cell and net delays of every stage with the unit that holds the cell, the Manhattan
distance from each driver pin to its load, the capture clock arrival, clock uncertainty, clock
reconvergence pessimism (CRPR) and library setup time, and where the launch and capture cells stand.
The clock terms are read from the timer's own path report, and the script fails unless each path's
parts add up to its arrival and required times.

.. code-block:: text

   P=$FLOW_HOME/platforms/asap7
   DB=build/cowbell/route/final/cowbell.def \
   LEFS="$P/lef/asap7_tech_1x_201209.lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef
         $P/lef/asap7sc7p5t_28_R_1x_220121a.lef $P/lef/asap7sc7p5t_28_SL_1x_220121a.lef
         $P/lef/fakeram_256x64.lef $P/lef/fakeram7_256x256.lef" \
   SPEF=build/signoff/a0_release/parasitics/SS.spef \
   LIBS="$P/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_*
         $P/lib/NLDM/fakeram_256x64.lib $P/lib/NLDM/fakeram7_256x256.lib" \
   SDC=constraints/func.sdc PATHS_PER_ENDPOINT=3 REPORT=/tmp/enable_paths.txt \
   openroad -no_init -no_splash -threads 2 -exit scripts/gate_enable_paths.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``DB``
     - Database, or a DEF read with ``LEFS``
   * - ``LIBS``
     - Liberty files, glob patterns allowed
   * - ``SDC``
     - Functional constraints, sourced with ``SIGNOFF_CORNER`` (``CORNER``, default SS) and
       ``SIGNOFF_MODE`` (``MODE``, default func)
   * - ``PARASITICS``
     - ``spef`` (default) reads ``SPEF`` and propagates the clocks. ``placement`` sources
       ``LAYER_PARASITICS_FILE`` (``flow/parasitics.tcl``, which needs ``PLATFORM_DIR``), estimates
       the wires from the placement and keeps the clocks ideal
   * - ``PATHS_PER_ENDPOINT``
     - Paths per endpoint, default 1
   * - ``FROM``
     - Startpoint cells, to follow the same paths from one stage to the next
   * - ``REPORT``
     - Report file, else standard output

The flow's databases are of a newer schema (0.139) than the installed OpenROAD reads (0.129), so
both runs read the DEF written beside each database. The routed DEF is, but for its first line, the
layout that A0's release sign-off read. We ran:

- The routed layout (``build/cowbell/route/final``) with sign-off's SS extraction, propagated clocks
  and three paths per endpoint (3 minutes on two threads, 2.2 GB).
- The placed layout (``build/cowbell/place``) with the placement estimate and ideal clocks (1
  minute).
- Both again with ``FROM`` set to the eleven startpoints that lead at either stage, twelve paths per
  endpoint, to compare the same paths.
- Hold at FF into the enable registers, by hand in an OpenROAD session on sign-off's FF extraction.

The script's slacks of all 22 endpoints agree with sign-off's timing of A0 to 0.1 ps. The flow's final
report reads the worst of them at +109.5 ps on its own extraction, against +133.6 ps here. The
script exited 1, with a message, on each input we took away or spoiled: no ``DB``, a missing SPEF, a
DEF without ``LEFS``, a Liberty pattern that matches nothing, the flow's database of the newer
schema, constraints without clocks (no constrained path) and the placed DEF with the routed SPEF (a
reported net without parasitics).

Routed layout at SS
-------------------

The worst path into each enable register and the range over the gates. Times are in ps and lengths in
um. Skew is the launch clock arrival less the capture clock arrival, less CRPR. Wire is the sum of the
stage distances, and direct the distance from launch pin to capture pin.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Slack
     - Launch / capture clock
     - Skew
     - Clock-to-Q
     - Cells (stages)
     - Of them hold buffers
     - Nets
     - Wire / direct
     - Setup
   * - ``enable[4]``
     - ``u_chan_arb[4]`` ``age_reg[3][2]``
     - 133.6
     - 568.2 / 487.7
     - 53.4
     - 70.2
     - 802.4 (21)
     - 67.7
     - 5.4
     - 43.6 / 20.0
     - 15.9
   * - ``enable[8]``
     - ``u_chan_arb[2]`` ``die_reg[1][2]``
     - 134.8
     - 554.5 / 489.1
     - 38.2
     - 67.5
     - 818.9 (28)
     - 0
     - 8.3
     - 70.1 / 28.6
     - 13.2
   * - ``enable[1]``
     - ``u_chan_arb[1]`` ``die_reg[0][1]``
     - 147.1
     - 565.3 / 491.7
     - 52.0
     - 86.1
     - 776.1 (20)
     - 0
     - 8.1
     - 91.1 / 39.0
     - 11.6
   * - ``enable[2]``
     - ``u_chan_arb[2]`` ``age_reg[1][1]``
     - 170.8
     - 554.3 / 488.5
     - 38.6
     - 92.7
     - 760.7 (17)
     - 0
     - 4.0
     - 41.4 / 25.8
     - 14.2
   * - ``enable[3]``
     - ``u_chan_arb[3]`` ``age_reg[1][1]``
     - 176.5
     - 573.7 / 486.5
     - 65.6
     - 90.4
     - 718.7 (19)
     - 0
     - 6.2
     - 66.1 / 58.3
     - 23.6
   * - ``enable[7]``
     - ``u_chan_arb[7]`` ``age_reg[0][2]``
     - 177.0
     - 556.5 / 494.2
     - 40.7
     - 85.9
     - 748.8 (20)
     - 0
     - 6.3
     - 53.0 / 8.4
     - 22.4
   * - ``enable[6]``
     - ``u_chan_arb[6]`` ``die_reg[0][0]``
     - 185.7
     - 553.6 / 481.4
     - 50.5
     - 62.9
     - 758.1 (19)
     - 0
     - 9.9
     - 77.7 / 8.7
     - 13.9
   * - ``enable[5]``
     - ``u_chan_arb[5]`` ``age_reg[3][2]``
     - 196.6
     - 547.7 / 481.5
     - 44.6
     - 77.6
     - 738.2 (19)
     - 0
     - 8.9
     - 78.8 / 47.5
     - 15.2
   * - ``enable[0]``
     - ``u_chan_arb[0]`` ``age_reg[3][2]``
     - 220.8
     - 554.0 / 487.1
     - 39.8
     - 78.1
     - 715.6 (22)
     - 0
     - 5.3
     - 35.7 / 15.2
     - 21.3
   * - ``enable[10]``
     - ``u_delivery/skid_write[1]``
     - 303.2
     - 567.8 / 509.5
     - 36.8
     - 61.1
     - 637.5 (15)
     - 0
     - 23.8
     - 186.2 / 167.6
     - 18.6
   * - ``enable[9]``
     - ``u_chan_arb[6]/do_valid``
     - 320.0
     - 556.4 / 487.8
     - 47.0
     - 81.3
     - 586.1 (13)
     - 0
     - 29.9
     - 287.9 / 91.5
     - 16.7
   * - 11 gate ENA pins
     - ``enable[*]``
     - 320.5 to 500.8
     - 549 to 579 / 177 to 237
     - 292 to 366
     - 58 to 92
     - 98 to 232 (3 to 6)
     - 0
     - 6.3 to 24.8
     - 57 to 193 / 56 to 191
     - 68 to 74

The startpoint registers are ``dynamic_binding.age_reg`` and ``dynamic_binding.die_reg`` of the
arbiter. The channel enable registers stand 8 to 58 um from the registers that launch into them, all
in the south band. The gates stand at the die centre, about (158, 132). The worst path, abridged
from the report:

.. code-block:: text

   u_chan_arb[4]/dynamic_binding.age_reg[3][2]$_DFF_P_/QN to u_clk_ctrl/enable[4]$_DFF_P_/D, slack 133.6
     launch  u_chan_arb[4]/dynamic_binding.age_reg[3][2]$_DFF_P_ at (153.25, 34.29) in u_chan_arb[4], clock 568.2
     capture u_clk_ctrl/enable[4]$_DFF_P_                       at (164.75, 26.73) in u_clk_ctrl, clock 487.7
     cell  rebuffer21879/Y                  BUFx2_ASAP7_75t_SL    top              36.9
     cell  rebuffer8825/Y                   INVx1_ASAP7_75t_R     top              32.5
     ... 16 cells of u_chan_arb[4], AO32 to AND5 and INV ...
     cell  u_clk_ctrl/_210_/Y               OR2x2_ASAP7_75t_L     u_clk_ctrl       26.5
     cell  hold42479/Y                      BUFx2_ASAP7_75t_R     top              28.5
     cell  hold42480/Y                      BUFx4_ASAP7_75t_R     top              39.2
     unit               cell ps  cells    net ps   wire um
     u_chan_arb[4]        638.8     16       2.9      32.9
     top                  137.1      4       2.5      10.6
     u_clk_ctrl            26.5      1       0.0       0.1

Where the delay goes
--------------------

**Logic depth in the arbiter.** Cells take 716 to 819 ps of every path from the arbiters, nets 4 to
10 ps. We timed the same enable registers from other registers of the arbiter. The worst term that
reaches ``busy`` from the tracker state arrives 200 to 330 ps sooner than the worst that passes
through the age order (``older``, ``ahead``, then ``head_allowed`` into ``wants_refill`` and
``yields`` into ``detach``):

.. list-table::
   :header-rows: 1

   * - Startpoints in the channel's arbiter
     - Channel 1
     - Channel 2
     - Channel 4
     - Channel 7
   * - ``state``, ``head_valid``, ``known_reg`` (Q to D, ps)
     - 466 to 498
     - 472 to 560
     - 458 to 482
     - 406 to 436
   * - ``live_reg``
     - 607
     - 590
     - 627
     - 612
   * - ``bound_reg``
     - 737
     - 709
     - 731
     - 721
   * - ``die_reg``, ``age_reg``
     - 773 to 784
     - 750 to 765
     - 805 to 808
     - 739 to 755

The front region's enable (``enable[8]``) sees the same order through ``ref_req``, which ORs into its
wake, and adds 140 ps of OR tree in ``clk_ctrl``.

**Hold buffers behind the last OR.** ``enable[4]`` leads only because of two hold buffers between
the final OR and the D pin, 67.7 ps at SS. The hold path they serve is the channel's own port
``ch4_rb_valid``, whose minimum input delay is 0 from the mean clock arrival. It enters through
``wake`` and so meets the arbiter's terms before the register. At FF that pin has 63.2 ps of hold
slack, and the two buffers give 25.9 ps of it, so without them it would keep 37.3 ps (32.3 ps under
B0's 10 ps uncertainty). The buffers are surplus on the final layout. A0's hold repairs run with no
setup margin (``SETUP_SLACK_MARGIN`` is 0, and the repair on extracted wires has none), so they may
spend a long path's setup slack on the shared segment. Without the two buffers ``enable[4]`` would
read about +201 ps, and the class would be led by ``enable[8]`` at +134.8 ps.

**Skew.** The enable registers are clocked from leaves of the ungated tree (``enable[4]`` from
``clkbuf_leaf_30_core_clk``, 487.7 ps), while the registers that launch into them sit under their
region's gate and see the edge at 548 to 574 ps. Less CRPR, this costs 37 to 66 ps on every path of
the class.

**Wire.** Not a cause here. The enable registers already stand beside their sources. The long wire
lies on the leg from the enable registers to the gates at the centre, 113 to 193 um and 13 to 25 ps
for the channel and front gates, and that leg keeps 320 to 500 ps of slack.

**The gate's early clock.** Not a cause either. The gates see the edge at 177 to 237 ps, 292 to 366
ps before the enable registers net of CRPR, yet every ENA pin keeps over 320 ps. A later clock at the
gates would only spend that margin.

Placement against routing
-------------------------

With ideal clocks at placement the class is led by the front region's enable, +70.6 ps (``enable[8]``
from ``u_chan_arb[1]/dynamic_binding.die_reg[0][0]``), and the gate ENA pins keep over 800 ps,
since the gates are not yet at the centre. The same paths once routed:

.. list-table::
   :header-rows: 1

   * - Endpoint, startpoint
     - Slack placed / routed
     - Cells placed / routed
     - Routed skew
     - Routed hold buffers
   * - ``enable[4]``, ``u_chan_arb[4]`` ``age_reg[3][2]``
     - 212.8 / 133.6
     - 781.4 / 802.4
     - 53.4
     - 67.7
   * - ``enable[8]``, ``u_chan_arb[1]`` ``die_reg[0][0]``
     - 70.6 / 157.1
     - 888.0 / 752.3
     - 54.5
     - 0
   * - ``enable[1]``, ``u_chan_arb[1]`` ``die_reg[0][1]``
     - 143.4 / 147.1
     - 834.0 / 776.1
     - 52.0
     - 0
   * - ``enable[2]``, ``u_chan_arb[2]`` ``age_reg[1][1]``
     - 143.9 / 170.8
     - 828.6 / 760.7
     - 38.6
     - 0
   * - ``enable[3]``, ``u_chan_arb[3]`` ``age_reg[1][1]``
     - 223.5 / 176.5
     - 762.3 / 718.7
     - 65.6
     - 0
   * - ``enable[7]``, ``u_chan_arb[7]`` ``age_reg[0][2]``
     - 165.4 / 177.0
     - 811.6 / 748.8
     - 40.7
     - 0
   * - ``enable[0]``, ``u_chan_arb[0]`` ``age_reg[3][2]``
     - 223.4 / 220.8
     - 766.1 / 715.6
     - 39.8
     - 0

Repair takes 44 to 136 ps out of the cells of these paths, and the tree then gives 38 to 66 ps back
as skew. On
``enable[4]`` the 79.2 ps lost from placement to routing are 53.4 ps of skew, 67.7 ps of hold buffers
and 10.3 ps more clock-to-Q, against 46.7 ps taken out of the other cells, 7.0 ps less setup time
and 1.5 ps more net delay.

Layouts d4-5 and d4-6
---------------------

The databases and extractions of d4-5 and d4-6 are not on this machine. Only layout d4-7 is, in the
flow's build and in the A0 and B0 sign-off runs. Of the two earlier layouts only the worst slack and
a description of the worst path are kept, in the record of A0's closure, so the 40 ps could not be
traced.

What d4-7 does show is how much each part varies between the eight channel copies of this path,
built from the same RTL in one layout. Their slack spans 133.6 to 220.8 ps, their hold buffers 0 or
67.7 ps, their skew 38.6 to 65.6 ps, their clock-to-Q 62.9 to 92.7 ps and their other cells 715.6 to
776.1 ps. Any of these parts could carry 40 ps from one layout to the next. d4-6 changed only the
clock tree (the landing trunk's second driver, wide tree wires, stronger gates), which moves the skew
directly and every later repair with it, hold repair included. Which part moved was not measured.

Budget at 1.0 GHz
-----------------

The 1.0 GHz grade keeps 30 ps of setup uncertainty and 5% OCV, which the figures above already
carry, so each slack falls by 111 ps. With d4-7's delays the three worst paths would keep +22.6,
+23.8 and +36.1 ps. That is met, but by less than the 40 ps that moved between d4-5 and d4-6. We
keep those 40 ps in reserve and share the rest:

.. list-table::
   :header-rows: 1

   * - Part (ps)
     - ``enable[4]`` d4-7
     - ``enable[8]`` d4-7
     - ``enable[1]`` d4-7
     - Budget at 1.0 GHz
   * - Period
     - 1,111
     - 1,111
     - 1,111
     - 1,000
   * - Setup uncertainty
     - 30.0
     - 30.0
     - 30.0
     - 30
   * - Skew less CRPR
     - 53.4
     - 38.2
     - 52.0
     - 30
   * - Clock-to-Q
     - 70.2
     - 67.5
     - 86.1
     - 80
   * - Hold buffers on the path
     - 67.7
     - 0
     - 0
     - 0
   * - Other cells
     - 734.7
     - 818.9
     - 776.1
     - 785
   * - Nets
     - 5.4
     - 8.3
     - 8.1
     - 15
   * - Library setup
     - 15.9
     - 13.2
     - 11.6
     - 20
   * - Reserve
     - 133.6
     - 134.8
     - 147.1
     - 40

Against this budget each of the nine arbiter paths must give 8 to 36 ps of skew. Four of them must
give up to 13 ps of clock-to-Q and three up to 4 ps of setup time, ``enable[4]`` its hold buffers and
``enable[8]`` 34 ps of cells. At placement the class would start at 70.6 - 111 = -40.4 ps with ideal
clocks, inside the placement bound of 5% of the period (-50 ps) but close to it.

Fix proposals
-------------

None of these is implemented or tried. The gains are estimates from the timing of existing paths.

- **Age order out of the enable cone.** ``busy`` only has to be high whenever the region needs its
  next edge, so a superset is enough. In the arbiter's ``busy`` only, use ``bound & !head_valid &
  queue_nonempty`` in place of ``wants_refill``, and in place of ``detach`` the same term without its
  ``!live | yields`` part. ``detach`` itself stays as it is. Give the arbiter a second output beside
  ``ref_req`` with the same superset for the front region's wake, and keep ``ref_req`` for the die
  queues. The age registers then no longer reach an enable, and the cone becomes like the
  tracker-state terms, about 200 to 330 ps shorter. The cost is a channel clock kept running while a
  tracker's head is held back. With no requests the queues are empty and nothing changes, but the
  bench, the mutants and the idle power figure must confirm it. If the estimate holds, this one
  change covers the whole budget above.
- **Hold padding off the shared segment.** Move the channel ports' valids (``ch_rb_valid``,
  ``ch_dat_valid``) from ``wake`` to ``port_wake``, and register ``port_wake`` in a register of its
  own in each of the nine regions that have port terms. OR the two registers in front of the gate's
  ENA and ``clk_run``. Hold repair then pads the port branch alone. The ENA leg keeps over 320 ps for
  the added OR, and the ``clk_run`` loads of these regions keep 211 ps or more (``enable[8]`` to
  ``desc_ready``), 100 ps at 1.0 GHz. A setup margin for the hold repairs alone would not have
  stopped these two buffers, since at 1.0 GHz the path would still have about 90 ps before them.
  Gain 67.7 ps on ``enable[4]`` of d4-7, and protection against the same on any other copy.
- **A later edge at the channel enable registers.** Clock ``enable[0]`` to ``enable[7]`` through a
  delay buffer of their own after the tree, about 40 ps later, which brings every channel path
  within the 30 ps of skew above. Their Q legs keep 306 ps or more today. Their hold at FF (22 to 66
  ps, most of it from the channel port valids) falls by the same amount, so this needs the previous
  fix first. Leave ``enable[8]`` to ``enable[10]``, whose Q legs keep only 155 to 286 ps.
- **No placement region.** The enable registers stand 8 to 58 um from their sources, so a region or
  bound for ``clk_ctrl`` would gain little. Moving the registers to the centre would put the 113 to
  193 um wire onto this side and bring back the late port readies described in the record of the
  clock tree, repair and routing (Clock tree). We keep the gates at the centre and the registers in
  their regions, and the script's direct distance shows in every layout whether they stay there.
- **Clock-to-Q.** Each age register drives the comparisons of the other seven dies through two repair
  buffers (69.4 ps on ``enable[4]``). A stronger flip-flop, or a copy of each age register for the
  order logic, would save part of it.
- Run the script on every routed layout of the 1.0 GHz grade, so that a change of this size is seen
  when it happens.

Not run or not checked
----------------------

- Layouts d4-5 and d4-6 were not compared, because their databases are not kept.
- The script reads the kit's stock SS Liberty files. Sign-off reads a copy of the sequential libraries
  with the conditions of the clock gates' output arcs removed. The slacks agree to 0.1 ps on this
  class, but other paths were not compared.
- Only the functional mode at SS was timed by the script. Hold at FF was read by hand, for the D pins
  of the enable registers only. TT, the shift mode and B0 were not looked at.
- The 1.0 GHz budget uses d4-7's delays. A layout closed at 1.0 GHz will be sized by its own repair.
- None of the fixes was built, so the bench, equivalence and idle power effects of the first one are
  unknown.
