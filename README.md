# Cowbell-FRS

Cowbell-FRS is the eight-channel ONFI read scheduler and page reassembly block of a PCIe Gen5 SSD
controller. It takes 4 KiB read descriptors from the FTL, merges them into page operations for 64 dies,
issues array reads, cache reads, cache ends and data-outs to eight channel sequencers, lands the
decoded units in eight 256x256 SRAM banks and streams every command's units in order on a 256-bit
AXI4-Stream. It is one flat block in ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with 13
SRAM macros and about 86,000 cells at `DIES` = 8.

![Placed layout](doc/images/layout_place.png)

The picture is the placed design (run 8 of the placement record), drawn from the placed DEF by
`make picture`: eight landing banks in two rows of four with 24 um pin channels between mirrored
pairs, the four turned die-queue SRAMs in the south band, the table SRAM at the north-east corner.

## Status

The block is **not signed off**. The specification, review table, protocol models, full RTL, testbench
and the flow through placement are in place; clock tree, routing, GDS and the whole sign-off run are
not done yet. Every open item stands in `signoff/pending` and in the table below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup WNS at SS, 5% OCV, 30 ps uncertainty | >= 0 | +67.0 ps after placement, ideal clocks | placement run 8 |
| Hold WNS at SS, 5 ps uncertainty | >= 0 | +9.2 ps after placement, ideal clocks | placement run 8 |
| Max transition | 120 ps (A0), 90 ps (B0) | not measured (no tree, no routing) | |
| SLVT share of cells | <= 35% | 6.6% | `make check-place`, run 8 |
| Hold buffers, share of cell area | <= 10% | 1.5% (estimate, ideal clocks) | `make check-place`, run 8 |
| Utilization at floorplan | 48% | 47.9%, core 318.6 x 265.7 um | `make check-floorplan`, run 8 |
| Idle standard-cell power against full load | <= 15% | not measured | |
| Static IR drop per rail | <= 3% | not measured | |
| Scan chains | 16 | 16 stitched, 24,666 of 24,666 registers | `make check-floorplan`, run 8 |
| Stream rate, backlogged | <= 128 cycles a unit | 128 | bench run `workload` |
| Last landing beat to first stream beat | <= 10 cycles | 9 | bench run `latency` |
| Cells after synthesis | 100,000 planned (1.5x allowed) | 85,815 | `make synth` |

Figures come from the runs recorded in `runs/` on the RTL of the commit that added this table. The
SRAM views are typical only, so every timing figure through a macro is an estimate.

## Building and testing

The test command, which CI runs on a clean clone, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `mutants` checks, synthesis and the flow
through detailed placement, the floorplan and scan checks, the own checks on their bad inputs, the
equivalence check of the placed netlist and the sign-off command's early run on the placed DEF. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-dies4` | three runs at `DIES` = 4 |
| `make bench-sim` | the same runs in the simulator |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make synth`, `make floorplan`, `make place`, `make place-report` | the flow, stage by stage |
| `make check-floorplan`, `make check-place` | utilization, floorplan, pin, macro and scan rules, Vt share, hold estimate |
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

- Clock tree, routing, GDS, hand-off views and the whole sign-off run in both modes.
- B0 ECO.
- Idle power, IR drop, transition and clock skew: need the tree and routing.
- Coverage joins CI at RTL freeze.
- `DIES` below 8 can deadlock (review case S3); the design is built at 8.
