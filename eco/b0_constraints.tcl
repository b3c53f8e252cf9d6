lassign $argv source target

# B0 SIGN-OFF RULES
# Each rule replaces exactly one line of the A0 constraints; a line that is missing or doubled stops the
# script, so that a change to the A0 file cannot slip past the B0 copy.
set rules {
  {set_clock_uncertainty -hold 5 [all_clocks]} {set_clock_uncertainty -hold 10 [all_clocks]}
  {set_max_transition 120 [current_design]} {set_max_transition 90 [current_design]}
}

set file [open $source]
set lines [split [read -nonewline $file] \n]
close $file

foreach {old new} $rules {
  set found [lsearch -all -exact $lines $old]
  if {[llength $found] != 1} {
    error "$source: expected one line '$old', found [llength $found]"
  }
  lset lines [lindex $found 0] $new
}

set file [open $target w]
puts $file "# Generated from $source by [info script]; B0 hold uncertainty and transition limit."
puts $file [join $lines \n]
close $file
