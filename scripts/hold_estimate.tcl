source [file dirname [info script]]/load_design.tcl

# FAST CORNER
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
load_design $::env(DESIGN)
read_sdc $::env(CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# HOLD BUFFERS
# The repair is run on ideal clocks against B0's hold uncertainty of 10 ps, which the A0 repair
# already meets, and nothing is saved. Skew from the tree comes on top, so this is a lower estimate.
set_clock_uncertainty -hold 10 [all_clocks]
set block [ord::get_db_block]
set before {}
set cell_area 0.0
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[[$inst getMaster] getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [area_um2 [$inst getMaster]]}]
  }
}
repair_timing -hold -hold_margin 0 -max_buffer_percent 100 -skip_cell_moves

set added 0
set added_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  set added_area [expr {$added_area + [area_um2 [$inst getMaster]]}]
}
set share [expr {100 * $added_area / $cell_area}]
puts [format "Hold buffers: %d cells, %.1f um2 against %.1f um2 of cells" $added $added_area $cell_area]

set ::failed 0
check_result hold_buffer_area [expr {$share <= 10.0}] [format "%.1f%% of cell area (at most 10%%)" $share]
exit $::failed
