# Cowbell-FRS

Cowbell-FRS is the eight-channel ONFI read scheduler and page reassembly block of a PCIe Gen5 SSD
controller. It takes 4 KiB read descriptors from the FTL, merges them into page operations for 64 dies,
issues array reads, cache reads, cache ends and data-outs to eight channel sequencers, lands the
decoded units in eight 256x256 SRAM banks and streams every command's units in order on a 256-bit
AXI4-Stream. It is one flat block in ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with 13
SRAM macros and about 86,000 cells at `DIES` = 8.

![Placed layout](doc/images/layout_place.png)

The picture is the placed design of the current RTL, drawn from the placed DEF by `make picture`:
eight landing banks in two rows of four with 24 um pin channels between mirrored pairs, the four
die-queue SRAMs upright under the lower row, the table SRAM at the north-east corner, M1 rails and
M8/M9 straps.

## Status

The block is **not signed off**. The specification, review table, protocol models, full RTL,
testbench and the flow to GDS and hand-off views are in place. The whole sign-off run has not been
made yet; on routed layouts the sign-off command was run for its slack, electrical, clock and
routing checks only. Open items stand in the list at the end.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 | +76.3 ps, routed, sign-off's slack check (func) | routed layout of the current RTL |
| Hold WNS, SS / TT / FF, 5 ps uncertainty | >= 0 | +23.4 / +15.5 / +8.1 ps (func); shift -2.3 / -3.0 / -6.9 ps on one endpoint (`ring_rst_n`) | routed layout of the current RTL |
| Setup WNS after placement, ideal clocks | within 5% of the period | -4.1 ps | placement of the current RTL |
| Max transition | 120 ps (A0), 90 ps (B0) | sign-off's electrical check passes (120 ps); 9 pins between 90 and 107 ps | routed run, netlist of 85,650 cells |
| Clock-pin slew at TT | <= 55 ps (plan), 60 ps (sign-off) | 40.6 ps, sign-off's clock checks pass (port skew 31.2 ps) | routed run, netlist of 85,650 cells |
| SLVT share of cells | <= 35% | 7.8% | `make check-place`, current RTL |
| Hold buffers, share of cell area | <= 10% | 6.9% after routing | routed layout of the current RTL (flow's count) |
| Utilization at floorplan | 48% | 48.0%, core 318.7 x 265.7 um | `make check-floorplan`, current RTL |
| Idle standard-cell power against full load | <= 15% | not measured | |
| Static IR drop per rail | <= 3% | not measured by sign-off; the flow's own estimate reads 4.1 to 4.8% (VDD) with default sources | routed runs |
| Scan chains | 16 | 16 stitched, 24,706 of 24,706 registers | `make check-floorplan`, current RTL |
| Stream rate, backlogged | <= 128 cycles a unit | 128 | bench run `workload` |
| Last landing beat to first stream beat | <= 10 cycles | 9 | bench run `latency` |
| Mutants caught, all / control | >= 85% / 70% | 26 of 30 / 20 of 20 | sign-off's mutant check |
| Cells after synthesis | 100,000 planned (1.5x allowed) | 86,040 | `make synth`, current RTL |

The slack figures come from sign-off's slack check on the routed layout of the RTL of commit befa446
(run record "Shift-mode hold on the clock crossings"). The transition and clock figures come from the
run recorded as "Clock tree, repair and first global route", made on the RTL before the last two
timing fixes (commits 9a2f482 and befa446, which add a register each on two configuration paths).
The other figures come from the RTL of commit befa446. The SRAM views are typical only, so every
timing figure through a macro is an estimate.

## Building and testing

The test command, which CI runs on a clean clone, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `mutants` checks, synthesis and the flow
through detailed placement, the floorplan and scan checks, the own checks on their bad inputs, the
equivalence check of the placed netlist (and the same check failing on an altered copy) and the
sign-off command's early run on the placed DEF. The stages after placement run outside CI. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-dies4` | three runs at `DIES` = 4 |
| `make bench-sim` | the same runs in the simulator |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make synth`, `make floorplan`, `make place`, `make place-report` | the flow, stage by stage |
| `make check-floorplan`, `make check-place` | utilization, floorplan, pin, macro and scan rules, Vt share, hold estimate |
| `make cts`, `make repair`, `make grt`, `make droute`, `make final` | clock tree, repair at both corners, global and detailed route, fill and GDS |
| `make check-tree`, `make check-route` | clock-pin slew and subtree skew after the tree; the router's check on the final layout |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in `build/cowbell/handoff` |
| `make equivalence` | the equivalence check of the placed netlist against the RTL |
| `make picture` | the layout picture above |

Each stage reruns only when the content of its inputs changes. Results go to `build/`.

## Tools

The project needs the installed sign-off command `signoff` (its checks are the project's sign-off),
Verilator, OpenROAD with OpenROAD-flow-scripts, Yosys and KLayout, and the ASAP7 kit of
OpenROAD-flow-scripts. Synthesis, placement and routing, simulation and the equivalence check run on
the tools named in `tools/README.rst`, which also gives their versions and which tool runs each step.

## Documents

- `doc/plan.rst`: the specification of the inside, with floorplan, clocking and the derived sizes.
- `doc/interface.rst`: what is seen at the ports and registers.
- `doc/design_review.rst`: the review cases and what covers them.
- `doc/model.rst`: the protocol models and what they found.
- `doc/verification.rst`: the test plan.
- `doc/integration.rst`: what the chip around the block provides.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- The whole sign-off run in both modes on a routed layout of the current RTL, with its verdict.
- Hold in the shift mode on one endpoint, `ring_rst_n` into the ring reset synchronizer (-6.9 ps at FF):
  repair runs in the functional mode only.
- M8 straps run over the macros only, so the 40 um strap pitch holds on M9 alone in the south and
  north bands.
- The datapath placement that the plan asks for (read multiplexer north, write paths south) is not
  enforced; global route leaves a column of edges one track over the adjusted capacity along bank 5.
- Static IR drop with the real supply sources; idle power against full load.
- The own scripts of the sign-off stage: scan shift simulation through every chain, the four-state
  simulation of the control outputs after reset, idle power, chain count on the final netlist.
- Coverage joins CI at RTL freeze; RTL freeze and the final outline are not declared.
- B0 ECO.
- `DIES` below 8 can deadlock (review case S3); the design is built at 8, and the random mix at
  `DIES` = 4 is a known failure in our own simulator runs.
