lassign $argv netlist report_dir constraints threads
set sources [lrange $argv 4 end]
file mkdir $report_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set cells $platform/lib/NLDM

# LIBRARIES
# The first file sets the units (ps, fF); the SRAM views, in ns and pF, come last.
foreach vt {LVT RVT SLVT} {
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cells/fakeram_256x64.lib
read_liberty $cells/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Every register must have a scan twin: DFFHQN becomes SDFH after the floorplan.
# DFFHQx4, the set/reset flop and the latches have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers stay in LVT so that clock-to-output is the same everywhere. Logic takes RVT, LVT and SLVT,
# with the leakiest twin priced up to keep SLVT well under the specification's share of cells. A level
# may set its own price (SYNTH_LEAK_PRICE).
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set leak_price 0.08
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set leak_price $::env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# DESIGN
set_thread_count $threads
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

read_rtl -top cowbell {*}$sources
link_design cowbell

# The coarse gates near the root are instantiated in the wrapper and must stay as written.
set coarse_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "Coarse clock gates: [llength $coarse_gates]"
set_dont_touch $coarse_gates

read_sdc -read_dir /opt/signoff $constraints

# SYNTHESIS
# The equivalence check runs this script again with SYNTH_HINTS set. The stages and hints that it
# writes there leave the netlist as it is, byte for byte.
set hint_options {}
if {[info exists ::env(SYNTH_HINTS)]} {
  set hint_options [list -stages $::env(SYNTH_HINTS)]
}
synthesize -effort medium {*}$hint_options

# REPORTS
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells_by_module.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_memories > $report_dir/memories.txt
write_register_record $report_dir/registers.tsv
if {[info exists ::env(SYNTH_HINTS)]} {
  write_hints $::env(SYNTH_HINTS)
}
write_netlist $netlist
