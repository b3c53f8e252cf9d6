# A0's die and core, so that the grade takes A0's place in the chip. The rows, taps and power grid
# follow from them and from the macros as in A0.
source [file join [file dirname [info script]] a0_coordinates.tcl]
set dbu 1000.0
set ::env(DIE_AREA) [lmap value $a0_die { expr {$value / $dbu} }]
set ::env(CORE_AREA) [lmap value $a0_core { expr {$value / $dbu} }]
puts "Outline: A0's die $::env(DIE_AREA) and core $::env(CORE_AREA) um"
