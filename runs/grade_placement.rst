Placement of the 1.0 GHz grade
==============================

The grade is the frozen RTL at a 1.0 ns core clock in A0's outline. Its floorplan takes A0's die,
core, macro places and orientations and pins as coordinates read from A0's routed DEF
(``flow/1g/a0_coordinates.tcl``), and the rows, taps and power grid follow from them: the grade's
floorplan has the same rows, tap cells and special nets as A0's, byte for byte in the DEF. The
figures below are ``make LEVEL=cowbell_1g place-report`` at SS with ideal clocks, 5% OCV, 30 ps
setup uncertainty, scan flip-flops and clock gates, against 1.0 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - SLVT cells
   * - 1
     - A0's synthesis script with the 1.0 ns constraints, A0's placement settings
     - -112.9
     - -4,347.8
     - 174
     - not measured
   * - 2
     - SLVT priced at 0.02 instead of 0.08 in synthesis, the flow's setup repair after detailed
       placement
     - +42.8
     - 0
     - 0
     - not measured (scan-chain check failed)
   * - 3
     - as 2, with the later repair's cell limits in the placed repair
     - +40.0
     - 0
     - 0
     - 5.7% (6,170 of 107,692)

Trial 1 read three classes of paths:

- ``u_clk_ctrl/enable[8]`` to ``desc_ready`` (-112.9 ps). The port is the splitter's ready gated by its
  region's clock enable, and the enable register stands by the coarse gates in the middle of the
  die. The path crosses to the north edge through six buffers that placement's repair put in for
  slew and load, and arrives at 528 ps against the 415 ps left inside.
- ``u_splitter/current[25]`` to ``u_splitter/write_data[*]`` (-105 ps to -45 ps, about 60 endpoints):
  30 stages of the merge logic with buffer trees of fanout 10 to 20, mostly in RVT.
- A channel's binding registers to ``u_clk_ctrl/enable[8]`` (-49.4 ps), the enable path of the central
  gates that the specification names as a risk.

Synthesis at 1.0 ns with A0's leakage price gave nearly A0's netlist (81,233 cells, 13.6 um2 more
area), so the first lever was the threshold price. At 0.02 synthesis put
SLVT on the critical cones: its estimate improved from 85 to 58 ps short, its ideal-clock slack from
-214.7 to -139.5 ps, for 2 um2 of area. The flow's setup repair after detailed placement then closed
the rest. Without limits, that repair swapped 36,520 cells' thresholds, registers among them, and used
the kit's weakest cells (``HB1xp67``, ``*xp33``) that the platform bars, and the placement's scan-chain
check failed on a chain that ran through such a buffer. With the limits of the repair after the tree
(the platform's barred cells, scan flip-flops and clock gates kept) the scan check passes, the
registers stay in LVT, and the placed setup is +40.0 ps, against the plan's -50 ps. Utilization at
the floorplan is 48.0% (13,331 um2 of cells with scan flip-flops, against A0's 13,332 um2), so the
grade's netlist fits A0's outline without change.

Not done: placement regions for the datapath. No path or hotspot of trial 3 points at the read
multiplexer or the write paths, so none is set (the decision is recorded in ``runs/grade_closure.rst``).
