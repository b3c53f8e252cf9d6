source [file dirname [info script]]/load_design.tcl
load_design $::env(DESIGN)
set block [ord::get_db_block]

# UTILIZATION
# Standard cells with their scan flip-flops and clock gates, before the tree and repair, plus macros,
# over the core. Taps, end caps and fill are left out. Run on the floorplan database.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_um2 $master]}]
  } elseif {[$master getType] eq "CORE"} {
    set cells [expr {$cells + [area_um2 $master]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cells + $macros) / $core_area}]

set ::failed 0
check_result utilization [expr {abs($utilization - 48.0) <= 1.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target 48 +- 1)" \
    $utilization $cells $macros $core_area]
exit $::failed
