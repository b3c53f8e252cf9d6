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

This is **release 1.2**. The RTL was mended for four faults at the ports (a done bit taken while its
command still waits for the link, a landing bank held while one decoder's beats trickle in, a pick
order by last grant rather than arrival, a register access met by a core reset answered normally),
and then for two cases that those mends left: a unit that ends inside its last word streamed up to
12 cycles after its last landing beat, and an operation queued behind its die's full head register
ranked behind later operations of other dies. Each has a bench run that fails on the RTL before its
mend and passes now at `DIES` = 4 and 8, and a ninth port run, `pick_retire`, checks the pick after a
tracker retires its oldest operation. The pick ranks operations by the stamps they take on reaching
the block, at every `DIES`, which brought synthesis to 90,983 cells; the die keeps its size and the
core reaches to two rows of its edge, at 48.8%. A0 was laid out again from it (layout d4-10, whose
grid keeps M9 straps clear of macro edges after d4-9 failed `drc`), B0 redone by its ECO on d4-10,
and the 1.0 GHz grade laid out again in A0's core (layout g1-6) (`runs/port_faults.rst`).

`make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10` in a clean clone of commit 7912af1 ended
**SIGNOFF PASS** for A0 (29 checks, record 22 of 22) and B0 (30 checks, `frozen` 9 of 9, record 22 of 22). The clone's build folder held
the layouts that `make -k signoff-builds` had built in a clean clone of commit 1871472, whose stages'
inputs have the same content (the make rebuilds a stage only when that content changes; it redid the
grade's floorplan and placement, since a comment in its coordinates file had changed, and got the
same final DEF), and the make ran every own check of the three levels again. B0's and the grade's recorded figures were renewed by `--record --only` runs on the same build while the release run went on, and the clone moved forward to commit 622349e during B0's run, before B0's record check read them; the commits in between change only the run table, the message model and documents (`runs/port_faults.rst`, Release run of release 1.2). The
grade's run was stopped unfinished, about 20 minutes in, since it could not end before this record was written, so the grade is not signed off on this RTL. Excerpts: `runs/signoff_excerpt_release_1_2.txt`.

After that run the bench took one more run, `pair_join`, which sign-off runs as
`test=merge+pair_join` in the main benches and the `DIES` = 8 benches of all three levels. It checks
the pair decision for a unit on the other plane of a page right behind a unit that joins an open
operation, at each place of the splitter's window, and needs no RTL change. On commit 19c52f6,
`signoff run signoff/cowbell.toml --only lock,design,bench,coverage,mutants` passed all five checks
(bench 16 of 16, coverage 99.9% / 99.7%, mutants 86.7% / 95% with the same survivors), and copies of
the splitter that read the joined operation's pair flag from another place fail the run
(`runs/pair_join.rst`). The whole sign-off runs were not repeated with it.

| Target | Limit | A0 (d4-10) | B0 (ECO on d4-10) | 1.0 GHz grade (g1-6) | Source |
|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | release run PASS, 29 checks, record 22 of 22 | release run PASS, 30 checks, record 22 of 22 | not run on this RTL | sign-off |
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 | +46.0 ps (func, from `ch5_cmd_ready`), +4,880 ps (shift) | +46.0 ps (func), +4,880 ps (shift) | +46.9 ps (func) at 1.0 ns | sign-off |
| Hold WNS at SS / TT / FF | uncertainty 5 ps (A0), 10 ps (B0, grade) | +25.5 / +18.5 / +12.1 ps | +20.6 / +13.6 / +7.1 ps | +6.6 ps (worst corner) | sign-off |
| Max transition | 120 ps (A0), 90 ps (B0, grade) | 92.9 ps at SS; `electrical` 13 of 13 | 88.0 ps at SS; `electrical` 13 of 13 | not read | sign-off |
| Clock-pin slew at TT | <= 55 ps (plan), 60 ps (sign-off) | 42.0 ps (sign-off); 44.1 ps (own tree check) | 42.0 ps (sign-off) | 48.0 ps (own tree check) | sign-off, `check-tree` |
| Skew at port registers; gated subtrees | sign-off's clock checks; subtree means within 30 ps | port skew 22.3 ps, `clocks` 16 of 16; subtree means 12.2 ps apart | port skew 22.3 ps, `clocks` 16 of 16 | subtree means 15.8 ps apart | sign-off, `check-tree` |
| Static IR drop per rail | <= 3% | VDD 2.11%, VSS 2.71% (18.9 mV), fed at the 19 VDD and 20 VSS M9 strap pins | VDD 2.11%, VSS 2.70% (18.9 mV) | not run | sign-off |
| DRC, LVS | no class beyond a stock block's | pass (173 of 864 windows); LVS 7 of 7 | pass (173 of 864 windows); LVS 7 of 7 | not run | sign-off |
| Routing | no router violation, open or short | 0 violations | 0 violations | 0 violations (routing 6 of 6) | sign-off, `check-route` |
| Frozen layout against A0 | ports, pins, outline, clock tree, logic, M8 and M9 unchanged |  | pass (9 of 9) |  | sign-off |
| Cells added, resized or swapped; largest move | <= 3% of A0's; <= 2 um |  | 61 of 147,888 A0 cells (0.041%); 0 um; 0 of 24,380 registers changed |  | `check-eco` |
| Equivalence with the RTL | proved | `equiv`, `rtl` pass; routed netlist proved | `equiv`, `rtl` pass; routed netlist proved | routed netlist proved | sign-off, `equivalence-a0`, `-b0`, `-1g` |
| Idle standard-cell power against full load | <= 15% | 3.5% (0.853 of 24.40 mW at TT) | 3.5% (0.853 of 24.41 mW) | 3.8% (1.109 of 29.58 mW at TT, 1.0 ns) | `idle-power`, `idle-power-b0` |
| Power on the workload | no limit | 104.7 mW at TT | 104.7 mW at TT | 118.4 mW at TT | sign-off |
| SLVT share of cells | <= 35% | 2.8% | 2.8% | 4.3% | `check-final`, `check-final-b0` |
| Hold buffers, share of cell area | <= 10% | 7.93% | 7.93% | 4.78% | `check-final`, `check-final-b0` |
| Utilization at floorplan | 48% (target 48 +- 1 in the own check) | 48.8% | same outline | 48.8% in A0's core | `check-floorplan` |
| Die area | 83,300 to 85,000 um2 (goal) | 84,144 um2 | same outline | A0's outline | sign-off |
| Scan chains | 16 | 16 holding all 22,654 scan registers; 28,064 bits shifted without error | the same | the same | `scan-shift`, `scan-shift-b0` |
| Control outputs after reset | never unknown | none unknown in the four-state run | the same | the same | `reset-x`, `reset-x-b0` |
| Coverage, lines / branches | >= 90% / 90% | 99.9% / 99.7% | 99.9% / 99.7% | not run on this RTL | sign-off |
| Mutants caught, all / control | >= 85% / 70% | 86.7% (26 of 30) / 95% (19 of 20), by the main bench alone | 86.7% (26 of 30) / 95% (19 of 20), by the main bench alone | not run on this RTL | sign-off |
| Stream rate, backlogged | <= 128 cycles a unit | 128 | the same | 128 at 1.0 ns | sign-off (bench run `workload`) |
| Last landing beat to first stream beat | <= 10 cycles | 9 | the same | 9 | sign-off (bench run `latency`) |
| Random-read rate, all dies busy | no limit | 2.06 units per us (mix, seed 1) | the same | 1.74 units per us (mix, seed 1, 1.0 ns) | sign-off, `runs/read_rate.rst` |
| Global route overflow | none (plan) | 41 edges over the adjusted capacity by one track, all with free tracks | the same | 32 edges over by one track | `runs/congestion_a0_d4_10.png` |
| Cells after synthesis | at most 1.5 times the 100,000 that the limits plan | 90,983 (sign-off counts 90,970; 90,154 without buffers and ties) | the same | 90,936 (sign-off) | `make synth`, sign-off |

A0's and B0's figures marked "sign-off" come from the release run above; the grade's from
`signoff run signoff/cowbell_1g.toml --record --only` runs on the same build (design, size, bench,
routing, slack, power; placement, constrained, exceptions), which renewed its rows of
`runs/signoff.csv` (`runs/port_faults.rst`, Recorded figures of d4-10, its ECO and g1-6). The others
come from the project's own checks that the release run's make ran. The SRAM views are typical only,
so every timing figure through a macro, and the macros' share of power and IR drop, are estimates.
Release 1.1's figures (layouts d4-7 and g1-3, RTL of commit aa3b528, which commit 7a34215 builds)
are in `runs/signoff_whole.rst`; their excerpts are in `runs/signoff_excerpt.txt`.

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
machine, and on a clean clone of commit 08043d5 in 107 minutes (6,399 s) while sign-off's bench,
coverage and mutants checks ran beside it for its first 33 minutes.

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
| `make bench` | the sixteen testbench runs and the nine directed port runs in Verilator, and below eight trackers the five runs for fewer trackers |
| `make bench-dies` | the mix, deadlock, merge, pair_join and port runs at the other end of the `DIES` range (`BENCH_DIES`, 8 while the default is 4) |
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

- Mutants: on the mended RTL the main bench catches 26 of 30 (86.7%) and 19 of 20 (95%) in control logic.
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
- The grade is not signed off on this RTL: its `--record --only` runs pass (design, size, bench,
  routing, slack, power, placement, constrained, exceptions), but its whole run in the release make
  was stopped unfinished, and its mutant, coverage, gate-level, drc, lvs and ir checks have not been
  run on layout g1-6.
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
  2.06 (sign-off's bench in the release 1.2 run); the other seeds were not measured
  again. The landing beat counts point to landed units that are not
  next in their command holding the landing slots; the slots themselves were not traced
  (`runs/read_rate.rst`). The specification sets no random-read rate.
- A flat synthesis saves 2,800 cells at `DIES` = 4 but renames every instance; it is not taken
  (`runs/dies_choice.rst`).
