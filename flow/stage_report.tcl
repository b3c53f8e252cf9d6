source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(ROUTE_FLOW_DIR)/modes.tcl
time_both_modes
set scenes [lmap scene [get_scenes] { get_name $scene }]
source $::env(LAYER_PARASITICS_FILE)
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    foreach scene $scenes {
      read_spef -corner $scene $::env(SPEF)
    }
  }
  default { error "Report: unknown parasitics $::env(PARASITICS)" }
}

set report [open $::env(REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slacks {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst inf
  foreach path [find_timing_paths -path_delay $side -scenes $scene] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $total [llength $paths]
}

# SUMMARY
puts $report "SUMMARY"
foreach scene $scenes {
  foreach side {max min} name {setup hold} {
    lassign [slacks $side $scene] worst total failing
    puts $report [format "%-5s %-5s worst slack %7.1f ps, total negative slack %9.1f ps, %d endpoints failing" \
      $scene $name $worst $total $failing]
  }
}

# Slew against the A0 limit and against B0's 90 ps, which the repair aims at.
foreach limit {120 90} {
  set_max_transition $limit [current_design]
  with_output_to_variable checks { report_check_types -max_slew -violators }
  set count [regexp -all -line {\(VIOLATED\)} $checks]
  puts $report [format "pins over %d ps slew: %d" $limit $count]
  dict set over_limit $limit $checks
}
set_max_transition 120 [current_design]

set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts $report [format "cells %d, cell area %.1f um2, hold buffers %d of %.1f um2 (%.2f%% of cell area)" \
  $cells $area $hold_cells $hold_area [expr {100 * $hold_area / $area}]]
puts $report ""

# CLOCKS
puts $report "CLOCKS"
with_output_to_variable text { report_clock_skew -digits 1 }
puts $report $text
with_output_to_variable text { report_clock_latency -digits 1 }
puts $report $text
puts $report ""

# SLEW OVER THE LIMITS
foreach limit {120 90} {
  puts $report "SLEW OVER $limit PS"
  puts $report [join [lrange [split [dict get $over_limit $limit] \n] 0 40] \n]
  puts $report ""
}

# WORST PATHS
puts $report "WORST PATHS"
foreach scene $scenes {
  foreach side {max min} {
    puts $report "$scene $side"
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 15 -endpoint_path_count 1 \
        -sort_by_slack] {
      puts $report [format "%9.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts $report ""
close $report

# PATHS IN FULL
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
