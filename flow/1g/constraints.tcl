lassign $argv source target

# GRADE RULES
# Each rule replaces exactly one line of A0's constraints, so that the grade's files keep A0's
# arrangement, exceptions and port budgets in time. A line that is missing or doubled stops the script.
set rules {
  {set core_period 1111} {set core_period 1000}
  {set_clock_uncertainty -hold 5 [all_clocks]} {set_clock_uncertainty -hold 10 [all_clocks]}
  {set_max_transition 120 [current_design]} {set_max_transition 90 [current_design]}
}

set file [open $source]
set lines [split [read -nonewline $file] \n]
close $file

# The shift mode has no core period of its own.
foreach {old new} $rules {
  set found [lsearch -all -exact $lines $old]
  if {[llength $found] == 0 && [string match "set core_period*" $old] && [file tail $source] eq "shift.sdc"} continue
  if {[llength $found] != 1} {
    error "$source: expected one line '$old', found [llength $found]"
  }
  lset lines [lindex $found 0] $new
}

set file [open $target w]
puts $file "# Generated from $source by [info script]; the 1.0 GHz grade's core period, hold uncertainty and transition limit."
puts $file [join $lines \n]
close $file
