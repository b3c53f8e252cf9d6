set liberty_files $::env(LIBERTY)
set models $::env(MODELS)

# CELL FUNCTIONS
# Clock gates have a state table instead of a function, so read_liberty skips them and they are
# written below.
foreach path $liberty_files {
  yosys read_liberty -ignore_miss_func $path
}
yosys write_verilog -noattr $models

# CLOCK GATES
proc liberty_text {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

set output [open $models a]
set gates 0
foreach path $liberty_files {
  set text [liberty_text $path]
  set starts [lmap match [regexp -all -indices -inline {cell \(\w+\) \{} $text] {lindex $match 0}]
  lappend starts [string length $text]
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set body [string range $text [lindex $starts $i] [expr {[lindex $starts $i+1] - 1}]]
    if {![regexp {clock_gating_integrated_cell : latch_posedge_precontrol} $body]} continue
    regexp {cell \((\w+)\)} $body -> cell
    set pins {}
    foreach {- pin role} [regexp -all -inline {pin \((\w+)\) \{[^{}]*?clock_gate_(\w+)_pin : true} $body] {
      dict set pins $role $pin
    }
    foreach role {clock enable test out} {
      if {![dict exists $pins $role]} {
        error "$cell in $path has no clock_gate_${role}_pin"
      }
    }
    dict with pins {
      puts $output "module $cell ($out, $enable, $test, $clock);"
      puts $output "  input $clock, $enable, $test;"
      puts $output "  output $out;"
      puts $output "  reg latched;"
      puts $output "  always @*"
      puts $output "    if (!$clock)"
      puts $output "      latched = $enable | $test;"
      puts $output "  assign $out = $clock & latched;"
      puts $output "endmodule"
    }
    incr gates
  }
}
close $output

if {$gates == 0} {
  error "No clock gate cell in $liberty_files"
}
puts "Clock gate models: $gates"
