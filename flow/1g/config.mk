include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

GRADE_DIR := $(FLOW_DIR)/1g

# DESIGN
export SDC_FILE = $(PROJECT_DIR)/constraints/1g/func.sdc

# FLOORPLAN
# A0's die, core, macros and pins as coordinates; taps and the power grid follow from them.
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(GRADE_DIR)/macros.tcl
export IO_CONSTRAINTS = $(GRADE_DIR)/pins.tcl

# PLACEMENT
# The grade repairs setup once placed, with ideal clocks, under the limits of the later repair.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(GRADE_DIR)/place_repair.tcl
