# Cowbell-FRS

Cowbell-FRS is the eight-channel ONFI read scheduler and page reassembly block of a PCIe Gen5 SSD
controller. It takes 4 KiB read descriptors from the FTL, merges them into page operations for 64 dies,
issues array reads, cache reads, cache ends and data-outs to eight channel sequencers, lands the
decoded units in eight 256x256 SRAM banks and streams every command's units in order on a 256-bit
AXI4-Stream. It is one flat block in ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with 13
SRAM macros and about 85,800 cells at `DIES` = 8.

![Routed layout](doc/images/layout_routed.png)

The picture is the routed and filled layout of commit 232de95, drawn from its DEF by
`make picture-routed` with the fill cells' outlines hidden: eight landing banks in two rows of four
with 24 um pin channels between mirrored pairs, the four die-queue SRAMs under the lower row, the
table SRAM at the north-east corner, the M9 strap pairs and the signal wiring. `make picture` draws
the placed design (`doc/images/layout_place.png`).

## Status

The block is **not signed off**. The whole sign-off run in both modes and at every corner, on the
routed and filled layout of commit 232de95, gives **SIGNOFF FAIL** on one item of one check: in
gatesim, the bench run `errors` on the routed netlist finds one landing slot with one short unit
where the run asks for two, while all its data, order and completion checks pass
(`signoff/pending`). Its other checks pass, static IR drop, DRC and LVS among them, and so do the
project's own checks of the same layout. The run also flagged the pending row of the static drop,
which it no longer needs, and the row is gone. The RTL is frozen and the outline is declared below.
HEAD rebuilds this layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: `gatesim` 23 of 24 (run `errors` on the routed netlist); all other checks pass | sign-off |
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 | +69.2 ps (func), +4,906 ps (shift, 10 ns) | sign-off |
| Hold WNS at SS / TT / FF, 5 ps uncertainty | >= 0 | +10.5 / +11.7 / +4.7 ps (func and shift) | sign-off |
| Max transition, capacitance | 120 ps (A0) | `electrical` passes (13 of 13) | sign-off |
| Clock-pin slew at TT | <= 55 ps (plan), 60 ps (sign-off) | 39.4 ps (sign-off); 43.1 ps (own tree check) | sign-off, `check-tree` |
| Skew at port registers; gated subtrees | sign-off's clock checks; subtree means within 30 ps | port skew 26.8 ps, `clocks` 16 of 16 pass; subtree means 12.2 ps apart | sign-off, `check-tree` |
| Static IR drop per rail | <= 3% | 1.91% on VSS (13.4 mV), 1.82% on VDD, fed at the 20 M9 strap pins of each net | sign-off |
| DRC, LVS | no class beyond a stock block's | pass (0 markers beyond the stock classes); LVS 7 of 7 | sign-off |
| Routing | no router violation, open or short | pass, 0 violations | sign-off, `check-route` |
| Idle standard-cell power against full load | <= 15% | 3.1% (0.85 of 27.2 mW at TT) | `idle-power` |
| Power on the workload | no limit | 108.3 mW at TT, 82.1 mW of it the SRAMs' stated power | sign-off |
| SLVT share of cells | <= 35% | 1.7% | `check-final` |
| Hold buffers, share of cell area | <= 10% | 6.85% | `check-final` |
| Utilization at floorplan | 48% | 47.9% | `check-floorplan` |
| Scan chains | 16 | 16, holding all 24,706 registers; 30,256 bits shifted through them without error | `scan-shift` |
| Control outputs after reset | never unknown | none unknown in the four-state run | `reset-x` |
| Coverage, lines / branches | >= 90% / 90% | 99.6% / 99.4% | sign-off |
| Mutants caught, all / control | >= 85% / 70% | 86.7% / 100% | sign-off |
| Stream rate, backlogged | <= 128 cycles a unit | 128 | sign-off (bench run `workload`) |
| Last landing beat to first stream beat | <= 10 cycles | 9 | sign-off (bench run `latency`) |
| Setup WNS after placement, ideal clocks | for the record | -120.6 ps (the splitter's decision path), recovered by repair | `place-report` |
| Cells after synthesis | 100,000 planned (1.5x allowed) | 85,784 (sign-off counts 85,771) | `make synth`, sign-off |

Figures marked "sign-off" come from the whole sign-off run `signoff run signoff/cowbell.toml` on the
routed layout of commit 232de95 (run record `runs/first_signoff.rst`, excerpt in
`runs/signoff_excerpt.txt`); the others from the project's own checks on the same layout. The SRAM
views are typical only, so every timing figure through a macro, and the macros' share of power and IR
drop, are estimates.

## B0 stepping

B0 is the same block signed off against the rules issued after A0: 10 ps of hold uncertainty at SS
and FF and a 90 ps transition limit. It is made by an ECO (`make eco`) on the A0 routed layout, with
RTL, macros, pins, flop placement, clock tree and power grid frozen. B0 is **not signed off**: only
the sign-off command's `slack`, `electrical` and logic checks have been run on it, and the frozen
clock tree is open (`signoff/pending`). The ECO gives two clock-tree drivers the SLVT threshold,
because their trunk nets read 92.8 and 91.1 ps at SS with the A0 drivers, and sign-off counts that
as a change of the frozen tree. The record is `runs/b0_eco.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 | +59.7 ps (func), +4,894 ps (shift) | sign-off |
| Hold WNS at SS / TT / FF, 10 ps uncertainty | >= 0 | +3.1 / +5.5 / +1.6 ps (func and shift) | sign-off |
| Max transition, capacitance | 90 ps | `electrical` passes (13 of 13), worst pin 88.1 ps | sign-off |
| Cells added, resized or swapped | <= 3% of A0's | 186 of 137,725 (0.135%): 184 buffers added, 2 clock drivers swapped | `check-eco` |
| Largest move of an A0 cell | <= 2 um | 0 um | `check-eco` |
| Routing | no router violation | 0 violations | `check-route-b0` |
| Frozen ports, pins, outline, logic, M8 and M9 | unchanged | pass; clock tree open (2 drivers swapped) | sign-off |
| Equivalence with the RTL | proved | `equiv` and `rtl` pass; eqcheck proves the routed netlist | sign-off, `equivalence-b0` |
| SLVT share of cells | <= 35% | 1.7% | `check-final-b0` |
| Hold buffers, share of cell area | <= 10% | 6.92% | `check-final-b0` |
| Scan chains, control outputs after reset | 16 chains; never unknown | 30,256 bits shifted without error; none unknown | `scan-shift-b0`, `reset-x-b0` |
| Idle standard-cell power against full load | <= 15% | 3.1% (0.85 of 27.2 mW at TT) | `idle-power-b0` |

Figures marked "sign-off" come from `signoff run signoff/cowbell_b0.toml --only
slack,electrical,logic` on the B0 layout of this commit; the others from the project's own checks of
the same layout. Sign-off's placement, routing, antenna, IR drop, DRC, LVS, clock, power and bench
checks have not been run on B0.

## RTL freeze

The RTL is frozen at commit 865e04d, the last commit that changes `rtl/`. Later RTL changes need a
reason from a report, a review or a failing test.

| Figure | Value |
|---|---|
| Standard-cell area with scan flip-flops and clock gates, at the floorplan | 14,730 um2 |
| Macro area (13 SRAMs) | 25,855 um2 |
| Core at 48% utilization and about 1.2:1 | 318.65 x 265.68 um, 84,660 um2 (47.9%) |
| Die | 322.97 x 270.00 um, 87,203 um2 |

## Building and testing

The test command, which CI runs on a clean clone, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis
and the flow through detailed placement, the floorplan and scan checks, the own checks on their bad
inputs, the equivalence check of the placed netlist (and the same check failing on an altered copy)
and the sign-off command's early run on the placed DEF. The stages after placement run outside CI.
`make signoff` builds every stage from the checkout to GDS, the B0 ECO and the hand-off views of both
steppings, runs the own checks of the final layouts and netlists with their bad inputs, and then the
whole sign-off runs of A0 and B0; use `make -k signoff` to see every miss. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-dies4` | six runs at `DIES` = 4 |
| `make bench-sim` | the same runs in the simulator |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make synth`, `make floorplan`, `make place`, `make place-report` | the flow, stage by stage |
| `make check-floorplan`, `make check-place` | utilization, floorplan, pin, macro and scan rules, Vt share, hold estimate |
| `make cts`, `make repair`, `make grt`, `make droute`, `make final` | clock tree, repair at both corners and in both modes, global and detailed route, fill and GDS |
| `make check-tree`, `make check-route`, `make check-final` | clock-pin slew and subtree skew after the tree; the router's check on the final layout; Vt share and hold-buffer area of the final layout |
| `make scan-shift`, `make reset-x` | a pattern through all 16 chains of the routed netlist; the four-state reset run of the routed netlist |
| `make idle-power` | idle against full-load standard-cell power of the routed netlist |
| `make check-bad-inputs`, `make check-bad-route`, `make scan-shift-bad`, `make reset-x-bad`, `make idle-power-bad` | each own check failing on its bad input |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC for each mode, of A0 and B0, in `build/cowbell/handoff/a0` and `b0` |
| `make eco-before`, `make eco` | B0 timing of the A0 layout; the B0 ECO on the A0 layout, with its outputs in `build/cowbell/b0` |
| `make check-eco`, `make check-eco-bad` | cells added, resized and swapped and the largest move of an A0 cell, between the A0 and B0 DEFs; the same check failing on its bad cases |
| `make check-final-b0`, `make check-route-b0`, `make scan-shift-b0`, `make reset-x-b0`, `make idle-power-b0`, `make equivalence-b0` | the own checks of the final layout and netlist, and the equivalence check, on B0 (`equivalence-a0` on the routed A0 netlist) |
| `make equivalence` | the equivalence check of the placed netlist against the RTL |
| `make picture`, `make picture-routed`, `make congestion-picture` | the layout pictures and the global route's overflow map |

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

- The bench run `errors` asks every landing slot for two decode errors and two short units. On the
  routed netlist it finds one short unit in slot 1 from all four of gatesim's starts, while the
  synthesized netlist passes and the run's data, order and completion checks pass on both. The routed
  netlist's run takes another course from its first timeout on (cycle 10,006 against 10,051); the
  cause has not been traced.
- B0 clock tree. Two trunk nets of the A0 tree read 92.8 and 91.1 ps at SS, over B0's 90 ps, though
  the tree was built to 62 ps there. The ECO swaps their drivers to SLVT, which sign-off's frozen check
  counts as a change of the tree. Either that change is accepted for B0, or B0 keeps A0's drivers and
  misses the slew limit by 2.8 ps.
- B0 has had only the `slack`, `electrical` and logic checks of the sign-off command. Its whole run
  is still to come.
- Synthesis of the final RTL gives a netlist whose placement reads -121 ps with ideal clocks, where
  the netlist before the last RTL change read +13 ps; repair recovers it.
- The datapath placement that the plan asks for (read multiplexer north, write paths south) is not
  enforced; global route leaves edges over the adjusted capacity, with free tracks, in a column along
  the second bank from the west (`runs/congestion_run16.png`).
- With `DIES` below 8 only the RTL and its benches exist; that logic has never been laid out or timed
  (review case L3).
- The bench's runs take 43 s in sign-off's bench check, over the 40 s after which gatesim and mutants
  slow down.
