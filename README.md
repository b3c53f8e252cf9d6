# Cowbell-FRS

Cowbell-FRS is the eight-channel ONFI read scheduler and page reassembly block of a PCIe Gen5 SSD
controller. It takes 4 KiB read descriptors from the FTL, merges them into page operations for 64 dies,
issues array reads, cache reads, cache ends and data-outs to eight channel sequencers, lands the
decoded units in eight 256x256 SRAM banks and streams every command's units in order on a 256-bit
AXI4-Stream. It is one flat block in ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with 13
SRAM macros and 90,983 cells after synthesis at `DIES` = 4. It is delivered as two steppings: A0, and
B0, an ECO on A0's routed layout under the sign-off rules issued after A0. A third level, the 1.0 GHz
speed grade `cowbell_1g`, is the same RTL laid out again at 1.0 GHz under B0's rules in A0's outline.

![Layout by unit](doc/images/layout_units.png)

The picture is the routed A0 layout d4-10, which commit 1871472 and later build, drawn from its final
DEF by `make picture-units` without the signal layers: the eight landing banks in two rows of four
with a 24 um pin channel in each mirrored pair, the four die-queue SRAMs under the lower row, the
table SRAM at the north-east corner, the VDD and VSS strap pairs on M9, and the standard cells shaded
by the unit that holds them. `make picture-routed` draws the same layout with its wiring
(`doc/images/layout_routed.png`), and `make picture` the placed design (`doc/images/layout_place.png`).

## Status

This is **release 1.2, in progress and not signed off**. The RTL was mended for four faults at the
ports (a done bit taken while its command still waits for the link, a landing bank held while one
decoder's beats trickle in, a pick order by last grant rather than arrival, a register access met by
a core reset answered normally), and then for two cases that those mends left: a unit that ends
inside its last word streamed up to 12 cycles after its last landing beat, and an operation queued
behind its die's full head register ranked behind later operations of other dies. Each has a bench
run that fails on the RTL before its mend and passes now at `DIES` = 4 and 8, and a ninth port run,
`pick_retire`, checks the pick after a tracker retires its oldest operation. The pick now ranks
operations by the stamps they take on reaching the block, at every `DIES`, which brought synthesis
to 90,983 cells. The die keeps its size and the core now reaches to two rows of its edge, at 48.8%.
A0 was laid out again from it (layout d4-9). Its whole sign-off run failed on `drc` alone: M9 straps
that cover a macro edge with part of their width got one-cut via stacks whose M5 fill breaks
M5.W.3. The grid now moves such strap pairs clear of the edges, and A0 was laid out once more
(layout d4-10), with B0 redone by its ECO on d4-10 and the 1.0 GHz grade laid out again in its core
(layout g1-6) (`runs/port_faults.rst`, Short units and queued operations).

What stands, from `make -k signoff-builds` in a clean clone of commit 1871472, the sign-off runs
named in the table, and `signoff run signoff/cowbell.toml --only design,bench,mutants` on commit
0faa98a (the same RTL and bench):

| Item | A0 | B0 (ECO) | 1.0 GHz grade |
|---|---|---|---|
| Layout | d4-10 | ECO on d4-10: 61 cells placed, all 24,380 registers kept (`check-eco`) | g1-6 |
| Whole sign-off run | not yet run on d4-10; on d4-9 (`--record`, commit cfe1459): FAIL on `drc` alone, 27 checks passed | not yet run | not yet run |
| `drc`; `grid`, `ir` | d4-10: 3 of 3 (`--only drc`); 7 of 7 and 2 of 2, static drop 2.71% against 3% (`--only grid,ir`); d4-9: 102 M5.W.3 markers, drop 1.70% | | |
| Mutants, main bench alone | 86.7% (26 of 30), control 95% (d4-9 run) | reads as A0's | not run on this RTL |
| Setup / hold at the worst corner | d4-9 sign-off: +103.2 / +9.2 ps; d4-10 flow: +29.4 / +12.6 ps | d4-10, ECO's own timing: +29.4 / +7.6 ps | g1-6 flow: +38.2 / +9.9 ps at 1.0 ns |
| Power on the workload; cell area | d4-9 sign-off: 104.8 mW; 18,539 um2 | | |
| Own checks of layout and netlist, and their bad inputs | pass | ECO, final, route, scan-shift and reset checks pass; idle power and equivalence were still running in that build | pass |
| Utilization at floorplan, 316.28 x 264.06 um core | 48.8% | same outline | 48.8% |
| Hold buffers; global route overflow | d4-10: 7.93%; 41 edges over by one track (`runs/congestion_a0_d4_10.png`) | | g1-6: 4.78%; 32 edges |

Open: no whole sign-off run of d4-10, its ECO or g1-6 has been made, and no release run; A0's
recorded figures in `runs/signoff.csv` are those of d4-9, so `--record` runs of the new layouts
must come before a release run.

The table below holds release 1.1's figures: A0 and B0 on layout d4-7 and the grade on g1-3, all from
the RTL of commit aa3b528, which commit 7a34215 builds. One `make -k signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit 7a34215 rebuilt all three layouts bit for bit
and ended **SIGNOFF PASS** for A0 (29 checks) and B0 (30 checks); the grade's release run was
stopped unfinished, and its recorded run failed on `mutants` alone at 83.3% (`runs/signoff_whole.rst`).

| Target | Limit | A0 | B0 | 1.0 GHz grade (g1-3) | Source |
|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS: 28 checks (recorded run); release 1.1 run PASS, 29 checks, lock 3 of 3, record 22 of 22 | PASS: 29 checks (recorded run); release 1.1 run PASS, 30 checks, lock 3 of 3, record 22 of 22 | FAIL: 27 checks passed, `mutants` 83.3% (listed in `signoff/pending`); release 1.1 run stopped unfinished, 22 checks passed, `mutants` failed the same | sign-off |
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 | +112.3 ps (func), +4,951 ps (shift) | +112.3 ps (func), +4,951 ps (shift) | +32.6 ps (func) at 1.0 ns, +4,893 ps (shift) | sign-off |
| Hold WNS at SS / TT / FF | uncertainty 5 ps (A0), 10 ps (B0, grade) | +22.7 / +17.4 / +10.6 ps | +17.7 / +12.4 / +5.6 ps | +26.3 / +16.2 / +6.2 ps | sign-off |
| Max transition | 120 ps (A0), 90 ps (B0, grade) | 88.2 ps at SS (a data pin); `electrical` 13 of 13 | 88.2 ps at SS (the same data pin); `electrical` 13 of 13 | 79.6 ps at SS; `electrical` 13 of 13 | sign-off |
| Clock-pin slew at TT | <= 55 ps (plan), 60 ps (sign-off) | 40.7 ps (sign-off); 41.3 ps (own tree check) | 40.7 ps (sign-off) | 52.5 ps (own tree check); 41.2 ps (sign-off) | sign-off, `check-tree` |
| Skew at port registers; gated subtrees | sign-off's clock checks; subtree means within 30 ps | port skew 23.2 ps, `clocks` 16 of 16; subtree means 13.6 ps apart | port skew 23.2 ps, `clocks` 16 of 16 | port skew 32.6 ps, `clocks` 16 of 16; subtree means 7.7 ps apart | sign-off, `check-tree` |
| Static IR drop per rail | <= 3% | 1.47% (10.3 mV), fed at the 19 VDD and 20 VSS M9 strap pins | 1.47% (10.3 mV) | 1.90% (13.3 mV), with the SRAMs' stated power scaled to 1.0 GHz | sign-off |
| DRC, LVS | no class beyond a stock block's | pass (0 markers beyond the stock classes); LVS 7 of 7 | pass; LVS 7 of 7 | pass (0 markers beyond the stock classes); LVS 7 of 7 | sign-off |
| Routing | no router violation, open or short | 0 violations | 0 violations | 0 violations | sign-off, `check-route` |
| Frozen layout against A0 | ports, pins, outline, clock tree, logic, M8 and M9 unchanged |  | pass (8 of 8) |  | sign-off |
| Cells added, resized or swapped; largest move | <= 3% of A0's; <= 2 um |  | 6 buffers added of 132,514 cells (0.005%); 0 um |  | `check-eco` |
| Equivalence with the RTL | proved | `equiv`, `rtl` pass; routed netlist proved | `equiv`, `rtl` pass; routed netlist proved | routed netlist proved; `equiv`, `rtl` pass | sign-off, `equivalence-a0`, `-b0`, `-1g` |
| Idle standard-cell power against full load | <= 15% | 4.1% (0.88 of 21.5 mW at TT) | 4.1% | 3.9% (1.04 of 26.7 mW at TT, 1.0 ns) | `idle-power`, `idle-power-b0` |
| Power on the workload | no limit | 102.3 mW at TT, 81.3 mW of it the SRAMs' stated power | 102.3 mW at TT | 116.1 mW at TT, 90.1 mW of it the SRAMs' stated power | sign-off |
| SLVT share of cells | <= 35% | 4.7% | 4.7% | 7.5% | `check-final`, `check-final-b0` |
| Hold buffers, share of cell area | <= 10% | 7.12% | 7.12% | 5.20% | `check-final`, `check-final-b0` |
| Utilization at floorplan | 48% | 48.0% | same outline | 48.0% in A0's core | `check-floorplan` |
| Die area | 83,300 to 85,000 um2 (goal) | 84,144 um2 | same outline | A0's outline | sign-off |
| Scan chains | 16 | 16 holding all 20,694 registers; 25,984 bits shifted without error | the same | the same, ordered by clock leaf | `scan-shift`, `scan-shift-b0` |
| Control outputs after reset | never unknown | none unknown in the four-state run | the same | the same | `reset-x`, `reset-x-b0` |
| Coverage, lines / branches | >= 90% / 90% | 99.7% / 99.5% | 99.7% / 99.5% | 99.7% / 99.5% | sign-off |
| Mutants caught, all / control | >= 85% / 70% | 86.7% (26 of 30) / 95% (19 of 20), by the main bench alone | 86.7% (26 of 30) / 100% (20 of 20), by the main bench alone | 83.3% (25 of 30), under the bar / 95% (19 of 20) | sign-off |
| Bench run time | under 40 s | 19.2 s | 17.7 s | 18.3 s | sign-off |
| Stream rate, backlogged | <= 128 cycles a unit | 128 | the same | 128 at 1.0 ns | sign-off (bench run `workload`) |
| Last landing beat to first stream beat | <= 10 cycles | 9 | the same | 9 | sign-off (bench run `latency`) |
| Random-read rate, all dies busy | no limit | 1.13 units per us (mix, seed 1); 1.02 at `DIES` = 4 and 1.00 at 8 over seeds 1 to 6 | the same | 1.27 units per us (mix, seed 1, 1.0 ns) | sign-off, `runs/read_rate.rst` |
| Setup WNS after placement, ideal clocks | within 5% of the period (-55.6 ps; -50 ps at 1.0 ns) | +25.2 ps | the same | +35.5 ps | `place-report` |
| Global route overflow | none (plan) | 80 edges over the adjusted capacity by one track, all with free tracks | the same | 32 edges over by one track, all with free tracks | `runs/congestion_a0_final.png`, `runs/congestion_g1_3.png` |
| Cells after synthesis | plan: 81,232; locked ceiling 100,000 (1.5x allowed) | 81,232 (sign-off counts 81,219) | the same | 81,325 | `make synth`, sign-off |

Figures of A0 and B0 marked "sign-off" come from the whole sign-off runs `signoff run
signoff/cowbell.toml --record` (A0) and `signoff run signoff/cowbell_b0.toml --record` (B0) on
layout d4-7, which commits ff828dc to 7a34215 rebuild, and the release 1.0.1 and 1.1 runs
from the clean clones of commits 844cccf and 7a34215 gave the same figures (run records `runs/a0_closure.rst`,
`runs/b0_eco.rst` and `runs/signoff_whole.rst`, excerpts in `runs/signoff_excerpt.txt` (d4-7), `runs/signoff_excerpt_d4_8.txt` (d4-8) and `runs/signoff_excerpt_d4_9.txt` (d4-9); the figures
of `runs/signoff.csv` at commit 7a34215, which now holds A0's record run of d4-9 and B0's of its ECO on d4-8). The grade's figures marked "sign-off" come from its whole run `signoff run
signoff/cowbell_1g.toml --record` (SIGNOFF FAIL on `mutants` alone) on layout g1-3, which commits
5978c7f and later build; its bench figures from `signoff run signoff/cowbell_1g.toml --only
lock,design,bench` (16 of 16 at 1.0 ns). The others come from the project's own checks of the same
layouts. The SRAM views are typical only, so every timing figure through a macro, and the macros'
share of power and IR drop, are estimates.

## RTL freeze

The RTL is frozen at commit d0f503c, the last commit that changes `rtl/`, at `DIES` = 4. Later RTL
changes need a reason from a report, a review or a failing test. The die stays at the first
freeze's 317.36 x 265.14 um, which the outline took at 48% utilization and about 1.2:1. The mended
RTL would fill that freeze's core to 50.0%, and at 48% its die would exceed the specification's
85,000 um2, so the core reaches to 0.54 um of the die edge. The 1.0 GHz grade synthesizes the same
RTL.

| Figure | Value |
|---|---|
| Cells after synthesis | 90,983, 22,654 registers (84,432 at commit dc76efe and 81,232 at commit aa3b528; the specification's first estimate was about 50,000) |
| Standard-cell area with scan flip-flops and clock gates, at the floorplan | 14,928 um2 |
| Macro area (13 SRAMs) | 25,855 um2 |
| Core | 316.28 x 264.06 um, 83,516 um2 (48.8%) |
| Die | 317.36 x 265.14 um, 84,144 um2 |

## Hand-off

`make handoff` builds the views of all three levels, A0's and B0's in `build/cowbell/handoff/a0` and
`.../b0` and the grade's in `build/cowbell_1g/handoff/1g`: GDS,
LEF, Liberty for SS, TT and FF (each written in a session of its own), the routed netlist, SPEF for
each corner and the SDC of each mode. The kit has one set of extraction rules, so the three SPEF
files hold the same extraction. Views that time through an SRAM rest on its typical-only model, which
the README in each folder says. The grade's views are built by a make of the grade's level, which
`make LEVEL=cowbell_1g handoff-1g` runs alone. `doc/integration.rst` gives what the chip must provide, what differs
between A0 and B0, and what the grade shares with A0 and what it changes.

## Building and testing

The test command, which CI runs on a clean clone, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis
and the flow through detailed placement, the floorplan and scan checks, the own checks on their bad
inputs, the equivalence check of the placed netlist (and the same check failing on an altered copy)
and the sign-off command's early run on the placed DEF. Beside it, in a make of its own, the grade's
synthesis, placement, floorplan checks and early run; the grade's log is printed at the end. The
stages after placement run outside CI. On a clean clone of commit 7a34215 with an empty HOME,
`.ci/run` passed in 52 minutes (3,107 s) while a release run built all three layouts beside it; on
a clean clone of commit 91316d0 it passed in 17 minutes (998 s) while a release run used the
machine.

`make signoff` builds every stage from the checkout to GDS, the B0 ECO, the grade's layout and the
hand-off views of all three, runs the own checks of the three layouts and netlists with their bad
inputs, and then the whole sign-off runs of A0, B0 and the grade, one after the other; use `make -k
signoff` to see every miss. `SIGNOFF_JOBS` (14) sets the sign-off command's parallel checks, and
`SIGNOFF_FLAGS` passes it `--record` or `--release`. In release 1.1's run of it, with `THREADS=8`
and CI beside it for 52 minutes, the builds and own checks of the three levels took 106 minutes, and
A0's and B0's sign-off runs 84 and 97 minutes; the grade's was stopped unfinished after 63.

A level is chosen with `LEVEL`: `cowbell` (A0, the default, and B0 as its ECO) or `cowbell_1g` (the
grade, built in `build/cowbell_1g` from `constraints/1g`, `flow/1g` and `design_1g.json`). The stage
targets below take it, as in `make LEVEL=cowbell_1g place`. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the fifteen testbench runs and the nine directed port runs in Verilator, and below eight trackers the five runs for fewer trackers |
| `make bench-dies` | the mix, deadlock, merge and port runs at the other end of the `DIES` range (`BENCH_DIES`, 8 while the default is 4) |
| `make bench-sim` | the same runs in the simulator |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make synth`, `make floorplan`, `make place`, `make place-report` | the flow, stage by stage |
| `make check-floorplan`, `make check-place` | utilization, floorplan, pin, macro and scan rules, Vt share, hold estimate |
| `make cts`, `make repair`, `make grt`, `make droute`, `make final` | clock tree, repair at both corners and in both modes, global and detailed route, fill and GDS |
| `make check-tree`, `make check-route`, `make check-final` | clock-pin slew and subtree skew after the tree; the router's check on the final layout; Vt share and hold-buffer area of the final layout |
| `make scan-shift`, `make reset-x` | a pattern through all 16 chains of the routed netlist; the four-state reset run of the routed netlist |
| `make idle-power` | idle against full-load standard-cell power of the routed netlist |
| `make check-bad-inputs`, `make check-bad-route`, `make scan-shift-bad`, `make reset-x-bad`, `make idle-power-bad` | each own check failing on its bad input |
| `make eco`, `make eco-before` | the B0 ECO on the A0 routed layout; B0 timing of the unchanged A0 layout |
| `make check-eco`, `make check-final-b0`, `make check-route-b0`, `make scan-shift-b0`, `make reset-x-b0`, `make idle-power-b0` | the own checks of the B0 layout |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and SDC for each mode of A0, B0 and the grade in `build/cowbell/handoff/a0` and `b0` and `build/cowbell_1g/handoff/1g` |
| `make equivalence`, `make equivalence-a0`, `make equivalence-b0` | the equivalence check of the placed netlist, and of A0's and B0's routed netlists, against the RTL |
| `make grade`, `make grade-constraints`, `make grade-coordinates` | the grade's layout, views and own checks; its constraints from A0's; A0's coordinates from A0's routed DEF |
| `make LEVEL=cowbell_1g handoff-1g`, `make LEVEL=cowbell_1g equivalence-1g` | the grade's views; the equivalence check of its routed netlist |
| `make picture`, `make picture-routed`, `make picture-units` | the layout pictures |
| `make congestion-picture` | the global route's overflow map; with `RUN_NAME=a0_final` it is written as `runs/congestion_a0_final.png` |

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

- Mutants: on the mended RTL the main bench catches 26 of 30 (86.7%) and 18 of 20 in control logic.
  Of the four left, three are those of the earlier draw that change no output or only timing or a
  free order (die queue 3's SRAM enable, the front region's clock-gate enable, a bit of landing's
  bank pointer; `runs/port_faults.rst`, Mutants). The fourth writes a stamp of 0 into a tracker's
  second operation when its oldest retires while it holds three (channel 4); no run gives a tracker
  three operations and then ranks its third against a refill, so that case is not checked at the
  ports.
- Global route leaves 41 gcell edges over the adjusted capacity by one track in A0 (d4-10; 79 in
  d4-9, 88 in d4-8), and 32 in the grade g1-6, all with free tracks; detailed routing is clean
  (`runs/port_faults.rst`, `runs/a0_closure.rst`, `runs/grade_closure.rst`). Earlier attempts on each
  layout did not reach none; the rest lie at the bank seam, the SRAM pin edges and the channels' port
  entries that A0's outline fixes. No region holds the plan's datapath placement (read multiplexer
  north, write paths south); no worst path or overflow of the grade points at it.
- The supply drop of d4-10 reads 2.71% against the 3% limit (1.70% on d4-9): one strap pair moved
  off the rails that end at a bank's halo, where moving it onto them would have kept its row piece
  fed (`runs/port_faults.rst`, Grid clearance and layout d4-10).
- The grade is not signed off: its whole sign-off and its mutant check have not been run on the
  RTL of commit d0f503c (layout g1-6).
- The ordering model (`model/ordering.m`) picks by arrival as the arbiter does, ranking each tracker
  by the opening order of its oldest operation, and `make model` passes (1,673,228 states on commit
  b28b002); a switch that restores the pick by last grant is caught by the pick's assertion. The
  model leaves out the 6-bit stamp wrap, the age hold and the arbiter's order counts, and its
  request-by-age switch no longer finds a hang under the arrival pick (`doc/model.rst`).
- Hold buffers left in the grade (5.20% of its cell area) are mostly on input ports, whose minimum
  input delay of 0 counts from an early reference register, and in front of the SRAMs, whose
  typical-only views ask 50 ps of hold at every pin (`runs/hold_buffers_a0.rst`). The chain order
  that removed most of the scan class in the grade is not in A0, which is frozen.
- The enable paths of the central clock gates keep +54.2 ps in the grade; their delay is the age
  order's logic and the early clock of the enable registers, not wire (`runs/gate_enable_paths.rst`).
  The RTL changes that would shorten them are proposed there and not made.
- Under the bench's random mix the block streamed about one unit per microsecond at `DIES` = 4 and at
  8 on the RTL of commit aa3b528, against seven at the stream's peak; on the RTL of commit dc76efe the mix run of
  seed 1 streamed 1.73 units per us (sign-off's record run on d4-8), and on that of commit d0f503c
  2.06 (sign-off's bench in the mutant run on commit 0faa98a); the other seeds were not measured
  again. The landing beat counts point to landed units that are not
  next in their command holding the landing slots; the slots themselves were not traced
  (`runs/read_rate.rst`). The specification sets no random-read rate.
- A flat synthesis saves 2,800 cells at `DIES` = 4 but renames every instance; it is not taken
  (`runs/dies_choice.rst`).
