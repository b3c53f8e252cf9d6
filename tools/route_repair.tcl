# REPAIR ON EXTRACTED WIRES
# Hold and slew are repaired again on the routed and extracted design, to the margins of the route
# settings. The case analysis on scan_en and test_mode is lifted, as in repair, so that their routed
# nets are held to the slew limit too: routed, 238 of their pins read over 120 ps.
# The extraction is exact. With the default selective one the repair read fast hold 7 ps better than
# a full extraction read back by corner, which is what sign-off reads (14.2 against 6.8 ps).
source $::env(ROUTE_FLOW_DIR)/modes.tcl
time_both_modes
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
