set ratio_limit_pct 15.0
set unannotated_limit_pct 3.0

proc check_result {name passed text} {
  puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} { set ::failed 1 }
}

proc stop {text} {
  puts "FAIL   $text"
  exit 1
}

# INPUTS
foreach name {LIBERTY NETLIST SPEF CONSTRAINTS SCOPE LOAD_ACTIVITY IDLE_ACTIVITY REPORTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "input $name is not set"
  }
}
foreach path [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(CONSTRAINTS) \
                $::env(LOAD_ACTIVITY) $::env(IDLE_ACTIVITY)] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "input $path is missing or empty"
  }
}
file mkdir $::env(REPORTS)

# DESIGN
foreach path $::env(LIBERTY) {
  read_liberty $path
}
read_verilog $::env(NETLIST)
link_design cowbell
read_sdc $::env(CONSTRAINTS)
read_spef $::env(SPEF)

# REPORT PARSING
# Every line of a report must be recognised, so that a changed format stops the check instead of
# leaving a figure out.
proc read_lines {path} {
  set channel [open $path r]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

proc annotation_counts {path} {
  set counts {}
  foreach line [read_lines $path] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(vcd|saif|input|unannotated)\s+(\d+)$} [string trim $line] -> kind count]} {
      stop "unparsed line in $path: $line"
    }
    dict set counts $kind $count
  }
  if {![dict exists $counts saif] || ![dict exists $counts unannotated]} {
    stop "no saif or unannotated count in $path"
  }
  return $counts
}

proc power_groups {path} {
  set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  set row "^(Sequential|Combinational|Clock|Macro|Pad|Total)"
  append row [string repeat "\\s+($number)" 4] "(?:\\s+$number%)?\$"
  set groups {}
  foreach line [read_lines $path] {
    set text [string trim $line]
    if {$text eq "" || [regexp {^-+$} $text]} continue
    if {[regexp {^Group\s+Internal\s+Switching\s+Leakage\s+Total$} $text]} continue
    if {[regexp {^Power\s+Power\s+Power\s+Power\s+\(Watts\)$} $text]} continue
    if {[regexp "^(?:$number%\\s*)+\$" $text]} continue
    if {[regexp $row $text -> group internal switching leakage total]} {
      dict set groups $group \
        [dict create internal $internal switching $switching leakage $leakage total $total]
      continue
    }
    stop "unparsed line in $path: $line"
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      stop "no $group row in $path"
    }
  }
  set sum 0.0
  foreach group {Sequential Combinational Clock Macro Pad} {
    set sum [expr {$sum + [dict get $groups $group total]}]
  }
  set total [dict get $groups Total total]
  if {abs($sum - $total) > 1e-3 * abs($total)} {
    stop "groups of $path add up to $sum W, not the total $total W"
  }
  return $groups
}

# WINDOWS
# Activities of the previous window are cleared first, so that a pin missing from the second file
# cannot keep the first file's figure.
proc window_power {name activity} {
  foreach pin [get_pins -hierarchical *] {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }
  read_saif -scope $::env(SCOPE) $activity

  set annotation_report [file join $::env(REPORTS) $name.annotation.rpt]
  report_activity_annotation > $annotation_report
  set counts [annotation_counts $annotation_report]
  set annotated 0
  dict for {kind count} $counts {
    if {$kind ne "unannotated"} { incr annotated $count }
  }

  set power_report [file join $::env(REPORTS) $name.power.rpt]
  report_power -digits 6 > $power_report
  set groups [power_groups $power_report]

  set cells 0.0
  set leakage 0.0
  foreach group {Clock Sequential Combinational} {
    set cells [expr {$cells + [dict get $groups $group total]}]
    set leakage [expr {$leakage + [dict get $groups $group leakage]}]
  }
  dict set groups Cells [dict create total $cells leakage $leakage]
  dict set groups Pins [dict create annotated $annotated unannotated [dict get $counts unannotated]]
  return $groups
}

set ::failed 0
set load [window_power full_load $::env(LOAD_ACTIVITY)]
set idle [window_power idle $::env(IDLE_ACTIVITY)]

# RESULTS
proc mw {groups group {column total}} {
  format "%9.3f" [expr {1000.0 * [dict get $groups $group $column]}]
}

puts ""
puts [format "%-10s %9s %11s %14s %9s %16s %9s" Window Clock Sequential Combinational Leakage \
        "Standard cells" Macros]
foreach name {"full load" idle} groups [list $load $idle] {
  puts [format "%-10s %9s %11s %14s %9s %16s %9s" $name [mw $groups Clock] [mw $groups Sequential] \
          [mw $groups Combinational] [mw $groups Cells leakage] [mw $groups Cells] [mw $groups Macro]]
}
puts "(mW at the typical corner; leakage is part of the three groups before it, macros are left out)"
puts ""

foreach name {full_load idle} groups [list $load $idle] {
  set annotated [dict get $groups Pins annotated]
  set unannotated [dict get $groups Pins unannotated]
  set share [expr {100.0 * $unannotated / ($annotated + $unannotated)}]
  check_result ${name}_annotation [expr {$share <= $unannotated_limit_pct}] \
    [format "%d of %d pins without activity, %.2f%% (at most %.1f%%)" $unannotated \
       [expr {$annotated + $unannotated}] $share $unannotated_limit_pct]
}

set load_cells [dict get $load Cells total]
set idle_cells [dict get $idle Cells total]
if {$load_cells <= 0.0} {
  stop "full-load standard-cell power is not positive"
}
set ratio [expr {100.0 * $idle_cells / $load_cells}]
check_result idle_ratio [expr {$ratio <= $ratio_limit_pct}] \
  [format "idle %.3f mW is %.1f%% of full load %.3f mW (at most %.0f%%)" [expr {1000.0 * $idle_cells}] \
     $ratio [expr {1000.0 * $load_cells}] $ratio_limit_pct]

exit $::failed
