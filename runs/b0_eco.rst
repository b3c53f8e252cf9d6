B0 ECO on the A0 layout
=======================

B0 is signed off against the rules issued after A0: 10 ps of hold uncertainty at SS and FF instead of
5 ps, and a 90 ps transition limit instead of 120 ps. Setup stays at WNS >= 0 at SS with 5% OCV and
30 ps uncertainty. RTL, macros, pins, flop placement, clock tree and power grid are frozen, at most 3%
of A0's cells may be added, resized or swapped, and no cell may move more than 2 um. The ECO
(``make eco``) starts from the routed and filled A0 layout that this checkout rebuilds, reads the B0
constraints of both modes (``constraints/b0``) at SS and FF, and writes the B0 DEF, netlist, SPEF and
GDS to ``build/cowbell/b0``.

B0 timing of the A0 layout
--------------------------

``make eco-before`` times the unchanged A0 layout and its final extraction under the B0 constraints:

.. code-block:: text

   B0 slow       hold  worst      7.1 ps,     0 endpoints below 0,     0 below 5 ps
   B0 fast       hold  worst     -1.0 ps,     1 endpoints below 0,   131 below 5 ps
   B0        -1.0  u_landing/g_bank[0].u_bank/wdata_q[158]$_DFFE_PP_/SI
   B0         1.3  u_chan_arb[7]/cache[6][19]$_DFFE_PP_/SI
   B0         2.3  u_chan_arb[0]/fail_die[2]$_DFFE_PP_/SI
   B0 shift_fast hold  worst     -1.0 ps,     1 endpoints below 0,   132 below 5 ps
   B0 pins over their limits: 1
   B0     u_landing/remap34625/A                 90.00   90.60   -0.60 (VIOLATED)

At SS no hold endpoint is short under B0's uncertainty (7.1 ps to spare). At FF one endpoint misses
and 130 more lie within 5 ps, in both modes; the worst of them are scan inputs fed from a
neighbouring flip-flop. One data pin is over 90 ps. Setup is unchanged by the rules: +71.9 ps at SS.

The B0 sign-off configuration on the unchanged A0 layout (``signoff run signoff/cowbell_b0.toml -D
layout=build/cowbell/route/final --only slack,electrical``) finds the same hold endpoint, reads the
data pin under 90 ps, and finds two clock-tree pins over the limit that the flow's report did not:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 740 s
         fail slew/func/SS: 2 pins over; worst clkbuf_3_0__f__07238_/A 0.09268 ns (at most 0.09),
              clkbuf_3_3__f__07232_/A 0.09104 ns (at most 0.09)
   FAIL  slack        34 of 36 items passed, 743 s
         fail hold/func/FF: -0.000345 ns (at least 0), u_landing_port[1]/in_data[31]$_DFF_P_/QN to
              u_landing/g_bank[0].u_bank/wdata_q[158]$_DFFE_PP_/SI; 1 of 53830 endpoints miss

That sign-off run was made after the ECO rounds below. The ECO's first round, which repaired only
hold and data slew, met the same two clock pins in sign-off.

Both are loads of level-2 trunk nets, each driven by a BUFx24 (the kit's largest buffer) over about
240 um to five or four buffers of the next level. The flow's extraction read the same pins at 86.6
and 77.6 ps, 7% and 17% under sign-off's.

Clock-tree pins
---------------

Four changes to the two trunk nets were tried on the first ECO layout:

.. list-table::
   :header-rows: 1

   * - Change
     - Worst pin of the two nets (ps)
     - Extraction
   * - None (A0)
     - 86.6, 77.6 / 92.8, 91.1
     - flow / sign-off
   * - Routed again at double width and spacing
     - 100.9, 91.4
     - flow
   * - Routed again at double spacing on M6 and M7
     - 97.8, 88.9
     - flow
   * - Driver swapped to LVT
     - 88.0, 87.2
     - sign-off
   * - Driver swapped to SLVT
     - 85.6, 85.0
     - sign-off

Rerouted, both nets came out longer (350 um against 333 um for the first) with more capacitance on a
driver that already limits the edge, so routing cannot mend them. The ECO swaps the driver of every
tree net whose pins read within 15% of the limit in the flow's extraction to SLVT, which keeps the
tree's cells, sizes, places, sinks and wires. Here that is exactly the two trunk drivers. The
sign-off check of the frozen clock tree counts a change of threshold as a change of the tree, so this
is listed in ``signoff/pending`` for a decision: B0 either keeps the two SLVT drivers and a tree
that differs from A0 in their threshold, or keeps A0's drivers and misses the slew limit by 2.8 ps.

ECO
---

The ECO script (``eco/eco.tcl``) runs these steps on the A0 database:

- Fill is removed, and every A0 cell is locked in place. The tree's nets and drivers are kept from
  repair.
- The routed wires are extracted and timed under B0 in both modes at SS and FF.
- Slow tree nets get an SLVT driver, as above.
- Slew is repaired to 5% under 90 ps, and hold to 5 ps beyond B0's uncertainty at the endpoints that
  miss that margin only.
- New cells are legalized within 2 um with the A0 cells locked. Only the nets of new and resized
  cells lose their wires, and the incremental global route and the detailed router wire them again.
  The router must end without a violation.
- The A0 cells get their placement status back, fill is laid again, and the layout is extracted and
  timed again.

Without the option that restricts it to missing endpoints, the hold repair padded every endpoint
that met the margin narrowly as well, 3,648 buffers for 9 endpoints that missed. Run twice from the
same inputs, the ECO gave the same DEF and netlist byte for byte.

Figures before and after
------------------------

Sign-off's figures come from the B0 configuration with ``--only slack,electrical`` on the A0 layout
and ``--only slack,electrical,logic`` on the B0 layout, the flow's from ``make eco-before`` and the
ECO's final report, all under the B0 constraints. The SRAM views are typical only, so paths through
the macros are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 layout
     - B0 layout
     - Source
   * - Setup WNS at SS (func)
     - +71.9 ps / +69.2 ps
     - +54.9 ps / +59.7 ps
     - flow / sign-off
   * - Hold WNS at SS (func and shift)
     - +7.1 ps / +5.5 ps
     - +5.6 ps / +3.1 ps
     - flow / sign-off
   * - Hold WNS at TT
     - +6.7 ps
     - +5.5 ps
     - sign-off
   * - Hold WNS at FF (func and shift)
     - -1.0 ps / -0.3 ps
     - +5.0 ps / +1.6 ps
     - flow / sign-off
   * - Hold endpoints under 0 / under 5 ps at FF
     - 1 / 131
     - 0 / 0
     - flow
   * - Pins over 90 ps
     - 1 data pin / 2 clock pins
     - none / none, worst 88.1 ps
     - flow / sign-off
   * - Router check of the final layout
     - 0 violations
     - 0 violations
     - ``check-route``, ``check-route-b0``
   * - Cells without fill
     - 137,725
     - 137,909
     - ``check-eco``
   * - Cells added, resized, swapped
     - 
     - 184, 0, 2 (186, 0.135%)
     - ``check-eco``
   * - Largest move of an A0 cell
     - 
     - 0 um
     - ``check-eco``
   * - Nets routed again
     - 
     - 368 (369 in sign-off's count)
     - flow / sign-off
   * - Standard-cell area, hold-buffer share
     - 18,173.0 um2, 6.85%
     - 18,186.4 um2, 6.92%
     - ``check-final``, ``check-final-b0``
   * - SLVT share
     - 1.7%
     - 1.7%
     - ``check-final``, ``check-final-b0``

The ECO's rounds, each checked by the same sign-off call:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added / swapped
     - Setup WNS, SS
     - Hold WNS
     - Sign-off
   * - Hold margin 3 ps, data slew only
     - 13 / 0
     - +69.2 ps
     - +2.5 ps (FF)
     - ``electrical`` fails on the two clock pins
   * - Clock drivers within 20% of the limit swapped
     - 43 / 4
     - +44.9 ps
     - +0.9 ps (SS)
     - ``frozen`` fails on four drivers
   * - Within 15%, hold margin 3 ps
     - 33 / 2
     - +60.8 ps
     - +0.9 ps (SS)
     - ``frozen`` open on two drivers
   * - Within 15%, hold margin 5 ps
     - 184 / 2
     - +59.7 ps
     - +1.6 ps (FF), +3.1 ps (SS)
     - ``frozen`` open on two drivers; the rest of ``slack``, ``electrical`` and logic passes

The faster trunk drivers bring their subtrees' edge forward, which cost setup and hold at SS. The
flow's extraction read hold up to 3.4 ps better than sign-off's on the new paths, so the margin went
from 3 to 5 ps. Sign-off's ``equiv`` and ``rtl`` pass in every round, and eqcheck proves the final
routed B0 netlist equal to the RTL (``make equivalence-b0``).

What was not run
----------------

- Sign-off's whole run on B0 has not been made. Placement, routing, antennas, power, IR drop, DRC,
  LVS, clocks, the constraint checks and the bench checks were not run on B0. The router's own full
  check passes on it (``check-route-b0``).
- The frozen clock tree is open (``signoff/pending``): the two SLVT trunk drivers are a change of the
  tree, and the alternative is a 2.8 ps slew miss.
- The SPEF of each corner in the hand-off is the same extraction, since the kit has one set of rules.

The own checks of B0 pass: ``check-eco`` (186 changes, 0 um), ``check-final-b0`` (SLVT 1.7%, hold
buffers 6.92%), ``scan-shift-b0`` (30,256 bits in 16 chains, none wrong), ``reset-x-b0`` (no control
output unknown) and ``equivalence-b0``. Idle standard-cell power is 3.1% of full load
(0.853 of 27.220 mW at TT, ``idle-power-b0``), as on A0.
