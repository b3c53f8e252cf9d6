set block [ord::get_db_block]
set core_chains 15

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a register's clock pin, through clock gates, buffers and inverters.
proc clock_port_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A register fed, through buffers and inverters only, by a register of the other clock or by a reset pin.
proc first_stage {inst clocks} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [string match *rst_n [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      return [expr {[dict get $clocks $cell] ne [dict get $clocks $inst]}]
    }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# REGISTERS BY CLOCK
set clocks {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set clocks $inst [clock_port_of [[$inst findITerm CLK] getNet]]
  }
}

# ORDER BY PLACEMENT
# The registers of each clock are cut by height into bands of equal count, one band a chain. A chain
# runs west through the lower half of its band and back east through the upper half, so that both of
# its ends lie at the east edge, where the scan ports are.
proc by_height {insts} {
  lmap item [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 1] $inst }]] {
    lindex $item 1
  }
}
proc there_and_back {insts} {
  set insts [by_height $insts]
  set half [expr {[llength $insts] / 2}]
  set keyed [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]
  set west [lsort -integer -decreasing -index 0 [lrange $keyed 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 0 [lrange $keyed $half end]]
  lmap item [concat $west $east] { lindex $item 1 }
}
set core_registers {}
set ring_registers {}
dict for {inst clock} $clocks {
  switch $clock {
    core_clk { lappend core_registers $inst }
    ring_clk { lappend ring_registers $inst }
    default { error "Scan: [$inst getName] is clocked from '$clock', not from core_clk or ring_clk" }
  }
}
set chains {}
set ordered [by_height $core_registers]
set length [expr {([llength $ordered] + $core_chains - 1) / $core_chains}]
for {set k 0} {$k < $core_chains} {incr k} {
  lappend chains [there_and_back [lrange $ordered [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]]
}
lappend chains [there_and_back $ring_registers]

# CHAIN ENDS
# No chain ends on the first stage of a synchronizer: such a register trades places with the one
# before it.
set chains [lmap chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [first_stage [lindex $chain $last] $clocks]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    incr last -1
  }
  set chain
}]

# STITCHING
set ties {}
set k 0
foreach chain $chains {
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${k}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The scan output is tied low until now, directly or through a port buffer.
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  set driver_cell [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  if {$driver_cell ne "" && [string match BUF* [[$driver_cell getMaster] getName]]} {
    set input [$driver_cell findITerm A]
    lappend ties [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver_cell ne ""} { lappend ties $port_net }
    $port disconnect
    $port connect $previous
  }
  puts "Scan: chain $k has [llength $chain] registers"
  incr k
}

# Tie cells left without loads
foreach net [lsort -unique $ties] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}
