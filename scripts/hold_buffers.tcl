source [file dirname [info script]]/load_design.tcl
load_design $::env(DESIGN)

# HOLD BUFFERS
# Repair names every buffer that it adds for hold hold*; their area is counted against the area of
# all logic and register cells. Taps, end caps and fill are left out.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [area_um2 $master]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} { error "No standard cells in $::env(DESIGN)" }
set share [expr {100 * $hold_area / $area}]
puts [format "Hold buffers: %d of %d cells, %.1f um2 against %.1f um2 of cells" $hold_cells $cells $hold_area $area]

set ::failed 0
check_result hold_buffer_area [expr {$share <= 10.0}] [format "%.2f%% of cell area (at most 10%%)" $share]
exit $::failed
