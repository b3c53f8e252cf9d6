Clock tree, repair and routing
==============================

The placed design was taken through the clock tree, timing repair, global and detailed routing,
fill and GDS in a flow of its own under ``build/cowbell/route`` (make targets ``cts``, ``repair``,
``grt``, ``droute``, ``final``, ``handoff``, with the checks ``check-tree`` and ``check-route``).
Timing is at the slow (SS) and fast (FF) corners in one session, with 5% derates, 30 ps setup and
5 ps hold uncertainty and the port budgets counted from the registers' mean clock arrival once the
tree stands. Wires are estimated from the placement up to repair, from the global routes at global
route, and extracted after detailed routing. The SRAM views are typical only, so every figure
through them is an estimate. None of these figures is sign-off's.

Clock tree
----------

The eleven coarse gates are moved to the die centre before the tree and fixed there. The registers
of their enables first went with them, but they also drive each region's ``clk_run``, and from the
centre the port readies missed by up to 367 ps::

   -367.2  u_clk_ctrl/enable[8]$_DFF_P_/QN    desc_ready
   -362.6  u_clk_ctrl/enable[7]$_DFF_P_/QN    ch7_rb_ready

The enable registers now stay in their regions, and only the gates move. The tree reaches the gates
about 370 ps before the last register, which the enable paths can spare.

The SRAM clock pins are taken off before the tree. Afterwards each SRAM is clocked from the subtree
it was on, beside the leaf net that clocks most of the registers driving its inputs.

.. list-table::
   :header-rows: 1

   * - SRAM clock taken from
     - Worst SRAM clock-pin slew, SS (ps)
     - Hold buffers after repair
     - Hold-buffer area
   * - A distant leaf (register names were not matched)
     - 270
     - 14,666
     - 6.75%
   * - One level above the registers' leaf
     - 199
     - 10,779
     - 5.0%
   * - Own buffer of the leaf driver's cell, BUFx4 at least
     - 103 once routed (table)
     - 9,359
     - 4.30%
   * - The same, BUFx8 at least
     - under 90 once routed
     - 9,263
     - 4.27%

Hung directly on its leaf, the 25 fF pin slowed the table's leaf to 270 ps. One level up, the
nets run far. With a buffer of its own the banks and die queues see their edge 30 to 60 ps before
their registers, which helps hold at their inputs. The table, behind a BUFx4, saw it 39 ps after its
registers and 103 ps slow at SS once routed, so the buffer is now a BUFx8 at least; the table then
sees its edge 26 ps after its registers.

Built to 70 ps at SS, one register read 57.6 ps at the typical corner, over the 55 ps that B0 needs:

.. code-block:: text

   FAIL   clock_pin_slew_tt        57.6 ps at u_landing_port[7]/dat_err_event$_DFF_P_/CLK (at most 55.0)

The tree is now built to 62 ps at SS, with a skew limit of 30 ps, and the gates are neither copied
nor moved.

Turned SRAMs
------------

The first global route stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_delivery/u_table/u_macro/rd_out[0] (fakeram_256x64).
   624 pins have none (fakeram_256x64/addr_in[0] W: 5, ...)

A turned SRAM has all its M4 pins along its lower edge on a single M4 track, and a via to M5 overhangs
the 24 nm pin into the SRAM's M4 obstruction. Moving the turned SRAMs onto the M5 grid changed
nothing, and a trial with the table upright gave all its pins access. The die queues now stand
upright under the lower bank row, centred on their channel pairs with pins west, and the table
stands upright in the north-east corner with pins west. The floorplan check follows. This departs
from the plan's floorplan, which turns them.

Global route
------------

With upright SRAMs the global route ran to its end with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1500523        179704           11.98%             1 /  0 / 119
   M6             1501708        394620           26.28%             2 /  0 / 556
   Total         10033319       1899921           18.94%             4 /  4 / 755
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 1185.

Over 90% of it lay in one column at x = 136 to 139 um, from y = 140 to 235 um, along the east edge
of bank 5, all of it east-west. Over a bank M6 is the only layer that runs east-west, and about 1,000
nets cross bank 5 there: 434 are read data of banks 0, 1, 4 and 5, the rest the landing unit's words
and the delivery unit's, buffered between the west bank channel (x = 95 to 103 um) and the middle gap
(x = 141 to 163 um)::

   net15490: D:u_landing/rebuffer15490(101,147) u_landing/rebuffer15489(144,147)
   net22735: D:u_landing/rebuffer22735(163,144) u_landing/rebuffer22736(102,144)

The placer put the read multiplexer and the landing unit's shared logic in the middle gap, at the
height of the bank rows, so that words cross a bank sideways instead of rising through the channels
as the plan has them (review cases R13 and S6). Three changes were tried:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow, first route
     - Result
   * - Soft placement blockages over the three gaps at the height of the bank rows
     - 12,834, global route stopped (GRT-0116)
     - The read multiplexer moved into the west channel and the landing logic to the north band,
       which overflowed in turn. Taken out.
   * - The M9 strap pair that stood on bank 5's east edge moved into the rows, since its via stacks
       stand beside the bank's own
     - 811
     - No gain. Taken out.
   * - M6 keeps 10% of its tracks in reserve in place of the platform's 25% (``flow/route_layers.tcl``)
     - 96
     - Kept.

With the last change the route ends with 65 to 132 gcell edges one track over the adjusted
capacity, all with free tracks (GRT-9010), and no edge short of tracks. We judged that routable,
with timing met, and started detailed routing. The cause, the datapath in the middle gap, remains
and belongs to placement: regions that hold the read multiplexer in the north band and each bank's
write path in the south band, under its column.

Detailed route
--------------

The first detailed route left four M4 spacing faults where the upper banks stood on the lower ones,
whose M4 obstructions touched. The bank rows are now parted by 0.48 um (ten M4 tracks), and the die
queues stand the same distance below the lower banks, where the router's full check found the same
fault. After detailed routing, extraction read hold 5 ps worse than the global routes' estimate
(2.7 ps at FF), short of the B0 margin, so hold is repaired once more on extracted wires
(``flow/route_repair.tcl``).

Sign-off
--------

A sign-off run of slack, electrical and routing on the first routed layout (a copy of the
configuration in the build folder, naming its DEF and GDS) passed routing and failed the other two
groups. Its clock checks were stopped unfinished after 26 minutes, and run again on the last
layout.

.. code-block:: text

   fail slew/func/SS: 4641 pins over; worst load_slew46784/A 0.4045 ns (at most 0.12),
        u_delivery/strm_tdata[176]$_DFFE_PP_/SE 0.4021 ns (at most 0.12)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: ch1_rb_data[1], ...
   fail hold/shift/SS: -0.36597 ns (at least 0), u_ring_node/req$_DFFE_PP_/QN to
        u_regs/u_req_sync/first_stage$_DFF_P_/D; 133 of 53766 endpoints miss

The flow's own report saw none of the slew faults: ``scan_en`` and ``test_mode`` are held by case
analysis in the functional mode, so the timer gives their nets no slew and repair leaves them alone,
and timing repair takes out the buffers that gain it nothing there. Repair now lifts the case
analysis for one ``repair_design`` after timing repair and keeps the buffers and inverters on those
two nets (2,814 cells) from later steps; without case analysis no pin is then over 120 ps. The five
inputs came from placement with logic as their first load; repair gives each input that meets logic
a buffer of its own (16 of them) and keeps port buffers from then on.

On the next layout sign-off found the port buffers in place and 238 pins still over 120 ps at SS,
the routed ``scan_en`` and ``test_mode`` nets (worst ``u_clk_ctrl/u_gate[4]/u_cell/SE``, 201 ps).
The repair on extracted wires now lifts the same case analysis, and the flow's own extraction then
reads no pin over 120 ps with it lifted.

On the last layout, with the same configuration:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 252 s
   FAIL  slack        33 of 36 items passed, 254 s
         fail hold/shift/SS: -0.35539 ns (at least 0), u_ring_node/req$_DFFE_PP_/QN to
              u_regs/u_req_sync/first_stage$_DFF_P_/D; 133 of 53766 endpoints miss

.. list-table::
   :header-rows: 1

   * - Sign-off, functional mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Setup slack
     - 62.4
     - 213.4
     - 280.3
   * - Hold slack
     - 19.8
     - 15.8
     - 11.5

Routing passed on the layout before it (6 of 6 items, no router violation, open or short), which
differs from the last only in the repair on extracted wires. The clock checks passed on the last
layout (16 of 16 items, in 36 minutes): clock-pin slew 40.6 ps at TT, skew 57.8 ps, port skew
31.2 ps, and a mean register clock arrival of 528 ps at SS, 384 ps at TT and 300 ps at FF.

The shift mode's hold misses are the crossings between ``ring_clk`` and ``core_clk``, whose trees
are 120 and 410 ps long: the shift constraints give the two clocks one period and no exception, so
the synchronizers' first stages are held to a hold check that the functional mode does not make.
They were not repaired here; they belong to the shift constraints.

Figures
-------

The last run, on the netlist of 85,650 cells, from the placed database to GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS FF (ps)
     - Hold WNS SS (ps)
     - Pins over 120 / 90 ps
     - Cell area (um2)
     - Hold buffers
   * - After the tree
     - -97.6
     - -1,056.0
     - -59.9
     - -97.3
     - 96 / 1,302
     - 16,555
     - 0
   * - After repair
     - 5.3
     - 0.0
     - 7.9
     - 10.3
     - 0 / 8
     - 17,596
     - 9,278 (4.27%)
   * - Global route
     - 45.6
     - 0.0
     - 2.2
     - -3.7
     - 8 / 73
     - 18,002
     - 13,679 (6.05%)
   * - Routed and extracted
     - 53.4
     - 0.0
     - 9.7
     - 19.7
     - 0 / 9
     - 18,257
     - 18,185 (7.34%)

The same flow on the RTL that followed (86,040 cells after synthesis), without a new sign-off run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup TNS SS (ps)
     - Hold WNS FF (ps)
     - Hold WNS SS (ps)
     - Pins over 120 / 90 ps
     - Cell area (um2)
     - Hold buffers
   * - After the tree
     - -66.9
     - -3,227.9
     - -54.1
     - -91.3
     - 107 / 1,069
     - 16,564
     - 0
   * - After repair
     - 21.5
     - 0.0
     - 7.9
     - 10.2
     - 0 / 9
     - 17,548
     - 8,457 (3.95%)
   * - Global route
     - 45.3
     - 0.0
     - 2.6
     - 16.0
     - 1 / 26
     - 17,888
     - 12,420 (5.56%)
   * - Routed and extracted
     - 75.8
     - 0.0
     - 7.5
     - 23.5
     - 0 / 30
     - 18,146
     - 16,942 (6.89%)

Its global route ended with 46 edges one track over the adjusted capacity, all with free tracks,
and its tree read 46.9 ps at the clock pins at TT, 29.2 ps of register skew and 7.7 ps between the
gated subtrees' means. Detailed routing and the router's full check found no violation. The flow's
IR estimate read 30 mV on VDD (4.8%).

The tree at the typical corner, after the tree and again after repair:

.. code-block:: text

   SRAMs of u_clk_ctrl/u_gate\[9\]/u_cell      8     355.1     365.4     375.0
   SRAMs of u_clk_ctrl/u_gate\[10\]/u_cell     1     434.4     434.4     434.4
   registers: insertion delay 390.6 to 428.3 ps, skew 37.7 ps, spread of subtree means 13.6 ps
   PASS   subtree_skew_core_clk    means of the gated subtrees 13.6 ps apart (at most 30.0)
   PASS   clock_pin_slew_tt        45.5 ps at u_landing_port[1]/in_err$_DFF_P_/CLK (at most 55.0)

At SS the tree builder reports 556 to 591 ps of insertion delay and 34 ps of skew. The first global
route has 148 tracks of overflow on the adjusted capacity; after its repairs 102 edges stand 103
tracks over it, all with free tracks. Detailed routing, its antenna check and the router's full
check (``check-route``) find no violation. Filler cells are placed. The platform gives no metal
fill rules, so no metal fill is drawn.

Hold and slew reach B0's aims nearly: at FF hold has 9.7 ps, which covers B0's extra 5 ps, and nine
pins stay between 90 and 107 ps, all on buffers that repair added. The hold buffers grew from 4.3%
of cell area after repair to 7.3% after routing, under the 10% limit. At global route the estimate
read two hold misses of up to 3.7 ps at SS; the repair on extracted wires closed them. On six
threads the tree took 19 s, global route with its repairs 18 s, detailed route with the repair on
extracted wires 27 s, and the whole run from the placed database to the hand-off views about
three minutes.

The placement itself, on later RTL, now reads -34.2 ps with ideal clocks (``u_splitter/now[0]`` to
``u_splitter/deadline[31]``), which the repair after the tree closes.

Hand-off
--------

``make handoff`` writes the GDS, the abstract LEF, the netlist, the SPEF, the functional SDC as the
flow wrote it after the tree, and a Liberty view for each of the slow, fast and typical corners, each
in a session of its own corner and from the constraints without their driving cells.

Not run or not met
------------------

Sign-off was run on slack, electrical, clocks and routing only; the rest of its groups, the
equivalence check of the routed netlist, KLayout's DRC and LVS and the B0 timing of this database
were not. The shift mode's hold misses stand. The flow's own IR analysis at the end reads 26 mV of worst drop
on VDD and 24 mV on VSS (4.1% and 3.8% of 0.63 V, over the 3% limit) with its default sources and
activity, and warns that part of each bank's supply pins joins no wire; sign-off's figure with the
real sources and workload is still to come.
