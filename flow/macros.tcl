set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# Banks and die queues in the order of their index; the table is the delivery unit's.
set banks {}
set queues {}
set table {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend banks [$inst getName] }
    fakeram_256x64 {
      if {[string match *delivery* [$inst getName]]} { lappend table [$inst getName] } else { lappend queues [$inst getName] }
    }
  }
}
set banks [lmap name [lsort -dictionary $banks] { $block findInst $name }]
set queues [lmap name [lsort -dictionary $queues] { $block findInst $name }]
set table [lmap name $table { $block findInst $name }]
if {[llength $banks] != 8 || [llength $queues] != 4 || [llength $table] != 1} {
  error "Expected 8 landing banks, 4 die queues and 1 table SRAM, found [llength $banks], [llength $queues] and [llength $table]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set small_master [[lindex $queues 0] getMaster]
set small_width [expr {double([$small_master getWidth]) / $dbu}]
set small_height [expr {double([$small_master getHeight]) / $dbu}]

# BANDS AND CHANNELS
# The height left beside the two bank rows is split between the south band (arbiters, landing ports,
# die queues) and the north band (delivery, splitter, table) so that both hold their units' cells
# at the same density, beside the SRAMs that stand in them. Two pairs of bank columns face
# their pin edges across one vertical channel each; the gaps west of, between and east of the pairs
# hold the ring, the clock control and the logic of the east pins.
# The bank rows, and the die queues under them, are parted by a seam of ten M4 tracks, which keeps
# the pins on tracks. Abutted, two SRAMs' M4 shapes touch, which the router's check counts as a
# spacing fault at every seam.
set seam 0.48
set bands [expr {$core_top - $core_bottom - 2 * $bank_height - $seam}]
set south_area 0.0
set north_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob [$inst getName] {
    u_chan_arb* - u_landing_port* - u_die_queue* { set south_area [expr {$south_area + $area}] }
    u_delivery* - u_splitter* { set north_area [expr {$north_area + $area}] }
  }
}
set queue_area [expr {4 * $small_width * $small_height}]
set south_band [expr {($south_area * $bands * ($core_width - $small_width) + $queue_area * $north_area) \
  / ($north_area * $core_width + $south_area * ($core_width - $small_width))}]
set north_band [expr {$bands - $south_band}]
puts [format "Bands: south %.1f um for %.0f um2 of cells, north %.1f um for %.0f um2" \
  $south_band $south_area $north_band $north_area]
set channel 24.0
set pair [expr {2 * $bank_width + $channel}]
set gap [expr {($core_width - 2 * $pair) / 3}]
if {$gap < $small_width + 4 || $south_band < $small_height + 14} {
  error [format "Core %.1f x %.1f um leaves %.1f um beside the bank pairs, %.1f um of south and %.1f um of north band" \
    $core_width [expr {$core_top - $core_bottom}] $gap $south_band $north_band]
}

# LANDING BANKS
# Banks 0 to 3 in the lower row and 4 to 7 in the upper row, west to east. The upper row is
# flipped so that the address, control and clock pins of both rows meet in the middle of their channel.
# Each upper bank stands a seam above the placed edge of the bank below.
set lower_row [expr {$core_bottom + $south_band}]
foreach bank [lrange $banks 0 3] upper [lrange $banks 4 7] column {0 1 2 3} orient {MY R0 MY R0} flipped {R180 MX R180 MX} {
  set pair_left [expr {$core_left + $gap + ($column / 2) * ($pair + $gap)}]
  set x [expr {$pair_left + ($column % 2) * ($bank_width + $channel)}]
  place_macro -macro_name [$bank getName] -location [list $x $lower_row] -orientation $orient
  set box [$bank getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + $seam}]
  place_macro -macro_name [$upper getName] -location [list $x $y] -orientation $flipped
}

# DIE QUEUES
# Upright a seam under the lower bank row, each centred on its channel pair, pins west. A turned
# SRAM would have all its M4 pins on one M4 track along its lower edge, where the router finds no
# access point.
set slice [expr {$core_width / 8}]
foreach queue $queues q {0 1 2 3} {
  set x [expr {$core_left + (2 * $q + 1) * $slice - $small_width / 2}]
  set y [expr {$lower_row - $seam - $small_height}]
  place_macro -macro_name [$queue getName] -location [list $x $y] -orientation R0
}

# COMPLETION TABLE
# Upright in the north-east corner, pins west towards the delivery logic.
# The placer puts the pins on tracks, which can lift the SRAM a few nanometres over the core's top edge:
# it is then lowered a track at a time.
set x [expr {$core_right - $small_width}]
set y [expr {$core_top - $small_height}]
place_macro -macro_name [$table getName] -location [list $x $y] -orientation R0
while {[[$table getBBox] yMax] > [$core yMax]} {
  set y [expr {$y - 0.048}]
  $table setPlacementStatus PLACED
  place_macro -macro_name [$table getName] -location [list $x $y] -orientation R0
}

foreach inst [concat $banks $queues $table] {
  $inst setPlacementStatus FIRM
}
