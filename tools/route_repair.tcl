source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)

# REPAIR ON EXTRACTED WIRES
# Hold and slew are repaired again on the routed design, in a session of their own and on an exact
# extraction. Inside the detailed route's session the repair read fast hold 11 ps better than a
# fresh session or sign-off (14.2 against 2.8 and 3.5 ps); here it reads what they read. The case
# analysis on scan_en and test_mode is lifted, as in repair, so that their routed nets are held to
# the slew limit too: routed, 238 of their pins read over 120 ps.
source $::env(ROUTE_FLOW_DIR)/modes.tcl
time_both_modes
unset_case_analysis [get_ports {scan_en test_mode}]
set setup_args {}
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
  set setup_args [list -setup_margin $::env(ROUTED_SETUP_MARGIN)]
}
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$setup_args \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
write_db $::env(DB)
