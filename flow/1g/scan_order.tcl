# SCAN ORDER BY CLOCK LEAF
# Placement stitched each chain by location alone, so a shift step often runs between leaves of the
# tree, or between gated subtrees, whose arrivals differ, and the hold repair then buffers the scan
# input. With the tree built, each chain keeps its registers and its two ends, and its inner
# registers are ordered by gated subtree, then by leaf, each group nearest to the last.
set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock gate, or the clock port, above a leaf net of the tree.
proc scan_subtree {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  if {$net eq "NULL"} { return "" }
  return [[lindex [$net getBTerms] 0] getName]
}

proc scan_place {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The scan flip-flop whose SI a net reaches, through buffers and inverters.
proc scan_next {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $cell
      } elseif {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        lappend queue [[$cell findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Greedy nearest neighbour from a place; each item is {place payload}.
proc scan_nearest {items from} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance [scan_distance $from [lindex $items 0 0]]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set distance [scan_distance $from [lindex $items $i 0]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered [lindex $item 1]
    set from [lindex $item 0]
  }
  return $ordered
}

proc scan_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [scan_place $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# CHAINS AS STITCHED
set chains {}
for {set k 0} {$k < 16} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} break
    set cell [lindex $next 0]
    if {$cell in $chain} { error "Scan order: chain $k meets [$cell getName] twice" }
    lappend chain $cell
    set net [[$cell findITerm QN] getNet]
  }
  if {[llength $chain] < 3} { error "Scan order: chain $k has [llength $chain] registers" }
  lappend chains $chain
}

# NEW ORDER
set steps_before 0
set steps_after 0
set orders {}
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set inner [lrange $chain 1 end-1]

  set groups {}
  foreach inst $inner {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups [scan_subtree $leaf] [list $leaf $inst]
  }
  set from [scan_place $first]
  set subtrees [dict values [dict map {subtree members} $groups {
    list [scan_centre [lmap member $members { lindex $member 1 }]] $members
  }]]
  set order [list $first]
  foreach members [scan_nearest $subtrees $from] {
    set leaves {}
    foreach member $members { dict lappend leaves [lindex $member 0] [lindex $member 1] }
    set leaf_items [dict values [dict map {leaf insts} $leaves { list [scan_centre $insts] $insts }]]
    foreach insts [scan_nearest $leaf_items $from] {
      set placed [scan_nearest [lmap inst $insts { list [scan_place $inst] $inst }] $from]
      lappend order {*}$placed
      set from [scan_place [lindex $placed end]]
    }
  }
  lappend order $last

  foreach list [list $chain $order] counter {steps_before steps_after} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set a [[[lindex $list $i-1] findITerm CLK] getNet]
      set b [[[lindex $list $i] findITerm CLK] getNet]
      if {$a ne $b} { incr $counter }
    }
  }
  lappend orders $order
}

# STITCHING
# Each inner scan input is taken off its net, and buffers or inverters left without a load on the
# old scan paths are removed.
set loose {}
foreach order $orders {
  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    set input [[lindex $order $i] findITerm SI]
    lappend loose [$input getNet]
    $input disconnect
  }
  for {set i 1} {$i < [llength $order] - 1} {incr i} {
    [[lindex $order $i] findITerm SI] connect [[[lindex $order $i-1] findITerm QN] getNet]
  }
  set last [lindex $order end]
  set input [$last findITerm SI]
  lappend loose [$input getNet]
  $input disconnect
  $input connect [[[lindex $order end-1] findITerm QN] getNet]
}
set removed 0
while {[llength $loose]} {
  set loose [lassign $loose net]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set cell [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
  set input [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
  lappend loose $input
}
puts "Scan order: shift steps between leaves $steps_before before, $steps_after after; $removed buffers and inverters removed"
