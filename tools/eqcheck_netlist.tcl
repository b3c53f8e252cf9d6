lassign $argv source target dropped_outputs flipped_output

set file [open $source]
set text [read $file]
close $file

# DROPPED OUTPUTS
# The reference has no such outputs, so each becomes a wire that nothing reads.
if {![regexp -indices {module \S+ \(([^;]*)\);} $text header ports]} {
  error "no module header in $source"
}
set kept {}
foreach port [split [string range $text {*}$ports] ,] {
  set port [string trim $port]
  if {$port ni $dropped_outputs} {
    lappend kept $port
  }
}
set text [string replace $text {*}$ports "[join $kept ",\n    "]"]

foreach port $dropped_outputs {
  if {![regsub "\n output (\\\[\[0-9\]+:\[0-9\]+\\\] )?$port;" $text "\n wire \\1$port;" text]} {
    error "no output $port in $source"
  }
}

# FLIPPED OUTPUT
# For the negative test the buffer that drives this output becomes an inverter.
if {$flipped_output ne ""} {
  set driver "\n BUF\[^_ \]+(_\[A-Za-z0-9_\]+) (\[^ \]+) (\\(\[^;\]*\\.Y\\($flipped_output\\)\\);)"
  if {![regsub $driver $text "\n INVx2\\1 \\2 \\3" text]} {
    error "no buffer drives $flipped_output in $source"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
