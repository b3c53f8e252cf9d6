ECO_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_FLOW_DIR)/../flow/route_config.mk

# B0 CONSTRAINTS
export FLOW_VARIANT = b0
export FUNC_CONSTRAINTS = $(PROJECT_DIR)/constraints/b0/func.sdc
export SHIFT_CONSTRAINTS = $(PROJECT_DIR)/constraints/b0/shift.sdc
export ECO_FLOW_DIR

# REPAIR
# The ECO repairs on its own extraction of the routed wires. Hold is repaired at the endpoints that come
# within 5 ps of B0's 10 ps uncertainty: with 3 ps, sign-off read SS hold at +0.9 ps where this
# extraction read +3.5 ps. Slew is repaired to 12% under the constraints' 90 ps limit: on layout d4-8
# this extraction read 85.3 ps at u_landing/rebuffer14035/A (SS), under the 5% margin that stood here,
# where sign-off read 90.7 ps, 6.3% more.
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 12

# PLACEMENT
# New and resized cells are legalized within the 2 um that B0 allows any cell to move.
export ECO_MOST_MOVE = 2
