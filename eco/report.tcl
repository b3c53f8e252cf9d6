source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DB)
set ::clock_tree_built 1
source $::env(ROUTE_FLOW_DIR)/modes.tcl
time_both_modes
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_FLOW_DIR)/timing.tcl
read_parasitics $::env(SPEF)
report_b0 $::env(TITLE)
