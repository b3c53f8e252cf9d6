read_db $::env(DB)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}
