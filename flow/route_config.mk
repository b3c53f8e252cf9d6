include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

ROUTE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# CORNERS
# Every step after placement times the slow and the fast corner together. The SRAM views are typical
# only, so the same view stands in both lists and carries the constraints' own derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(ROUTE_FLOW_DIR)/route_parasitics.tcl
export FUNC_CONSTRAINTS = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_CONSTRAINTS = $(PROJECT_DIR)/constraints/shift.sdc
export ROUTE_FLOW_DIR

# CLOCK TREE
# The tree is built to 62 ps at the slow corner. Built to 70 ps, a register read 57.6 ps at the
# typical corner, over the 55 ps that the tree must keep for B0. The coarse gates are neither copied
# nor moved.
export PRE_CTS_TCL = $(ROUTE_FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(ROUTE_FLOW_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SLEW = 62
export CTS_MAX_SKEW = 30
export CTS_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW) -no_gate_clones

# TIMING REPAIR
# Repair aims at B0's limits while A0 is signed off against its own: a 25% slew margin takes the
# 120 ps limit to 90 ps, and the hold margin covers B0's extra 5 ps of uncertainty and 3 ps of
# extraction.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_FLOW_DIR)/route_layers.tcl

# DETAILED ROUTE
# Hold is repaired again on the routed design, on a full extraction, to 12 ps: B0's hold uncertainty
# takes 5 ps of it, and the rest keeps B0's endpoints out of the ECO.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export ROUTED_HOLD_MARGIN = 12
export ROUTED_SLEW_MARGIN = 25
export SKIP_REPORT_METRICS = 1
