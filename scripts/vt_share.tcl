source [file dirname [info script]]/load_design.tcl
load_design $::env(DESIGN)

# THRESHOLD MIX
# Share of the logic and register cells by threshold; taps, end caps and fill are left out.
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    error "No threshold flavour in [$master getName]"
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} { error "No standard cells in $::env(DESIGN)" }
foreach flavour {R L SL} name {RVT LVT SLVT} {
  set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
  puts [format "%-5s %7d cells %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}

set ::failed 0
set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $total : 0.0}]
check_result slvt_share [expr {$slvt <= 35.0}] [format "%.1f%% of %d cells (at most 35%%)" $slvt $total]
exit $::failed
