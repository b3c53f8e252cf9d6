set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set slice [expr {($core_right - $core_left) / 8}]

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}

# SOUTH EDGE
# Each channel's command, ready/busy and landing links lie under its own slice of the south band, channel 0 at the west.
for {set c 0} {$c < 8} {incr c} {
  set names {}
  foreach link {cmd rb dat} {
    lappend names {*}[port_names ch${c}_${link}_*]
  }
  set begin [expr {$core_left + $c * $slice + 1}]
  set end [expr {$core_left + ($c + 1) * $slice - 1}]
  set_io_pin_constraint -region bottom:$begin-$end -pin_names $names -group -order
}

# NORTH EDGE
# Descriptors over the splitter, then the stream and the completions towards the table at the east end.
# The table SRAM stands upright in the north-east corner.
set table [[ord::get_db] findMaster fakeram_256x64]
set table_width [expr {double([$table getWidth]) / $dbu}]
set table_height [expr {double([$table getHeight]) / $dbu}]
set north_end [expr {$core_right - $table_width}]
set north_span [expr {$north_end - $core_left}]
set descriptor_end [expr {$core_left + 0.3 * $north_span}]
set stream_end [expr {$core_left + 0.85 * $north_span}]
set_io_pin_constraint -region top:$core_left-$descriptor_end \
  -pin_names [port_names desc_*] -group -order
set_io_pin_constraint -region top:$descriptor_end-$stream_end \
  -pin_names [port_names strm_*] -group -order
set_io_pin_constraint -region top:$stream_end-$north_end \
  -pin_names [port_names cpl_*] -group -order

# WEST EDGE
set_io_pin_constraint -region left:* \
  -pin_names [port_names {ring_*}] -group -order

# EAST EDGE
set east_end [expr {$core_top - $table_height}]
set_io_pin_constraint -region right:$core_bottom-$east_end \
  -pin_names [port_names {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
