source [file dirname [info script]]/load_design.tcl
load_design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set ::failed 0

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# The side of a macro on which its signal pins lie, from their placed shapes.
proc pin_side {inst} {
  set box [$inst getBBox]
  set left 0; set right 0; set bottom 0; set top 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < 100} { incr left }
    if {[$box xMax] - [$pin xMax] < 100} { incr right }
    if {[$pin yMin] - [$box yMin] < 100} { incr bottom }
    if {[$box yMax] - [$pin yMax] < 100} { incr top }
  }
  set counts [list $left west $right east $bottom south $top north]
  lindex [lsort -integer -decreasing -stride 2 -index 0 $counts] 1
}

# MACROS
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
check_result macro_count [expr {[llength $banks] == 8 && [llength $queues] == 4 && [llength $table] == 1}] \
  "[llength $banks] banks, [llength $queues] die queues, [llength $table] table"

set outside {}
foreach inst [concat $banks $queues $table] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend outside [$inst getName]
  }
}
check_result macros_fixed_in_core [expr {[llength $outside] == 0}] "outside the core or not fixed: [llength $outside] $outside"

# Each bank's pins face a channel at least 20 um wide, across which the pins of the next bank face back.
set channels {}
set faults {}
foreach bank $banks {
  set box [$bank getBBox]
  set side [pin_side $bank]
  set gap 1e9
  set facing ""
  foreach other $banks {
    if {$other eq $bank} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set distance [expr {$side eq "east" ? [um [expr {[$other_box xMin] - [$box xMax]}]] : [um [expr {[$box xMin] - [$other_box xMax]}]]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set facing $other
    }
  }
  set back [expr {$side eq "east" ? "west" : "east"}]
  if {$side ni {east west} || $facing eq "" || $gap < 20.0 || [pin_side $facing] ne $back} {
    lappend faults "[$bank getName] (pins $side)"
  } else {
    lappend channels [format "%.1f" $gap]
  }
}
check_result bank_channels [expr {[llength $faults] == 0}] "channel widths [lsort -unique $channels] um; faults: $faults"

# Die queues stand upright under the banks, centred on their channel pair, pins to one side.
set lowest_bank [tcl::mathfunc::min [$core yMax] {*}[lmap bank $banks { [$bank getBBox] yMin }]]
set slice [expr {[um [$core dx]] / 8}]
set faults {}
set q 0
foreach queue $queues {
  set box [$queue getBBox]
  set centre [expr {[um [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]}]
  if {[pin_side $queue] ni {east west} || [$box dy] < [$box dx] || abs($centre - (2 * $q + 1) * $slice) > 5.0 || [$box yMax] > $lowest_bank} {
    lappend faults [format "%s (pins %s, centre %.1f um, pair centre %.1f um)" [$queue getName] [pin_side $queue] $centre [expr {(2 * $q + 1) * $slice}]]
  }
  incr q
}
check_result die_queues [expr {[llength $faults] == 0}] "faults: $faults"

set placed 0
foreach inst $table {
  set box [$inst getBBox]
  set corner [expr {[um [expr {[$core xMax] - [$box xMax]}]] < 1.0 && [um [expr {[$core yMax] - [$box yMax]}]] < 1.0}]
  set placed [expr {$corner && [$box dy] > [$box dx] && [pin_side $inst] eq "west"}]
}
check_result table_north_east $placed "table SRAM upright at the north-east corner, pins west"

# KEEP-OUTS
# No cell lies within 2 um of a macro.
set halo [expr {int(2.0 * $dbu) - 5}]
set intruders {}
set macro_boxes [lmap inst [concat $banks $queues $table] { $inst getBBox }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check_result macro_keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 2 um of a macro [lrange $intruders 0 4]"

# PIN SIDES
proc port_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set faults {}
set reach {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    ch* { set wanted south }
    desc_* - strm_* - cpl_* { set wanted north }
    ring_* { set wanted west }
    default { set wanted east }
  }
  set side [port_side $bterm $die]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $side ne $wanted} {
    lappend faults "$name ($side)"
  }
  if {[regexp {^ch([0-7])_} $name -> c]} {
    set x [[$bterm getBBox] xMin]
    dict set reach $c [expr {[dict exists $reach $c] ? [list [expr {min([lindex [dict get $reach $c] 0], $x)}] [expr {max([lindex [dict get $reach $c] 1], $x)}]] : [list $x $x]}]
  }
}
check_result pin_sides [expr {[llength $faults] == 0}] "[llength $faults] ports on the wrong side [lrange $faults 0 4]"
set ordered [expr {[dict size $reach] == 8}]
for {set c 0} {$ordered && $c < 7} {incr c} {
  if {[lindex [dict get $reach $c] 1] >= [lindex [dict get $reach [expr {$c + 1}]] 0]} { set ordered 0 }
}
check_result channel_pin_order $ordered "channel groups west to east in channel order"

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and inverters to the SI pin of each register
# in turn, and on to its scan output. Chains 0 to 14 hold core_clk registers and chain 15 ring_clk ones.
proc clock_port_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}
set registers 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr registers }
}
set seen {}
set faults {}
set lengths {}
for {set k 0} {$k < 16} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set wanted_clock [expr {$k < 15 ? "core_clk" : "ring_clk"}]
  set length 0
  set last ""
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} { lappend faults "chain $k has no scan input" }
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend faults "chain $k breaks after [llength $loads] loads at $length registers"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$k\]"} { lappend faults "chain $k ends on [$load getName]" }
      break
    }
    set cell [$load getInst]
    if {[dict exists $seen $cell]} {
      lappend faults "chain $k meets [$cell getName] again"
      break
    }
    dict set seen $cell 1
    if {[clock_port_of [[$cell findITerm CLK] getNet]] ne $wanted_clock} {
      lappend faults "chain $k holds [$cell getName] of another clock"
    }
    incr length
    set last [$cell getName]
    set net [[$cell findITerm QN] getNet]
  }
  if {[string match */first_stage* $last]} { lappend faults "chain $k ends on a synchronizer's first stage $last" }
  lappend lengths $length
}
check_result scan_chains [expr {[llength $faults] == 0 && [dict size $seen] == $registers}] \
  "16 chains of [lsort -integer -unique $lengths] registers hold [dict size $seen] of $registers; faults: [lrange $faults 0 3]"

# ROUTING LAYERS
# Signals on M2 to M7 by the flow's settings; supply wires only on the rails, M8 and M9. The metal
# patches inside the via stacks (shape DRCFILL) are part of the vias.
set signal [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2} && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply [expr {[llength [dict keys $supply_layers]] > 0}]
foreach layer [dict keys $supply_layers] {
  if {$layer ni {M1 M2 M8 M9}} { set supply 0 }
}
check_result routing_layers [expr {$signal && $supply}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply wires on [lsort [dict keys $supply_layers]]"

exit $::failed
