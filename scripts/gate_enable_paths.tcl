proc fail {message} {
  puts stderr "gate_enable_paths: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "the environment variable $name is not set"
  }
  return $default
}

proc existing {path what} {
  if {![file readable $path]} {
    fail "$what $path cannot be read"
  }
  return $path
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# INPUTS
set database [existing [setting DB] database]
set constraints [existing [setting SDC] constraints]
set parasitics [setting PARASITICS spef]
set corner [setting CORNER SS]
set mode [setting MODE func]
set paths_per_endpoint [setting PATHS_PER_ENDPOINT 1]
if {$parasitics ni {spef placement}} {
  fail "PARASITICS is $parasitics; use spef (extraction, propagated clocks) or placement (estimate, ideal clocks)"
}
if {![string is integer -strict $paths_per_endpoint] || $paths_per_endpoint < 1} {
  fail "PATHS_PER_ENDPOINT must be a positive number"
}
if {$parasitics eq "spef"} {
  set spef [existing [setting SPEF] SPEF]
} else {
  set layer_parasitics [existing [setting LAYER_PARASITICS_FILE] "layer parasitics file"]
}
set lefs {}
if {[file extension $database] eq ".def"} {
  set lefs [lmap lef [setting LEFS] { existing $lef LEF }]
}

# LIBRARIES
set libraries {}
foreach pattern [setting LIBS] {
  set found [lsort [glob -nocomplain -- $pattern]]
  if {![llength $found]} {
    fail "no Liberty file matches $pattern"
  }
  lappend libraries {*}$found
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
if {[file extension $database] eq ".def"} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $database
} elseif {[catch {read_db $database} message]} {
  fail "$database cannot be read here ($message); give its DEF with LEFS instead"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The extraction keeps the slashes in flat names and declares another divider in its header, which the
# timer must use while it reads the file.
if {$parasitics eq "spef"} {
  set header [open $spef]
  set divider /
  for {set line 0} {$line < 40 && [gets $header text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set ::clock_tree_built 1
} else {
  source $layer_parasitics
  estimate_parasitics -placement
  set ::clock_tree_built 0
}

# CONSTRAINTS
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
uplevel #0 [list source $constraints]
if {$parasitics eq "spef"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

# ENDPOINTS
# The enable registers of the coarse gates feed each gate's ENA through one wire, so both ends are
# looked at: the registers' D pins take the regions' busy and wake terms, the gates' ENA pins the
# registered enables.
set register_ends [get_pins -quiet u_clk_ctrl/enable*/D]
set gate_ends [get_pins -quiet u_clk_ctrl/u_gate*/ENA]
if {![llength $register_ends]} {
  fail "no D pin of a u_clk_ctrl/enable* register is in the design"
}
if {![llength $gate_ends]} {
  fail "no ENA pin of a u_clk_ctrl/u_gate* clock gate is in the design"
}

proc unit_of {instance_name} {
  if {[string first / $instance_name] < 0} {
    return top
  }
  lindex [split $instance_name /] 0
}

proc location_of {pin} {
  global block dbu
  if {[$pin is_top_level_port]} {
    lassign [[$block findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  if {!$found} {
    fail "pin [get_full_name $pin] has no location"
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc origin_of {pin} {
  global dbu
  if {[$pin is_top_level_port]} {
    return [location_of $pin]
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Unannotated drivers of the reported nets would read as wires of zero delay.
set unannotated {}
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
      dict set unannotated [string map {\\ ""} $name] 1
    }
  }
}

# PATHS
# The core and ring clocks are asynchronous, so the timer's note that they share no period is dropped.
suppress_message STA 1010

# The clock terms are read from the timer's own report of the same paths, keyed by startpoint, since
# they depend only on the launch and capture clock pins. A clock pin's own arrival is of no use here:
# with ideal clocks it holds the delay of the unbuffered clock net, which the check does not use.
proc clock_terms_by_start {endpoint count from} {
  sta::redirect_string_begin
  report_checks {*}$from -to $endpoint -path_delay max -group_path_count $count \
    -endpoint_path_count $count -unique_paths_to_endpoint -format full -digits 3
  set text [sta::redirect_string_end]
  set terms {}
  set number {(-?[0-9]+\.[0-9]+)}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set latencies {}
      set uncertainty 0.0
      set crpr 0.0
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock network delay" $line -> delay]} {
      lappend latencies $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> delay]} {
      set uncertainty [expr {abs($delay)}]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> delay]} {
      set crpr $delay
    } elseif {[regexp {slack \((MET|VIOLATED)\)} $line]} {
      if {[llength $latencies] != 2} {
        fail "the timer's report of the path from $start holds no launch and capture clock"
      }
      dict set terms $start [list {*}$latencies $uncertainty $crpr]
    }
  }
  return $terms
}

# The timer keeps a path only until its next search, which a clock arrival query can start, so each
# path is first read into plain values.
proc path_facts {path_end} {
  set pins {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  dict create pins $pins arrivals $arrivals slack [get_property $path_end slack] \
    period [get_property [$path_end target_clk] period] setup [ps [$path_end margin]] \
    required [ps [$path_end data_required_time]]
}

proc split_path {facts clock_terms} {
  global unannotated
  dict with facts {}
  lassign $clock_terms launch_clock capture_clock uncertainty crpr
  set start [lindex $pins 0]
  set end [lindex $pins end]
  set launch_port [$start is_top_level_port]
  set launch_name [get_full_name [expr {$launch_port ? $start : [$start instance]}]]
  set clock_to_q [expr {[lindex $arrivals 0] - $launch_clock}]

  set stages {}
  set cell_delay 0.0
  set net_delay 0.0
  set wire 0.0
  set cell_count 0
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set from [lindex $pins [expr {$i - 1}]]
    set to [lindex $pins $i]
    set delay [expr {[lindex $arrivals $i] - [lindex $arrivals [expr {$i - 1}]]}]
    set same_cell [expr {![$from is_top_level_port] && ![$to is_top_level_port]
                         && [$from instance] eq [$to instance]}]
    if {$same_cell} {
      lappend stages [list cell [get_full_name $to] [get_property [$to instance] ref_name] \
        [unit_of [get_full_name [$to instance]]] $delay 0.0 [location_of $to]]
      set cell_delay [expr {$cell_delay + $delay}]
      incr cell_count
    } else {
      if {[dict exists $unannotated [get_full_name $from]]} {
        fail "the net driven by [get_full_name $from] has no parasitics"
      }
      set length [distance [location_of $from] [location_of $to]]
      set driver_unit [expr {[$from is_top_level_port] ? "port" : [unit_of [get_full_name [$from instance]]]}]
      lappend stages [list net [get_full_name $to] [get_full_name [$to net]] $driver_unit $delay $length \
        [location_of $to]]
      set net_delay [expr {$net_delay + $delay}]
      set wire [expr {$wire + $length}]
    }
  }

  set arrival [lindex $arrivals end]
  if {abs($launch_clock + $clock_to_q + $cell_delay + $net_delay - $arrival) > 0.05} {
    fail "the parts of the path to [get_full_name $end] do not add up to its arrival"
  }
  if {abs($period + $capture_clock - $uncertainty + $crpr - $setup - $required) > 0.05} {
    fail "the clock terms of the path to [get_full_name $end] do not add up to its required time"
  }

  dict create start [get_full_name $start] end [get_full_name $end] launch $launch_name \
    launch_port $launch_port launch_clock $launch_clock clock_to_q $clock_to_q cell_delay $cell_delay \
    cell_count $cell_count net_delay $net_delay wire $wire \
    direct [distance [location_of $start] [location_of $end]] \
    launch_at [origin_of $start] capture_at [origin_of $end] \
    capture_unit [unit_of [get_full_name [$end instance]]] \
    capture_clock $capture_clock crpr $crpr uncertainty $uncertainty setup $setup period $period \
    arrival $arrival required $required slack $slack stages $stages
}

# STARTPOINTS
# FROM names startpoint cells, so that the same paths can be followed from placement to routing.
set from {}
if {[info exists ::env(FROM)] && $::env(FROM) ne ""} {
  set start_cells {}
  foreach name $::env(FROM) {
    set cells [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $cells]} {
      fail "startpoint $name is not in the design"
    }
    lappend start_cells {*}$cells
  }
  set from [list -from $start_cells]
}

set results {}
# Every search deletes the paths of the one before, so the report comes first.
foreach endpoint [concat $register_ends $gate_ends] {
  set clock_terms [clock_terms_by_start $endpoint $paths_per_endpoint $from]
  set path_ends [find_timing_paths {*}$from -to $endpoint -path_delay max \
    -group_path_count $paths_per_endpoint -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
  if {![llength $path_ends]} {
    if {[llength $from]} continue
    fail "no constrained setup path ends at [get_full_name $endpoint]"
  }
  foreach facts [lmap path_end $path_ends { path_facts $path_end }] {
    set start [lindex [dict get $facts pins] 0]
    set key [get_full_name [expr {[$start is_top_level_port] ? $start : [$start instance]}]]
    if {![dict exists $clock_terms $key]} {
      fail "the timer's report of [get_full_name $endpoint] lacks the path from $key"
    }
    set result [split_path $facts [dict get $clock_terms $key]]
    lappend results [list [dict get $result slack] $result]
  }
}
if {![llength $results]} {
  fail "no setup path from the given startpoints reaches a gate enable"
}
set results [lmap entry [lsort -real -index 0 $results] { lindex $entry 1 }]

# REPORT
set report stdout
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report [open $::env(REPORT) w]
}

puts $report "GATE ENABLE PATHS"
puts $report "database      $database"
if {$parasitics eq "spef"} {
  puts $report "parasitics    $spef, propagated clocks"
} else {
  puts $report "parasitics    placement estimate, ideal clocks"
}
puts $report "constraints   $constraints (corner $corner, mode $mode)"
puts $report "endpoints     [llength $register_ends] enable register D pins, [llength $gate_ends] gate ENA pins"
if {[llength $from]} {
  puts $report "startpoints   $::env(FROM)"
}
puts $report "times in ps, lengths in um (Manhattan, driver pin to load pin); skew is launch less capture clock"
puts $report "a port startpoint has no launch clock, and its clk-q column holds the input delay with its reference"
puts $report ""

puts $report "SUMMARY"
puts $report [format "%-40s %8s %7s %6s %8s %3s %7s %7s %7s %7s %6s %6s %6s %6s %7s  %s" \
  endpoint slack launch clk-q cells n nets wire direct capture skew unc crpr setup period startpoint]
foreach result $results {
  dict with result {
    puts $report [format "%-40s %8.1f %7.1f %6.1f %8.1f %3d %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %7.1f  %s" \
      $end $slack $launch_clock $clock_to_q $cell_delay $cell_count $net_delay $wire $direct $capture_clock \
      [expr {$launch_clock - $capture_clock}] $uncertainty $crpr $setup $period $start]
  }
}
puts $report ""

puts $report "PATHS"
foreach result $results {
  dict with result {
    puts $report [format "%s to %s, slack %.1f" $start $end $slack]
    puts $report [format "  launch  %-50s at (%.2f, %.2f) in %s, clock %.1f" $launch {*}$launch_at \
      [expr {$launch_port ? "port" : [unit_of $launch]}] $launch_clock]
    puts $report [format "  capture %-50s at (%.2f, %.2f) in %s, clock %.1f" [file dirname $end] {*}$capture_at \
      $capture_unit $capture_clock]
    puts $report [format "  %-5s %-58s %-26s %-16s %7s %7s  %s" kind pin "cell or net" unit delay length "x, y"]
    foreach stage $stages {
      lassign $stage kind pin what unit delay length at
      puts $report [format "  %-5s %-58s %-26s %-16s %7.1f %7.1f  %.2f, %.2f" $kind $pin $what $unit $delay $length {*}$at]
    }

    set by_unit {}
    foreach stage $stages {
      lassign $stage kind pin what unit delay length
      if {![dict exists $by_unit $unit]} {
        dict set by_unit $unit {0.0 0 0.0 0.0}
      }
      lassign [dict get $by_unit $unit] cells count nets span
      if {$kind eq "cell"} {
        set cells [expr {$cells + $delay}]
        incr count
      } else {
        set nets [expr {$nets + $delay}]
        set span [expr {$span + $length}]
      }
      dict set by_unit $unit [list $cells $count $nets $span]
    }
    puts $report [format "  %-16s %9s %6s %9s %9s" unit "cell ps" cells "net ps" "wire um"]
    dict for {unit totals} $by_unit {
      puts $report [format "  %-16s %9.1f %6d %9.1f %9.1f" $unit {*}$totals]
    }
    puts $report ""
  }
}

if {$report ne "stdout"} {
  close $report
}
exit 0
