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
# extraction read +3.5 ps. Slew is repaired to 5% under the 90 ps limit.
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 5
export ECO_SLEW_LIMIT = 90

# CLOCK DRIVERS
# The router's extraction read the two worst pins of the tree 7% and 17% under sign-off's, at 86.6 and
# 77.6 ps against 92.8 and 91.1 ps. A tree net whose pins read within 15% of the limit here gets a
# faster driver: with SLVT drivers sign-off read 85.6 and 84.5 ps, and the next nets, at 74.3 and
# 72.9 ps here, read 74.1 and 76.9 ps there with their A0 drivers.
export ECO_CLOCK_SLEW_MARGIN = 15

# PLACEMENT
# New and resized cells are legalized within the 2 um that B0 allows any cell to move.
export ECO_MOST_MOVE = 2
