# A0's macro places and orientations, set in database units so that nothing is snapped again.
source [file join [file dirname [info script]] a0_coordinates.tcl]
set block [ord::get_db_block]

set placed 0
foreach macro $a0_macros {
  lassign $macro name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "A0's macro $name ($master) is not in the grade's netlist"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros != $placed} {
  error "The grade has $macros macros, A0's coordinates place $placed"
}
puts "Macros: $placed at A0's places"
