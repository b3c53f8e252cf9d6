set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# COARSE GATES AT THE CENTRE
# The eleven coarse gates go to the die centre, where the root of the tree is, stacked one a row, and
# are fixed there. The registers of their enables stay in their regions: they also drive the regions'
# clk_run, which reaches the port readies, and from the centre those missed by up to 367 ps.
set names {}
foreach inst [$block getInsts] {
  if {[string match u_clk_ctrl/u_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set gates [lmap name [lsort -dictionary $names] { $block findInst $name }]
if {[llength $gates] != 11} {
  error "Clock: expected 11 coarse clock gates, found [llength $gates]"
}

set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set row 0
foreach gate $gates {
  set x [expr {$centre_x - double([[$gate getMaster] getWidth]) / 2 / $dbu}]
  set y [expr {$centre_y + ($row - [llength $gates] / 2) * $row_height}]
  place_inst -name [$gate getName] -location [list $x $y] -status PLACED
  puts [format "Clock: %s to (%.1f, %.1f)" [$gate getName] $x $y]
  incr row
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# SRAM CLOCKS OFF THE TREE
# The tree builder would clock the SRAMs on a macro tree of their own, far from the registers at their
# pins. Their clock pins are taken off here and joined to the register tree once it is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "Clock: SRAM [$inst getName] has no clock pin on a net"
  }
  dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Clock: [dict size $::sram_clocks] SRAM clock pins taken off before the tree"
