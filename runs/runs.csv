run,design,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),record
grid_rail_straps,cowbell (86485 cells),floorplan (power grid failed),,,,,,,grid_rail_straps.rst
grid_macro_m8,cowbell (86485 cells),floorplan,,,,,,,grid_rail_straps.rst
rtl_place_0,cowbell (85704 cells),detailed placement,11.9,,,not routed,not routed,16265,rtl_place.rst
rtl_place_1,cowbell (85916 cells),detailed placement,-36.5,-132.9,-3.3,not routed,not routed,,rtl_place.rst
rtl_place_2,cowbell (86485 cells),detailed placement,35.0,0.0,-2.7,not routed,not routed,16336,rtl_place.rst
rtl_place_3,cowbell (87468 cells),detailed placement,6.9,0.0,6.8,not routed,not routed,16339,rtl_place.rst
channel_regions,cowbell (87031 cells),detailed placement,-138.8,-1303.5,16.7,not routed,not routed,,channel_regions.rst
rtl_place_4,cowbell (87031 cells),detailed placement,-17.1,-17.1,-2.9,not routed,not routed,,rtl_place.rst
rtl_place_5,cowbell (87031 cells),detailed placement,55.6,0.0,-2.7,not routed,not routed,16493,rtl_place.rst
rtl_place_6,cowbell (86237 cells),detailed placement,32.9,0.0,4.5,not routed,not routed,16320,rtl_place.rst
rtl_place_7,cowbell (86504 cells),detailed placement,-158.0,-211.2,4.4,not routed,not routed,16402,rtl_place.rst
link_regions,cowbell (86504 cells),detailed placement,-126.9,-1823.4,11.5,not routed,not routed,,channel_regions.rst
early_constraints_1,cowbell placed DEF,early sign-off,,,,,,,early_constraints.rst
early_constraints_2,cowbell placed DEF,early sign-off,,,,,,,early_constraints.rst
early_constraints_3,cowbell placed DEF,"early sign-off (PARTIAL, all judged checks pass)",,,,,,,early_constraints.rst
rtl_place_8,cowbell (85815 cells),detailed placement,67.0,0.0,9.2,not routed,not routed,16145,rtl_place.rst
route_turned_srams,cowbell (85837 cells),global route (no pin access to the turned SRAMs),,,,not routed,not routed,17503,clock_tree_route.rst
route_upright_srams,cowbell (85837 cells),global route,23.3,0.0,8.3,755 (1185 after repair),not routed,17914,clock_tree_route.rst
route_gap_blockages,cowbell (85837 cells),global route (failed),,,,12834,not routed,18101,clock_tree_route.rst
route_strap_clear,cowbell (85837 cells),global route,40.3,0.0,8.3,811,not routed,18171,clock_tree_route.rst
route_m6_reserve,cowbell (85837 cells),detailed route,34.3,0.0,8.3,96 (none short of tracks),4,18130,clock_tree_route.rst
route_bank_seam,cowbell (85837 cells),detailed route,35.3,0.0,8.4,68 (none short of tracks),4,17907,clock_tree_route.rst
route_final_1,cowbell (85650 cells),GDS,58.9,0.0,2.8,130 (none short of tracks),0,18026,clock_tree_route.rst
route_routed_hold,cowbell (85650 cells),GDS,59.0,0.0,11.3,130 (none short of tracks),0,18217,clock_tree_route.rst
route_final_2,cowbell (85650 cells),GDS and hand-off views,50.1,0.0,9.9,159 (none short of tracks),0,18232,clock_tree_route.rst
route_final_3,cowbell (85650 cells),GDS and hand-off views,35.7,0.0,9.6,151 (none short of tracks),0,18153,clock_tree_route.rst
route_scan_enable,cowbell (85650 cells),GDS and hand-off views,53.4,0.0,9.7,148 (none short of tracks),0,18257,clock_tree_route.rst
rtl_place_9,cowbell (86040 cells),detailed placement,-4.1,-57.2,-1.2,not routed,not routed,16212,rtl_place.rst
route_latest_rtl,cowbell (86040 cells),GDS and hand-off views,75.8,0.0,7.5,121 (none short of tracks),0,18146,clock_tree_route.rst
shift_crossings,cowbell (86040 cells) routed,sign-off slack,76.3,0.0,-6.9 (shift; func 8.1),not read,not read,,shift_crossings.rst
signoff_previous_layout,cowbell (86040 cells) routed,whole sign-off (stopped after 33 min),,,-6.9 (shift),not read,not read,,first_signoff.rst
route_run10,cowbell (85789 cells),GDS,58.2,0.0,2.5,50 (none short of tracks),0,18114.7,first_signoff.rst
route_run11,cowbell (85794 cells),GDS and hand-off views,60.5,0.0,4.3,80 (none short of tracks),0,18144.9,first_signoff.rst
signoff_run11,cowbell (85794 cells) routed,whole sign-off (FAIL: coverage; drc; record),80.5,0.0,5.5,not read,2877 (M7.W.2),18156.0,first_signoff.rst
route_run12,cowbell (85784 cells),GDS,36.9,0.0,4.1,120 (none short of tracks),0,18067.1,first_signoff.rst
route_run13,cowbell (85784 cells),GDS and hand-off views,26.9,0.0,5.4,115 (none short of tracks),0,18141.2,first_signoff.rst
signoff_run13,cowbell (85784 cells) routed,whole sign-off (FAIL: ir 3.03% on VSS),38.4,0.0,2.6,not read,0,18152.4,first_signoff.rst
route_run14,cowbell (85784 cells),GDS and hand-off views,68.6,0.0,4.0,60 (none short of tracks),0,18176.3,first_signoff.rst
rtl_freeze,cowbell (85784 cells),"RTL freeze at commit 865e04d: standard cells with scan flip-flops and clock gates 14730 um2, macros 25855 um2; core 318.65 x 265.68 um (84660 um2), die 322.97 x 270.00 um (87203 um2)",,,,,,14730,first_signoff.rst
route_run16,cowbell (85784 cells),GDS and hand-off views,71.9,0.0,4.0,93 (none short of tracks),0,18173.0,first_signoff.rst
signoff_run16,cowbell (85784 cells) routed,whole sign-off (FAIL: gatesim errors run on the routed netlist),69.2,0.0,4.7,not read,0,18184.1,first_signoff.rst
bench_before,cowbell RTL (DIES = 8),"sign-off bench PASS, runs 51.2 s; coverage 99.57/99.41%, mutants 86.7% (26 of 30), control 95%",,,,,,,bench_time.rst
bench_cut,cowbell RTL (DIES = 8),"sign-off bench PASS, runs 30.3 s after the traffic cut",,,,,,,bench_time.rst
bench_dies4,cowbell RTL (DIES = 4),"sign-off bench PASS, runs 22.4 s; read_units_per_us 1.143 (mix seed 1)",,,,,,,read_rate.rst
bench_bcm,cowbell RTL (DIES = 4),"sign-off bench PASS (runs 17.0 s), coverage PASS 99.61/99.46%, mutants FAIL 76.7% (23 of 30), control 100%",,,,,,,bench_time.rst
read_rate,cowbell RTL (DIES = 4 and 8),"mix seeds 1 to 6: 1.02 units/us at DIES = 4, 1.00 at DIES = 8",,,,,,,read_rate.rst
gatesim_errors,cowbell (85784 cells) routed,"sign-off gatesim on the layout of run 16: 23 of 24 with the old testbench (errors run on the routed netlist), 24 of 24 with the fixed testbench",,,,not read,not read,,gatesim_errors.rst
b0_before,cowbell (85784 cells) A0 layout under B0 rules,A0 GDS (flow's B0 report),71.9,0.0,-1.0,93 (none short of tracks),0,18173.0,b0_eco.rst
b0_before_signoff,cowbell (85784 cells) A0 layout under B0 rules,sign-off slack and electrical (FAIL: one FF hold endpoint and two clock pins),69.2,0.0,-0.3,,0,,b0_eco.rst
b0_eco_1,cowbell (85784 cells) B0 with 13 cells added,B0 GDS (sign-off: electrical fails),69.2,0.0,2.5,,0,,b0_eco.rst
b0_eco_2,cowbell (85784 cells) B0 with 43 added and 4 swapped,B0 GDS (sign-off: frozen fails),44.9,0.0,0.9,,0,,b0_eco.rst
b0_eco_3,cowbell (85784 cells) B0 with 33 added and 2 swapped,B0 GDS (sign-off: frozen open),60.8,0.0,0.9,,0,,b0_eco.rst
b0_eco_4,cowbell (85784 cells) B0 with 184 added and 2 swapped,B0 GDS and hand-off views (sign-off: frozen open),59.7,0.0,1.6,1 edge over the adjusted capacity (none short of tracks),0,18186.4,b0_eco.rst
dies_sweep,cowbell RTL (DIES = 4 to 8),"synthesis: 81,232 / 86,725 / 92,324 / 98,567 / 86,185 cells at DIES = 4 / 5 / 6 / 7 / 8; DIES = 4 taken",,,,,,,dies_choice.rst
place_d4_1,cowbell (81100 cells),detailed placement (-137.5 ps before the wake-up change; -34.2 ps after),-34.2,-98.9,8.0,not routed,not routed,,a0_closure.rst
route_d4_1,cowbell (81100 cells),GDS,26.3,0.0,6.8,117 (none short of tracks),0,16577.8,a0_closure.rst
slack_d4_1,cowbell (81100 cells) routed,sign-off slack only (hold +7.1 ps against the flow's +6.8 ps),28.5,0.0,7.1,,,,a0_closure.rst
route_d4_2,cowbell (81232 cells),GDS (pair read words and band split),82.6,0.0,2.9,61 (none short of tracks),0,16367.5,a0_closure.rst
slack_d4_2,cowbell (81232 cells) routed,sign-off slack and electrical (hold +3.5 ps; the repair had read +14.2 ps),101.7,0.0,3.5,,,,a0_closure.rst
route_d4_3,cowbell (81232 cells),GDS (routed repair in its own session),82.6,0.0,12.0,61 (none short of tracks),0,16494.7,a0_closure.rst
signoff_d4_3,cowbell (81232 cells) routed,"whole sign-off (FAIL: gatesim and mutants of the testbench then, record); every layout check passes",,,,,0,,a0_closure.rst
route_d4_4,cowbell (81232 cells),GDS (table lowered; 10 tree pins over 90 ps),78.9,0.0,11.9,75 (none short of tracks),0,16469.2,a0_closure.rst
route_d4_5,cowbell (81232 cells),GDS (stronger tree buffers; no pin over 90 ps),116.6,0.0,12.2,76 (none short of tracks),0,16467.2,a0_closure.rst
signoff_a0_final,cowbell (81232 cells) routed,"whole sign-off (OPEN: mutants 25 of 30, pending); 27 checks pass",112.1,0.0,11.1,76 (none short of tracks),0,16477.3,signoff_whole.rst
trunk_trial,cowbell (81232 cells),"GDS with tree wires over 60 um buffered (77 buffers); not taken",27.4,0.0,11.0,,0,17004.9,a0_closure.rst
signoff_b0_final,cowbell B0 (2 buffers added) routed,"whole sign-off (OPEN: mutants 25 of 30 and one frozen tree pin at 99.1 ps, pending); 27 checks pass",112.1,0.0,6.1,,0,16477.3,signoff_whole.rst
route_d4_6,cowbell (81232 cells),"GDS (landing trunk split once, wide tree wires, stronger gates; no pin over 90 ps in the flow)",76.6,0.0,12.3,79 (none short of tracks),0,16533.3,a0_closure.rst
signoff_a0_d4_6,cowbell (81232 cells) routed,"whole sign-off (PASS, 28 checks; mutants 26 of 30)",73.8,0.0,11.7,79 (none short of tracks),0,16543.4,signoff_whole.rst
signoff_b0_d4_6,cowbell B0 (5 buffers added) routed,"whole sign-off stopped after electrical failed: one frozen tree pin at 93.2 ps",,,,,,,a0_closure.rst
route_d4_7,cowbell (81232 cells),"GDS (landing trunk split in two rounds; no pin over 90 ps in the flow)",109.3,0.0,11.4,80 (none short of tracks),0,16567.0,a0_closure.rst
signoff_a0_d4_7,cowbell (81232 cells) routed,"whole sign-off (PASS, 28 checks; mutants 26 of 30)",112.3,0.0,10.6,80 (none short of tracks),0,16577.2,signoff_whole.rst
signoff_b0_d4_7,cowbell B0 (6 buffers added) routed,"whole sign-off (PASS, 29 checks; frozen 8 of 8; worst transition 88.2 ps)",112.3,0.0,5.6,80 (none short of tracks),0,,signoff_whole.rst
release_a0_d4_7,cowbell (81232 cells) routed,"release run (--release: PASS, 29 checks, record compared)",112.3,0.0,10.6,80 (none short of tracks),0,16577.2,signoff_whole.rst
release_a0_clean,cowbell (81232 cells) routed,"release run from make signoff on a clean clone of 71919d5 (--release: PASS, 28 checks, record compared)",112.3,0.0,10.6,80 (none short of tracks),0,16577.2,signoff_whole.rst
release_b0_clean,cowbell B0 (6 buffers added) routed,"release run from the same make signoff (--release: PASS, 30 checks, frozen 8 of 8, record compared)",112.3,0.0,5.6,80 (none short of tracks),0,,signoff_whole.rst
grade_place_1,cowbell_1g (81233 cells),detailed placement (A0's synthesis price and placement; ideal clocks at 1.0 ns),-112.9,-4347.8,17.5,not routed,not routed,15625.3,grade_placement.rst
grade_place_2,cowbell_1g (81325 cells),detailed placement with setup repair (scan-chain check failed),42.8,0.0,15.9,not routed,not routed,15811.7,grade_placement.rst
grade_place_3,cowbell_1g (81325 cells),detailed placement with setup repair under the later repair's cell limits,40.0,0.0,6.8,not routed,not routed,15990.1,grade_placement.rst
grade_g1_1,cowbell_1g routed,"final; sign-off slack and electrical FAIL (setup, one tree pin at 93.8 ps)",-15.1,-32.2,6.8,58 (none short of tracks),0,17966.0,grade_closure.rst
grade_g1_2,cowbell_1g routed,final; sign-off slack and electrical PASS,21.1,0.0,10.4,56 (none short of tracks),0,17145.2,grade_closure.rst
grade_density_055,cowbell_1g,global route (placement density 0.55),34.1,0.0,7.2,32 (none short of tracks),not routed,16897.2,grade_closure.rst
grade_blockage,cowbell_1g,global route (density 0.55 and soft blockages before SRAM pin edges),8.4,0.0,-9.0,33 (none short of tracks),not routed,17072.3,grade_closure.rst
grade_g1_3,cowbell_1g routed,final; sign-off slack and electrical PASS,32.6,0.0,6.2,32 (none short of tracks),0,16981.8,grade_closure.rst
release_a0_1_0_1,cowbell (81232 cells) routed,"release 1.0.1 run from make signoff on a clean clone of 844cccf, machine busy (--release: PASS, 29 checks, lock and record compared)",112.3,0.0,10.6,80 (none short of tracks),0,16577.2,signoff_whole.rst
release_b0_1_0_1,cowbell B0 (6 buffers added) routed,"release 1.0.1 run from the same make signoff (--release: PASS, 30 checks, frozen 8 of 8, record compared)",112.3,0.0,5.6,80 (none short of tracks),0,,signoff_whole.rst
grade_whole_g1_3,cowbell_1g routed,"whole run --record: FAIL on mutants alone (83.3%), 27 checks passed",32.6,0.0,6.2,32 (none short of tracks),0,16991.9,grade_closure.rst
release_a0_1_1,cowbell (81232 cells) routed,"release 1.1 run from make -k signoff on a clean clone of 7a34215 (--release: PASS, 29 checks, lock and record compared)",112.3,0.0,10.6,80 (none short of tracks),0,16577.2,signoff_whole.rst
release_b0_1_1,cowbell B0 (6 buffers added) routed,"release 1.1 run from the same make signoff (--release: PASS, 30 checks, frozen 8 of 8, lock and record compared)",112.3,0.0,5.6,80 (none short of tracks),0,,signoff_whole.rst
release_1g_1_1,cowbell_1g routed,"release 1.1 run from the same make signoff, stopped unfinished after 63 minutes (22 checks passed, mutants failed at 83.3%, audit checks not reported)",32.6,0.0,6.2,32 (none short of tracks),0,16981.8,signoff_whole.rst
d4-8,cowbell (84432 cells) routed,"final; sign-off --record: FAIL on mutants alone (76.7%), 27 checks passed; again with pick_cache and cpl_hold (commit 2affc3d): OPEN, mutants 83.3% pending",104.8,0.0,10.5,88 (flow's global route),0,17485.8,port_faults.rst
b0_d4-8_slew5,cowbell B0 on d4-8 (8 buffers added) routed,"ECO; sign-off --record --only timing: FAIL electrical (90.69 ps over 90 ps)",104.8,0.0,5.5,,0,17486.5,port_faults.rst
b0_d4-8_slew12,cowbell B0 on d4-8 (69 buffers added) routed,"ECO; sign-off --record (commit 2affc3d): OPEN, 28 checks passed, mutants 83.3% pending; ECO's own timing setup +102.2 ps hold +6.2 ps",104.3,0.0,5.5,,0,17491.2,port_faults.rst
g1-4,cowbell_1g (mended RTL) routed,"final; flow's own timing; sign-off --only mutants (commit 816d662): 86.7%; whole run not made",38.2,0.0,10.2,,0,18137.2,port_faults.rst
core_fixed_d4_9,cowbell (90983 cells),"floorplan on the first freeze's 313.04 x 260.82 um core: check-floorplan FAIL, utilization 50.0% (target 48 +- 1); global route +44.0 ps, 49 edges over",44.0,0.0,7.8,49 (flow's global route),,18154.7,port_faults.rst
d4-9,cowbell (90983 cells) routed,"final on the 316.28 x 264.06 um core (48.8%); sign-off --record (commit cfe1459): FAIL on drc alone (M5.W.3, 102 markers), 27 checks passed",103.2,0.0,9.2,79 (flow's global route),0,18539.5,port_faults.rst
b0_d4-9,cowbell B0 on d4-9 (104 cells placed) routed,"ECO; ECO's own timing; sign-off not yet run",86.8,0.0,6.2,,0,,port_faults.rst
g1-5,cowbell_1g (90949 cells) routed,"final in A0's new core; flow's own timing; sign-off not yet run",29.7,0.0,10.6,21 (flow's global route),0,18723.7,port_faults.rst
d4-10,cowbell (90983 cells) routed,"final; grid straps clear of macro edges; flow's own timing; sign-off --only drc: pass (3 of 3); whole run not made",29.4,0.0,12.6,41 (flow's global route),0,18548.8,port_faults.rst
b0_d4-10,cowbell B0 on d4-10 (61 cells placed) routed,"ECO; ECO's own timing; sign-off not yet run",29.4,0.0,7.6,,0,,port_faults.rst
g1-6,cowbell_1g (90949 cells) routed,"final in A0's core, grid straps clear of macro edges; flow's own timing; sign-off not yet run",38.2,0.0,9.9,32 (flow's global route),0,19078.0,port_faults.rst
d4-10 release,cowbell (90983 cells) routed,"release 1.2 run (make -k signoff --release, clean clone of 7912af1): SIGNOFF PASS, 29 checks",46.0,0.0,12.1,41 (flow's global route),0,18560.7,port_faults.rst
b0_d4-10 release,cowbell B0 on d4-10 (61 cells placed) routed,"release 1.2 run: SIGNOFF PASS, 30 checks",46.0,0.0,7.1,,0,18565.7,port_faults.rst
g1-6 record,cowbell_1g (90949 cells) routed,"sign-off --record --only runs pass (design size bench routing slack power placement constrained exceptions); release run stopped unfinished",46.9,0.0,6.6,32 (flow's global route),0,19088.7,port_faults.rst
