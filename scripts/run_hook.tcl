source [file dirname [info script]]/load_design.tcl
load_design $::env(DESIGN)
source $::env(HOOK)
