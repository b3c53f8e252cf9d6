GRADE_ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_ROUTE_DIR)/../route_config.mk

# DESIGN
export SDC_FILE = $(PROJECT_DIR)/constraints/1g/func.sdc
export FUNC_CONSTRAINTS = $(PROJECT_DIR)/constraints/1g/func.sdc
export SHIFT_CONSTRAINTS = $(PROJECT_DIR)/constraints/1g/shift.sdc

# CLOCK TREE
# Once the tree stands, each scan chain is ordered by gated subtree and leaf. On layout g1-1 a BUFx24
# net of the landing region's tree, 181 um across to four tree buffers, read 68.9 ps on this
# estimate and 93.8 ps on sign-off's extraction, over the 90 ps limit, so nets over 65 ps are split.
export POST_CTS_TCL = $(GRADE_ROUTE_DIR)/clock_finish.tcl
export TREE_SPLIT_SLEW = 65

# TIMING REPAIR
# The grade's constraints hold its own 90 ps transition limit and 10 ps hold uncertainty, so the
# margins only cover the gap between the flow's extraction and sign-off's.
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# On layout g1-1 sign-off read the port paths into the splitter up to 16 ps later than the flow did
# (-15.1 against +0.6 ps), so setup is repaired to 20 ps.
export SETUP_SLACK_MARGIN = 20

# DETAILED ROUTE
export ROUTED_HOLD_MARGIN = 6
export ROUTED_SLEW_MARGIN = 10
export ROUTED_SETUP_MARGIN = 20
