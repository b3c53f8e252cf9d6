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
# The grade repairs setup once placed, with ideal clocks, under the limits of the later repair. At
# A0's density of 0.60 the global route of layout g1-2 left 56 gcell edges over the adjusted
# capacity at the SRAM pin edges and in the south band; at 0.55 it left 32, with 5 ps more setup.
export PLACE_DENSITY = 0.55
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(GRADE_DIR)/place_repair.tcl
