foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[file extension $::env(DESIGN)] eq ".v"} {
  read_verilog $::env(DESIGN)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(DESIGN)
}
set faults 0

# MATCHES
# Every warning or error of the timer while the constraints are read stops the flow: a name that
# matches nothing, an exception left empty, an option it cannot take.
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(CONSTRAINTS)} message]
set text [utl::redirectStringEnd]
puts $text
if {$read_failed} {
  puts "Constraints: $message"
  incr faults
}
foreach line [split $text \n] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} { incr faults }
}

# COVERAGE
# check_setup names the gaps. An input or endpoint that it names still counts as bounded where a path
# under set_max_delay reaches it, as for the asynchronous resets, whose synchronizers take no input delay.
# Shift mode holds the clock gates open by their test enable, which the timer cannot follow, so only
# the functional mode is judged here.
proc bounded {name side} {
  set objects [get_pins -quiet $name]
  if {![llength $objects]} { set objects [get_ports -quiet $name] }
  if {![llength $objects]} { return 0 }
  llength [find_timing_paths $side $objects -path_delay max]
}

if {$::env(MODE) eq "func"} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      puts $line
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    switch -glob $kind {
      "unconstrained endpoints" { set bounded [bounded $name -to] }
      "input ports missing set_input_delay" { set bounded [bounded $name -from] }
      default { set bounded 0 }
    }
    if {!$bounded} {
      puts "  $name"
      incr faults
    }
  }
}

puts "Constraints: $faults faults in $::env(CONSTRAINTS) ($::env(MODE)) on $::env(DESIGN)"
exit [expr {$faults > 0}]
