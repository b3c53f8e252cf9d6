source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_1_cts.sdc

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(ROUTE_FLOW_DIR)/modes.tcl
time_both_modes
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# PORT BUFFERS
# Placement left some inputs driving logic directly. Each of them gets a buffer of its own, and the
# steps to come keep the port buffers.
set_opt_config -keep_port_buffers 1
set block [ord::get_db_block]
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in {core_clk ring_clk}} continue
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
    -buffer_name port_buffer -net_name port_buffer
}

# SLEW, LOAD AND TIMING
repair_design_helper
estimate_parasitics -placement
repair_timing_helper

# SCAN ENABLE AND TEST MODE
# Both are held by case analysis in this mode, so repair leaves their nets alone and timing repair
# takes out buffers that gain nothing there. Yet scan_en reaches every flip-flop, and its slew counts
# in every mode. Their nets are repaired with the case analysis lifted, and the buffers and
# inverters that carry them are kept from the steps to come.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_sdc $::env(FUNC_CONSTRAINTS)
set kept 0
foreach name {scan_en test_mode} {
  set todo [list [[$block findBTerm $name] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
      $cell setDoNotTouch 1
      incr kept
      lappend todo [[$cell findITerm Y] getNet]
    }
  }
}
puts "Repair: $kept buffers and inverters carry scan_en and test_mode"
estimate_parasitics -placement

# LEGALIZATION
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
