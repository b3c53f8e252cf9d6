source [file dirname [info script]]/load_design.tcl
load_design $::env(DESIGN)

# The router's own check, with the faults between cells and macros that the route does not count.
drt::check_drc -output_file $::env(REPORT)
set report [open $::env(REPORT)]
set count [regexp -all -line {^violation type} [read $report]]
close $report

set ::failed 0
check_result route_check [expr {$count == 0}] "$count violations in [file tail $::env(DESIGN)]"
exit $::failed
