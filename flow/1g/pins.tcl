# A0's pin shapes, fixed so that the pin placer of the placement stage leaves them where they are.
source [file join [file dirname [info script]] a0_coordinates.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set placed 0
foreach pin $a0_pins {
  lassign $pin name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "A0's port $name is not in the grade's netlist"
  }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr placed
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr ports
}
if {$ports != $placed} {
  error "The grade has $ports signal ports, A0's coordinates place $placed"
}
puts "Pins: $placed at A0's places"
