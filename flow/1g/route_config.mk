GRADE_ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_ROUTE_DIR)/../route_config.mk

# DESIGN
export SDC_FILE = $(PROJECT_DIR)/constraints/1g/func.sdc
export FUNC_CONSTRAINTS = $(PROJECT_DIR)/constraints/1g/func.sdc
export SHIFT_CONSTRAINTS = $(PROJECT_DIR)/constraints/1g/shift.sdc

# TIMING REPAIR
# The grade's constraints hold its own 90 ps transition limit and 10 ps hold uncertainty, so the
# margins only cover the gap between the flow's extraction and sign-off's.
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# DETAILED ROUTE
export ROUTED_HOLD_MARGIN = 6
export ROUTED_SLEW_MARGIN = 10
