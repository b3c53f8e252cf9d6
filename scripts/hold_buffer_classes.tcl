proc fail {message} {
  puts "Error: hold_buffer_classes: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc readable {name} {
  set paths [setting $name]
  foreach path $paths {
    if {![file readable $path]} { fail "$name names $path, which cannot be read" }
  }
  return $paths
}

proc progress {text} {
  puts [format "Hold buffer classes: %s (%d s)" $text [expr {[clock seconds] - $::started}]]
}

proc percentile {values fraction} {
  if {![llength $values]} { return "-" }
  set sorted [lsort -real $values]
  format %.1f [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc share {part whole} {
  if {$whole == 0} { return "-" }
  format %.0f [expr {100.0 * $part / $whole}]
}

proc count_of {values wanted} {
  llength [lmap value $values { expr {$value eq $wanted ? 1 : [continue]} }]
}

proc print_table {channel title header rows} {
  if {![llength $rows]} { fail "the table '$title' came out empty" }
  puts $channel $title
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  foreach row [concat [list $header] $rows] {
    set line {}
    set i 0
    foreach cell $row {
      if {$i == 0} {
        lappend line [format %-*s [lindex $widths $i] $cell]
      } else {
        lappend line [format %*s [lindex $widths $i] $cell]
      }
      incr i
    }
    puts $channel [string trimright [join $line "  "]]
  }
  puts $channel ""
}

set started [clock seconds]
set class_order {scan data gate sram port logic mixed unbuffered}
set class_names {scan "scan input" data "data input" gate "clock gate enable" sram "SRAM pin" port "port"
  logic "logic only" mixed "mixed" unbuffered "scan input, no buffer"}
set columns {class point start start_kind end end_kind slack launch capture skew crpr uncertainty check data string
  buffers same_leaf same_gate same_region distance}

# BINDING VIEW OF EACH ENDPOINT
# With TABLES set, the per-session tables of one design are merged and nothing is loaded. Slacks within
# 0.05 ps of each other count as a tie, since the functional and shift modes share every clock path.
if {[info exists ::env(TABLES)] && $::env(TABLES) ne ""} {
  set views {}
  set rows {}
  foreach path [readable TABLES] {
    set channel [open $path r]
    set view ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^# view (\S+)} $line -> view]} {
        if {$view in $views} { fail "$path repeats the view $view" }
        lappend views $view
        continue
      }
      if {[string match #* $line] || $line eq ""} continue
      if {$view eq ""} { fail "$path has no view line" }
      set fields [split $line \t]
      if {[llength $fields] != [llength $columns]} { fail "$path has a line of [llength $fields] fields" }
      foreach name $columns value $fields { set $name $value }
      if {$slack eq "-"} continue
      set net_skew [expr {$skew eq "-" ? "-" : $skew + $crpr}]
      dict set rows [list $class $point] $view \
        [list $slack $net_skew [expr {$slack - $string}] $buffers $same_gate $same_region $start_kind]
    }
    close $channel
  }
  if {[llength $views] < 2} { fail "TABLES holds fewer than two views" }
  set views [lsort $views]

  set binding {}
  set slack_by_view {}
  set bands {}
  dict for {key found} $rows {
    set class [lindex $key 0]
    if {[dict size $found] != [llength $views]} continue
    set least [tcl::mathfunc::min {*}[lmap view $views { lindex [dict get $found $view] 0 }]]
    set tied [lmap view $views { expr {[lindex [dict get $found $view] 0] - $least < 0.05 ? $view : [continue]} }]
    dict lappend binding $class [join $tied " = "]
    foreach view $views { dict lappend slack_by_view $class,$view [lindex [dict get $found $view] 0] }
    lassign [dict get $found [lindex $tied 0]] slack net_skew - buffers same_gate same_region start_kind
    set without [tcl::mathfunc::min {*}[lmap view $views { lindex [dict get $found $view] 2 }]]
    set band [expr {$without < 0 ? 0 : $without < 5 ? 1 : $without < 10 ? 2 : 3}]
    dict lappend bands $class [list $band $without $net_skew $buffers $same_gate $same_region $start_kind]
  }
  if {![dict size $binding]} { fail "no endpoint is timed in every view of TABLES" }

  set report [open [setting REPORT hold_buffer_binding.txt] w]
  puts $report "Hold buffer classes: binding view of each sampled endpoint"
  puts $report "Tables: [join [readable TABLES] {, }]"
  puts $report ""
  set table {}
  foreach class $class_order {
    if {![dict exists $binding $class]} continue
    set counts {}
    foreach label [dict get $binding $class] { dict incr counts $label }
    set text [join [lmap {label count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { format "%s %d" $label $count }] ", "]
    lappend table [list [dict get $class_names $class] [llength [dict get $binding $class]] $text]
  }
  print_table $report "Least hold slack of each endpoint, and the views that give it" \
    {Class Endpoints "Binding view (count)"} $table

  set table {}
  foreach class $class_order {
    if {![dict exists $binding $class]} continue
    lappend table [concat [list [dict get $class_names $class]] [lmap view $views { percentile [dict get $slack_by_view $class,$view] 0.5 }]]
  }
  print_table $report "Median hold slack by view (ps)" [concat Class $views] $table

  set table {}
  foreach class $class_order {
    if {![dict exists $bands $class]} continue
    set values [lmap item [dict get $bands $class] { expr {[lindex $item 2] eq "-" ? [continue] : [lindex $item 2]} }]
    if {![llength $values]} continue
    lappend table [list [dict get $class_names $class] [llength $values] [percentile $values 0.1] [percentile $values 0.5] \
      [percentile $values 0.9] [share [llength [lmap value $values { expr {$value > 0 ? 1 : [continue]} }]] [llength $values]]]
  }
  print_table $report "Skew in the binding view (ps), capture minus launch after pessimism removal" \
    {Class Paths "10%" Median "90%" "Capture later %"} $table

  set band_names {"under 0" "0 to 5" "5 to 10" "10 and over"}
  set table {}
  foreach class $class_order {
    if {![dict exists $bands $class] || $class eq "unbuffered"} continue
    foreach band {0 1 2 3} {
      set items [lmap item [dict get $bands $class] { expr {[lindex $item 0] == $band ? $item : [continue]} }]
      if {![llength $items]} continue
      set skews [lmap item $items { expr {[lindex $item 2] eq "-" ? [continue] : [lindex $item 2]} }]
      set gates [lmap item $items { expr {[lindex $item 4] eq "-" ? [continue] : [lindex $item 4]} }]
      set regions [lmap item $items { expr {[lindex $item 5] eq "-" ? [continue] : [lindex $item 5]} }]
      set buffers [tcl::mathop::+ {*}[lmap item $items { lindex $item 3 }]]
      lappend table [list [dict get $class_names $class] [lindex $band_names $band] [llength $items] $buffers \
        [format %.2f [expr {double($buffers) / [llength $items]}]] [percentile $skews 0.5] \
        [share [count_of $gates 1] [llength $gates]] [share [count_of $regions 1] [llength $regions]]]
    }
  }
  set title "Least slack over the views with the buffer strings taken out (ps)
A0 needs at least 0 ps. B0, with 5 ps more uncertainty, needs 5 ps, and the routed repair aims at 10 ps."
  print_table $report $title {Class "Slack without" Endpoints "Buffers on paths" "Per path" "Net skew" "Same gate %"
    "Same region %"} $table

  proc group_row {class label items} {
    set skews [lmap item $items { expr {[lindex $item 2] eq "-" ? [continue] : [lindex $item 2]} }]
    set short [llength [lmap item $items { expr {[lindex $item 1] < 0 ? 1 : [continue]} }]]
    list [dict get $::class_names $class] $label [llength $items] [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 3 }]] \
      [percentile $skews 0.5] $short
  }

  set table {}
  foreach class $class_order {
    if {![dict exists $bands $class] || $class eq "unbuffered"} continue
    foreach kind {register port sram other} {
      set items [lmap item [dict get $bands $class] { expr {[lindex $item 6] eq $kind ? $item : [continue]} }]
      if {[llength $items]} { lappend table [group_row $class "from $kind" $items] }
    }
  }
  print_table $report "Paths by where they start (ps)" \
    {Class Start Endpoints "Buffers on paths" "Net skew" "Needed by A0"} $table

  set table {}
  foreach class $class_order {
    if {![dict exists $bands $class]} continue
    foreach {value label} {1 "one region" 0 "two regions"} {
      set items [lmap item [dict get $bands $class] { expr {[lindex $item 5] eq $value ? $item : [continue]} }]
      if {[llength $items]} { lappend table [group_row $class $label $items] }
    }
  }
  print_table $report "Register pairs by clock region (ps)" \
    {Class Registers Pairs "Buffers on paths" "Net skew" "Needed by A0"} $table
  close $report
  progress "binding views of [dict size $rows] endpoints written"
  exit 0
}

# INPUTS
set corner [setting CORNER]
set sdc [readable SDC]
set mode [setting MODE [file rootname [file tail $sdc]]]
set view $mode/$corner
set sample [setting SAMPLE 200]
if {$sample ne "all" && (![string is integer -strict $sample] || $sample < 1)} { fail "SAMPLE must be a count or all" }
set report_path [setting REPORT hold_buffer_classes_${mode}_$corner.txt]
set table_path [setting TABLE [file rootname $report_path].tsv]

# DESIGN
foreach lib [readable LIBS] {
  read_liberty $lib
}
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set design [readable DB]
  read_db $design
} elseif {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set design [readable DEF]
  foreach lef [readable LEFS] {
    read_lef $lef
  }
  read_def $design
} else {
  fail "set DB to a routed database, or DEF and LEFS"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# They go in ahead of the constraints, which measure the port budgets from the routed tree's mean
# clock arrival. The sign-off extraction divides names with '|' while the flat instance names hold '/',
# so OpenROAD's reader is given the file's divider; a reader without that command takes it from the file.
set spef [readable SPEF]
set channel [open $spef r]
set divider /
for {set i 0} {$i < 40 && [gets $channel line] >= 0} {incr i} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
if {[info commands ::sta::set_path_divider] ne ""} { sta::set_path_divider $divider }
read_spef $spef
if {[info commands ::sta::set_path_divider] ne ""} { sta::set_path_divider / }

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
source $sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps
progress "$view loaded"

# ANNOTATED NETS
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "cannot read the parasitic annotation report" }
set nets [llength [$block getNets]]
if {$unannotated > 0.01 * $nets} { fail "$unannotated of $nets drivers have no parasitics from $spef" }

# CLOCKED REGISTERS
# Every register clock pin must see both edges of its clock. With the test enable held high in shift,
# OpenROAD lets no rising edge through the kit's clock gates, whose falling arc carries the condition
# (ENA) + (!ENA * SE), and gives no warning. LIBS must then name copies of the sequential libraries
# with that condition taken out, as sign-off's copies have it.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  with_output_to_variable arrivals [list report_arrival $pin]
  if {![regexp { r -?[0-9]} $arrivals] || ![regexp { f -?[0-9]} $arrivals]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins miss an edge of their clock in $mode, such as [lindex $unclocked 0]"
}
progress "every register clocked"

# HOLD BUFFERS
# Repair names every hold buffer hold*. Strings are followed through buffers of that name, and each
# buffer is classed by all the pins that its string reaches.
proc is_hold {name} { string match hold* [lindex [split $name /] end] }
proc plain {name} { string map {\\ {}} $name }

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

set cells 0
set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold [$inst getName]]} { dict set holds $inst $area }
}
if {![dict size $holds]} { fail "no hold buffers (hold*) in $design" }
set hold_area [tcl::mathop::+ {*}[dict values $holds]]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return sram }
  if {[dict exists $::registers [plain [$inst getName]]]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}]
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [[$other getMTerm] getSigType] eq "CLOCK"} { return gate }
  }
  return logic
}

# Terminal pins of a string as {kind pin}, named as the database names them.
proc string_loads {inst} {
  if {[dict exists $::loads_of $inst]} { return [dict get $::loads_of $inst] }
  set found {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $::holds $load]} {
        set found [concat $found [string_loads $load]]
      } else {
        lappend found [list [load_kind $iterm] "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
  }
  dict set ::loads_of $inst [lsort -unique $found]
  return [dict get $::loads_of $inst]
}

set loads_of {}
set buffers {}
set areas {}
set heads {}
set points {}
dict for {inst area} $holds {
  set found [string_loads $inst]
  set kinds [lsort -unique [lmap load $found { lindex $load 0 }]]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  if {![llength $kinds]} { set class logic }
  dict incr buffers $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]

  set head 1
  set driver_net [input_net $inst]
  if {$driver_net ne "NULL"} {
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $holds [$iterm getInst]]} { set head 0 }
    }
  }
  if {$head} { dict incr heads $class }

  # Sample points: endpoints for the classes that end on a check, string ends for the others.
  if {$class ni {logic mixed}} {
    foreach load $found { dict set points $class [lindex $load 1] to }
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set end [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $holds [$iterm getInst]]} { set end 1 }
  }
  if {!$end} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { dict set points $class "[$inst getName]/[[$iterm getMTerm] getName]" through }
  }
}

# Scan inputs that no hold buffer drives, timed beside the others for comparison.
foreach inst [$block getInsts] {
  if {![dict exists $registers [plain [$inst getName]]]} continue
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set buffered 0
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $holds [$iterm getInst]]} { set buffered 1 }
  }
  if {!$buffered} { dict set points unbuffered "[$inst getName]/SI" to }
}
progress "[dict size $holds] hold buffers classed"

# TIMING OF THE SAMPLE
# Each sample point gets its worst hold path. The report's own lines give the clock latencies, the
# pessimism removed, the check and the delay of every stage, so the buffer strings on the path can be
# taken out of the data delay. Without the buffers the wire from the driver to the first buffer stays,
# and the driver's lighter load is not counted.
proc parse_path {text} {
  set path [dict create start - end - slack - launch - capture - crpr 0 uncertainty 0 check - data - string 0 buffers 0]
  if {![regexp {Startpoint: (\S+)} $text -> start]} { return $path }
  regexp {Endpoint: (\S+)} $text -> end
  dict set path start $start
  dict set path end $end
  set side launch
  set first ""
  set run_start ""
  set names {}
  foreach line [split $text \n] {
    if {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set path slack $slack
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> increment time pin]} {
      if {$side ne "launch"} continue
      if {$first eq ""} { set first $time }
      set inst [join [lrange [split $pin /] 0 end-1] /]
      if {[is_hold $inst]} {
        if {$run_start eq ""} { set run_start $time }
        dict set names $inst 1
      } elseif {$run_start ne ""} {
        dict set path string [expr {[dict get $path string] + $time - $run_start}]
        set run_start ""
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*)$} $line -> increment time label]} {
      switch -glob -- $label {
        "clock network delay*" { dict set path $side $increment }
        "clock reconvergence pessimism" { dict set path crpr $increment }
        "clock uncertainty" { dict set path uncertainty $increment }
        "library hold time" - "output external delay" { dict set path check $increment }
      }
    }
  }
  if {$first ne "" && [info exists arrival]} { dict set path data [format %.3f [expr {$arrival - $first}]] }
  dict set path buffers [dict size $names]
  return $path
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ {\[} ] {\]}} $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return $inst
}

proc object_kind {name} {
  if {[$::block findBTerm $name] ne "NULL"} { return port }
  set inst [find_inst $name]
  if {$inst eq "NULL"} { return other }
  if {[[$inst getMaster] isBlock]} { return sram }
  expr {[dict exists $::registers $name] ? "register" : "other"}
}

# Gates on a register's clock path, nearest first; the last is the gate of its region.
proc clock_gates {net} {
  set gates {}
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs {}
    set clock_input NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend inputs $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock_input $iterm }
    }
    if {$clock_input ne "NULL"} {
      lappend gates [$inst getName]
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return $gates
}

# {leaf net, nearest gate, region gate, location} of a register.
proc clock_place {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { return {} }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return {} }
      set gates [clock_gates $net]
      return [list [$net getName] [lindex $gates 0] [lindex $gates end] [$inst getLocation]]
    }
  }
  return {}
}

set table [open $table_path w]
puts $table "# view $view"
puts $table "# [join $columns { }]"
set timed {}
set sampled {}
set examples {}
foreach class $class_order {
  if {![dict exists $points $class]} continue
  set names [lsort [dict keys [dict get $points $class]]]
  set step [expr {$sample eq "all" || [llength $names] <= $sample ? 1.0 : double([llength $names]) / $sample}]
  for {set x 0.0} {int($x) < [llength $names]} {set x [expr {$x + $step}]} {
    set point [lindex $names [expr {int($x)}]]
    set how [dict get $points $class $point]
    dict incr sampled $class
    set object [expr {$class eq "port" ? [get_ports $point] : [get_pins $point]}]
    if {![llength $object]} { fail "the timer does not know $point" }
    # The body runs inside a proc of the timer and swallows errors, so it gets its values in a list.
    set command [list report_checks -path_delay min -$how $object -format full -fields {input_pins} -digits 3]
    with_output_to_variable text $command
    if {![string match *Startpoint* $text] && ![string match "*No paths*" $text]} { fail "no report for $point: $text" }
    set path [parse_path $text]
    if {[dict get $path slack] eq "-"} {
      puts $table [join [concat [list $class [plain $point]] [lrepeat [expr {[llength $columns] - 2}] -]] \t]
      continue
    }
    foreach key {start end slack launch capture crpr uncertainty check data string} {
      set $key [dict get $path $key]
    }
    set skew [expr {$launch eq "-" || $capture eq "-" ? "-" : [format %.3f [expr {$capture - $launch}]]}]
    set leaf -
    set gate -
    set region -
    set distance -
    set from [clock_place $start]
    set to [clock_place $end]
    if {[llength $from] && [llength $to]} {
      set leaf [expr {[lindex $from 0] eq [lindex $to 0]}]
      set gate [expr {[lindex $from 1] eq [lindex $to 1]}]
      set region [expr {[lindex $from 2] eq [lindex $to 2]}]
      lassign [lindex $from 3] x0 y0
      lassign [lindex $to 3] x1 y1
      set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    }
    set start_kind [object_kind $start]
    set end_kind [object_kind $end]
    set without [expr {$slack - $string}]
    if {![dict exists $examples $class] || $without < [lindex [dict get $examples $class] 0]} {
      dict set examples $class [list $without $how $object]
    }
    dict lappend timed $class [dict create slack $slack skew $skew crpr $crpr check $check data $data string $string \
      without $without leaf $leaf gate $gate region $region distance $distance start_kind $start_kind end_kind $end_kind]
    puts $table [join [list $class [plain $point] $start $start_kind $end $end_kind $slack $launch $capture $skew $crpr \
      $uncertainty $check $data [format %.3f $string] [dict get $path buffers] $leaf $gate $region $distance] \t]
  }
  progress "[dict get $sampled $class] points of class $class timed"
}
close $table

# REPORT
proc field {paths key} {
  lmap path $paths { expr {[dict get $path $key] eq "-" ? [continue] : [dict get $path $key]} }
}

set report [open $report_path w]
puts $report "Hold buffer classes, $mode mode, $corner corner"
puts $report "Design $design, parasitics $spef, constraints $sdc"
puts $report [format "Hold buffers: %d of %d cells, %.1f of %.1f um2 of cell area (%.2f%%)" [dict size $holds] $cells \
  $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
puts $report "Drivers without parasitics: $unannotated of $nets nets"
with_output_to_variable worst [list report_worst_slack -min -digits 3]
puts $report "[string trim $worst] ps"
puts $report ""

set rows {}
foreach class $class_order {
  if {![dict exists $buffers $class]} continue
  set count [expr {[dict exists $points $class] ? [dict size [dict get $points $class]] : 0}]
  lappend rows [list [dict get $class_names $class] [dict get $buffers $class] \
    [format %.1f [expr {100.0 * [dict get $buffers $class] / [dict size $holds]}]] \
    [format %.1f [dict get $areas $class]] [format %.2f [expr {100 * [dict get $areas $class] / $cell_area}]] \
    [expr {[dict exists $heads $class] ? [dict get $heads $class] : 0}] $count]
}
lappend rows [list total [dict size $holds] 100.0 [format %.1f $hold_area] [format %.2f [expr {100 * $hold_area / $cell_area}]] \
  [tcl::mathop::+ {*}[dict values $heads]] [tcl::mathop::+ 0 {*}[lmap {class found} $points {
    expr {$class eq "unbuffered" ? [continue] : [dict size $found]} }]]]
print_table $report "Buffers by what their strings reach" \
  {Class Buffers "%" "Area um2" "% of cells" Strings "Sample points"} $rows

set rows {}
foreach class $class_order {
  if {![dict exists $sampled $class]} continue
  set paths [expr {[dict exists $timed $class] ? [dict get $timed $class] : {}}]
  if {![llength $paths]} { fail "no sampled point of class $class has a hold path in $view" }
  set net_skew [lmap path $paths { expr {[dict get $path skew] eq "-" ? [continue] : [dict get $path skew] + [dict get $path crpr]} }]
  set without [field $paths without]
  lappend rows [list [dict get $class_names $class] [dict get $sampled $class] [llength $paths] \
    [percentile [field $paths slack] 0] [percentile [field $paths slack] 0.5] [percentile [field $paths skew] 0.5] \
    [percentile [field $paths crpr] 0.5] [percentile $net_skew 0.5] [percentile [field $paths check] 0.5] \
    [percentile [field $paths data] 0.5] [percentile [field $paths string] 0.5] [percentile $without 0.5] \
    [share [llength [lmap value $without { expr {$value < 0 ? 1 : [continue]} }]] [llength $without]]]
}
print_table $report "Worst hold path of each sampled point (ps, medians unless named)" \
  {Class Sampled Timed "Slack min" Slack Skew CRPR "Net skew" Check "Data delay" "String delay"
  "Slack without" "Short without %"} $rows

set rows {}
foreach class $class_order {
  if {![dict exists $timed $class]} continue
  set paths [dict get $timed $class]
  set starts [field $paths start_kind]
  set ends [field $paths end_kind]
  lappend rows [list [dict get $class_names $class] [llength $paths] \
    [count_of $starts register] [count_of $starts port] [count_of $starts sram] \
    [count_of $ends register] [count_of $ends port] [count_of $ends sram]]
}
print_table $report "Start and end of the sampled paths" \
  {Class Paths "From register" "From port" "From SRAM" "To register" "To port" "To SRAM"} $rows

set rows {}
foreach class $class_order {
  if {![dict exists $timed $class]} continue
  set pairs [lmap path [dict get $timed $class] { expr {[dict get $path leaf] eq "-" ? [continue] : $path} }]
  if {![llength $pairs]} continue
  set count [llength $pairs]
  set later [llength [lmap path $pairs { expr {[dict get $path skew] + [dict get $path crpr] > 0 ? 1 : [continue]} }]]
  lappend rows [list [dict get $class_names $class] $count [share [count_of [field $pairs leaf] 1] $count] \
    [share [count_of [field $pairs gate] 1] $count] [share [count_of [field $pairs region] 1] $count] \
    [share $later $count] [percentile [field $pairs distance] 0.5]]
}
print_table $report "Clock paths of launch and capture registers" \
  {Class "Register pairs" "Same leaf %" "Same gate %" "Same region %" "Capture later %" "Apart um"} $rows

puts $report "Most buffer-dependent path of each class"
puts $report ""
foreach class $class_order {
  if {![dict exists $examples $class]} continue
  lassign [dict get $examples $class] without how object
  puts $report [format "%s, %.1f ps without its buffers" [dict get $class_names $class] $without]
  with_output_to_variable text [list report_checks -path_delay min -$how $object -format full_clock_expanded -digits 3]
  puts $report $text
}
close $report

progress "$view written to $report_path and $table_path"
exit 0
