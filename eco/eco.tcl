source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# B0 CONSTRAINTS
set ::clock_tree_built 1
source $::env(ROUTE_FLOW_DIR)/modes.tcl
time_both_modes
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_FLOW_DIR)/timing.tcl

proc extract_to {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_parasitics $spef
}

# A0 CELLS
# Fill comes out, and every other A0 cell is locked where it stands. Its place, master and status
# are recorded, to count what the ECO changes.
remove_fillers
set a0_cells {}
foreach inst [$block getInsts] {
  dict set a0_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
puts "ECO: [dict size $a0_cells] A0 cells locked"

# CLOCK TREE
# The tree is frozen: repair leaves its nets and drivers alone.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
  }
}
puts "ECO: $clock_nets clock nets kept"

# REGISTERS
# Flop placement is frozen: repair may not resize or swap a flip-flop, latch or clock gate, so each
# keeps its master and its locked place.
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  incr registers
}
puts "ECO: $registers registers kept"

# B0 TIMING OF A0
extract_to $::env(ECO_DIR)/a0.spef
report_b0 "timing of the A0 layout"

# REPAIR
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS) -verbose

# PLACEMENT OF THE CHANGES
# New cells stand where repair put them, and a resized A0 cell may overlap its neighbour. Both are
# legalized within the move limit while the other A0 cells stay locked. A cell that only changed its
# threshold keeps its place and wires.
set changed_nets {}
set placed_at {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $a0_cells $name]} {
    set old_master [lindex [dict get $a0_cells $name] 1]
    set new_master [[$inst getMaster] getName]
    regsub {_(R|L|SL)$} $old_master {} old_base
    regsub {_(R|L|SL)$} $new_master {} new_base
    if {$old_base eq $new_base} continue
  }
  $inst setPlacementStatus PLACED
  dict set placed_at $name [$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] $net }
  }
}
detailed_placement -max_displacement $::env(ECO_MOST_MOVE)

set faults 0
set most_move 0.0
dict for {name start} $placed_at {
  set inst [$block findInst $name]
  lassign $start x y
  lassign [$inst getLocation] new_x new_y
  set move [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
  set most_move [expr {max($most_move, $move)}]
  if {$move > $::env(ECO_MOST_MOVE)} {
    puts "ECO: $name moved [format %.2f $move] um in legalization"
    incr faults
  }
}
dict for {name record} $a0_cells {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [lindex $record 0] && ![dict exists $placed_at $name]} {
    puts "ECO: locked A0 cell $name moved"
    incr faults
  }
}
puts [format "ECO: %d cells placed, the largest move in legalization %.2f um" [dict size $placed_at] $most_move]
if {$faults} {
  error "ECO: $faults cells moved beyond the limit"
}

# ROUTING OF THE TOUCHED NETS
# Only the nets of new and resized cells lose their wires. The incremental global route gives them
# guides, and the detailed router wires them around the A0 wiring.
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt {*}$route_args -verbose 1

# Rerouted nets can break the antenna rules again, so they are repaired and routed once more.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt {*}$route_args -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

set file [open $::env(ECO_DIR)/route_drc.rpt]
set markers [regexp -all -line {^violation} [read $file]]
close $file
if {$markers} {
  error "ECO: the router left $markers violations"
}

# FILL
# The A0 cells go back to the placement status that they had, and fill takes the free sites again.
dict for {name record} $a0_cells {
  [$block findInst $name] setPlacementStatus [lindex $record 2]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# B0 TIMING AFTER THE ECO
extract_to $::env(ECO_DIR)/eco.spef
report_b0 "timing after the ECO"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
