set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLIP-FLOPS
# Each DFFHQN becomes the SDFH of the same size and threshold (DFFLQN becomes SDFL). The new cell takes
# the old name and nets; SE goes to scan_en and SI stays open until the chains are stitched by placement.
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]_ASAP7_75t_.*)$} $name -> edge rest]} continue
  set scan_master [$db findMaster SDF$edge$rest]
  if {$scan_master eq "NULL"} {
    error "No scan twin SDF$edge$rest for [$inst getName] ($name)"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan: $replaced flip-flops replaced by scan flip-flops"

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low, and scan_en opens them during shift.
# The coarse gates of the clock control keep test_mode on their test enable.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    [$iterm getInst] getMaster
  }]
  if {[llength $drivers] != 1 || ![string match TIELO* [[lindex $drivers 0] getName]]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$net ni $ties} { lappend ties $net }
  incr opened
}
puts "Scan: $opened inferred clock gates opened by scan_en"

# Tie cells left without loads
foreach net $ties {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
}
