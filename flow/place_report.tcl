foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Clocks stay ideal: no tree is built yet.
set report [open $::env(REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUMMARY
puts $report "SUMMARY"
foreach check {max min} name {setup hold} {
  puts $report [format "%s worst slack %.1f ps, total negative slack %.1f ps" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd $check]] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
}
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] { incr failing }
puts $report "setup endpoints failing: $failing"
puts $report ""

# WORST PATHS
puts $report "WORST PATHS"
puts $report [format "%9s  %-60s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""

# CELLS BY UNIT
# Cells are counted under their instance in the top; buffers of placement repair belong to none.
set counts {}
set areas {}
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} { set unit (top) }
  if {[regsub {\[[0-9]+\]$} $unit {} unit]} { dict set instances $unit [lindex [split $name /] 0] 1 }
  dict incr counts $unit
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0) \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report "CELLS BY UNIT"
puts $report [format "%-22s %9s %8s %10s" unit instances cells "area um2"]
set total 0
foreach unit [lsort [dict keys $counts]] {
  set copies [expr {[dict exists $instances $unit] ? [dict size [dict get $instances $unit]] : 1}]
  puts $report [format "%-22s %9d %8d %10.1f" $unit $copies [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
}
puts $report [format "%-22s %8d" total $total]
puts $report ""
close $report

# PATHS IN FULL
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORT)
