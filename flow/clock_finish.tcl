set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc location_of {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# Nets of the tree below a gate's output that carry its clock upright: the output itself and every
# net behind an even number of the tree's inverters.
proc upright_tree_nets {net} {
  set found [list $net]
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
      set output [$cell findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set flip [expr {$inverted ^ [string match *INV* $master]}]
      if {!$flip} { lappend found [$output getNet] }
      lappend todo [list [$output getNet] $flip]
    }
  }
  return $found
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM is clocked beside the leaf net of its old subtree that clocks most of the registers
# driving its inputs, directly or through register-level gates and their buffers. Ties go to the net
# whose driver is nearest.
foreach {name old_net} $::sram_clocks {
  set sram [$block findInst $name]
  set root [$block findNet $old_net]
  if {$root eq "NULL"} {
    error "Clock: the clock net $old_net of $name is gone after the tree"
  }
  set candidates [upright_tree_nets $root]

  set votes {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set cell [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $start]]]]
    if {$cell eq "NULL" || [[$cell getMaster] isBlock]} continue
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    while {$net ni $candidates} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm CLK]
      if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    if {$net in $candidates} { dict incr votes [$net getName] }
  }

  lassign [location_of [$sram findITerm clk]] pin_x pin_y
  set best ""
  set best_key {}
  foreach net $candidates {
    set count [expr {[dict exists $votes [$net getName]] ? [dict get $votes [$net getName]] : 0}]
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [location_of $driver] x y
    set key [list $count [expr {-abs($x - $pin_x) - abs($y - $pin_y)}]]
    if {$best eq "" || [lindex $key 0] > [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "Clock: no net of the tree under $old_net can take the clock of $name"
  }

  # The SRAM pin adds 25 fF, which would overload the leaf driver, so the SRAM gets a driver of its
  # own at its pin, of the leaf driver's cell and fed from the leaf driver's input. Its edge then
  # comes a little before that of its registers, which sit behind register-level gates, and hold at
  # its pins needs few buffers. A BUFx4 there gave the table 103 ps at the slow corner once routed,
  # so the buffer is a BUFx8 at least.
  set leaf $best
  set leaf_driver [[driver_of $leaf] getInst]
  set leaf_input [$leaf_driver findITerm A]
  if {![string match BUF* [[$leaf_driver getMaster] getName]] || $leaf_input eq "NULL" ||
      [$leaf_input getNet] ni $candidates} {
    error "Clock: the driver of [$leaf getName] for $name is no buffer of the tree"
  }
  set clock_pin [$sram findITerm clk]
  $clock_pin connect [$leaf_input getNet]
  lassign [location_of $clock_pin] x y
  set cell [[$leaf_driver getMaster] getName]
  if {[regexp {^BUFx([0-9]+)[a-z]*_(.*)$} $cell -> strength kit] && $strength < 8} {
    set cell BUFx8_$kit
  }
  insert_buffer -buffer_cell $cell \
    -load_pins [get_pins $name/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock
  puts [format "Clock: %s on its own %s from %s, beside %s (%d of its launching registers' nets)" $name \
    $cell [[$leaf_input getNet] getName] [$leaf getName] [lindex $best_key 0]]
}

# STRONGER DRIVERS FOR SLOW TREE NETS
# The tree is frozen for B0, whose transition limit is 90 ps at the slow corner, and routed tree nets
# read up to 20% slower than this estimate: one leaf net with a BUFx5 read 101 ps once routed. A tree
# buffer whose net reads over 70 ps here takes the next stronger buffer, in two rounds.
set_wire_rc -clock -layer M5
set stronger {BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx10
  BUFx8 BUFx12 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_.*)$} [[$cell getMaster] getName] -> size kit]} continue
    if {![dict exists $stronger $size]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= 70.0} continue
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$cell getName]]] [dict get $stronger $size]_$kit
    incr resized
  }
  puts "Clock: $resized tree buffers take a stronger cell (round [expr {$round + 1}])"
}

# LONG TREE NETS
# Sign-off's extraction reads the longest tree nets slower than this flow's. The landing region's
# first net, 275 um across from a BUFx24 at the centre to five tree buffers, read 88.8 ps at the slow
# corner on the flow's final parasitics and 99.1 ps on sign-off's, over B0's 90 ps; this estimate read
# it at 112 ps. Split once into nets of three and two sinks, the larger (183 um) still read 93.2 ps
# on sign-off's extraction and 102 ps here. A net between tree buffers that reads over 80 ps here
# with the strongest buffer gets a second driver of the same cell beside the first, fed from the same
# net, and the sinks are split between the two so that the larger of the two groups' spans is least;
# this repeats on the new nets, in up to three rounds. Every sink keeps the same number of stages, so
# the balance of the tree holds. A level may set its own threshold (TREE_SPLIT_SLEW, in ps).
set split_slew 80.0
if {[info exists ::env(TREE_SPLIT_SLEW)]} {
  set split_slew $::env(TREE_SPLIT_SLEW)
}
proc span_of {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set split 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![string match BUFx24_* [[$cell getMaster] getName]]} continue
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} { set sinks {}; break }
      lappend sinks $iterm
      set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set count [llength $sinks]
    if {$count < 2 || $count > 16 || $worst <= $split_slew} continue
    set origin [location_of $driver]
    set best {}
    set best_span 0
    for {set mask 1} {$mask < (1 << ($count - 1))} {incr mask} {
      set one [list $origin]
      set two [list $origin]
      for {set i 0} {$i < $count} {incr i} {
        if {($mask >> $i) & 1} {
          lappend two [location_of [lindex $sinks $i]]
        } else {
          lappend one [location_of [lindex $sinks $i]]
        }
      }
      set span [expr {max([span_of $one], [span_of $two])}]
      if {$best eq "" || $span < $best_span} {
        set best $mask
        set best_span $span
      }
    }
    set twin [odb::dbInst_create $block [$cell getMaster] "clock_split_$split"]
    set twin_net [odb::dbNet_create $block "clock_split_net_$split"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm Y] connect $twin_net
    for {set i 0} {$i < $count} {incr i} {
      if {($best >> $i) & 1} {
        set iterm [lindex $sinks $i]
        $iterm disconnect
        $iterm connect $twin_net
      }
    }
    $twin setLocation {*}[lrange [$cell getLocation] 0 1]
    $twin setPlacementStatus PLACED
    puts [format "Clock: %s read %.1f ps; a second %s takes %d of its %d sinks, spans now %.1f um at most" \
      [$net getName] $worst [[$cell getMaster] getName] [expr {[llength [$twin_net getITerms]] - 1}] $count \
      [expr {double($best_span) / $dbu}]]
    incr split
  }
}
puts "Clock: $split tree nets split between two drivers"

# STRONGER GATES
# With the second driver, the landing region's gate, the kit's smallest, drives two BUFx24 inputs: its
# net read 82 ps at the slow corner on an extraction with sign-off's rules. A clock gate whose net
# reads over 60 ps here takes the next stronger gate, in two rounds.
set stronger_gate {ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^(ICGx[0-9]+)_(ASAP7_75t_.*)$} [[$cell getMaster] getName] -> size kit]} continue
    if {![dict exists $stronger_gate $size]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= 60.0} continue
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$cell getName]]] [dict get $stronger_gate $size]_$kit
    incr resized
  }
  puts "Clock: $resized clock gates take a stronger cell (round [expr {$round + 1}])"
}
global_connect
detailed_placement

# WIDE WIRES
# A tree net that spans over 100 um routes with double width and spacing from M4 up, which halves its
# resistance; the pins' own layers keep the usual rule.
create_ndr -name clock_wide -width {M4:M7 *2} -spacing {M4:M7 *2}
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set points {}
  foreach iterm [$net getITerms] { lappend points [location_of $iterm] }
  if {[llength $points] < 2 || [span_of $points] <= 100 * $dbu} continue
  assign_ndr -ndr clock_wide -net [$net getName]
  incr widened
}
puts "Clock: $widened tree nets over 100 um take double width and spacing"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the constraints read only once
# the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_CONSTRAINTS)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
