set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MEASURED AREA
# Registers count as the scan flip-flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2}]
  if {$twin ne [$master getName]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is the one measured at the first RTL freeze (48% at about 1.2:1) and stays fixed between
# releases. The core reaches to two rows of its edge, so the larger RTL of later releases stays near
# 48%. Macro rows and pins still follow the cells.
set core_width 316.278
set core_height 264.06
set margin 0.54
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
