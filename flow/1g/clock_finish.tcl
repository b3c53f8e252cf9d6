source [file join $::env(ROUTE_FLOW_DIR) clock_finish.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
