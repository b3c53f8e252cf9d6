source [file dirname [info script]]/load_design.tcl

# TYPICAL CORNER
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
load_design $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The tree is frozen for B0, so it keeps 5 ps below sign-off's 60 ps at the typical corner.
set slew_limit 55.0
set skew_limit $::env(CTS_MAX_SKEW)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The coarse gate above a clock net, or the clock port where none is.
proc subtree_of {net} {
  global subtree
  if {[info exists subtree($net)]} { return $subtree($net) }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    set name [expr {[llength $ports] ? [[lindex $ports 0] getName] : "(undriven)"}]
  } elseif {[string match u_clk_ctrl/u_gate* [[$driver getInst] getName]]} {
    set name [[$driver getInst] getName]
  } else {
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
    set name [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "(undriven)" : [subtree_of [$input getNet]]}]
  }
  set subtree($net) $name
}

# SINKS
# Register and SRAM clock pins, with their latency taken midway between early and late.
set sinks [all_registers -clock_pins]
set worst_slew 0.0
set worst_pin ""
set latencies {}
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $late > 1e9} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm clk] }
  set net [$clock_pin getNet]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set group [subtree_of $net]
  if {[[$inst getMaster] isBlock]} { set group "SRAMs of $group" }
  dict lappend latencies [list $clock $group] [expr {($early + $late) / 2}]
}

# SUBTREES
set ::failed 0
if {![dict size $latencies]} {
  check_result clock_sinks 0 "no clock reaches a register"
}
foreach clock [lsort -unique [lmap key [dict keys $latencies] { lindex $key 0 }]] {
  puts "Clock $clock"
  puts [format "  %-34s %6s %9s %9s %9s" subtree sinks "min ps" "mean ps" "max ps"]
  set means {}
  set lowest inf
  set highest -inf
  dict for {key values} $latencies {
    lassign $key owner name
    if {$owner ne $clock} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-34s %6d %9.1f %9.1f %9.1f" $name [llength $values] $low $mean $high]

    # The SRAMs are clocked a little early on purpose, so skew is judged on the registers.
    if {[string match SRAMs* $name]} continue
    lappend means $mean
    set lowest [expr {min($lowest, $low)}]
    set highest [expr {max($highest, $high)}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  puts [format "  registers: insertion delay %.1f to %.1f ps, skew %.1f ps, spread of subtree means %.1f ps" \
    $lowest $highest [expr {$highest - $lowest}] $spread]
  check_result "subtree_skew_$clock" [expr {$spread <= $skew_limit}] \
    [format "means of the gated subtrees %.1f ps apart (at most %.1f)" $spread $skew_limit]
}

check_result clock_pin_slew_tt [expr {$worst_slew > 0 && $worst_slew <= $slew_limit}] \
  [format "%.1f ps at %s (at most %.1f)" $worst_slew $worst_pin $slew_limit]
exit $::failed
