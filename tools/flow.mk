GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)

# The stock flow runs the floorplan and placement on the synthesized netlist, with laypnr as its
# OpenROAD. Its own steps are called by their do- names, so that it reruns exactly
# what the keys below decide.
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cowbell/base
ORFS := make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/cowbell.v

# LEVEL SETTINGS
# The 1.0 GHz grade prices SLVT cells lower, so that synthesis spends them on its critical paths, and
# repairs setup once placed. These settings enter the grade's keys through this file.
ifeq ($(LEVEL),cowbell_1g)
SYNTH_ENV := SYNTH_LEAK_PRICE=0.02
PLACE_STEPS := do-place do-3_6_place_repair_timing
PLACE_RESULT := 3_6_place_repair_timing.odb
LEVEL_TOOL_FILES := tools/flow.mk
else
SYNTH_ENV :=
PLACE_STEPS := do-place
PLACE_RESULT := 3_place.odb
LEVEL_TOOL_FILES :=
endif

# SYNTHESIS
SYNTH_INPUTS := tools/synth.tcl $(SDC_DIR)/func.sdc $(RTL) $(LEVEL_TOOL_FILES)

$(BUILD)/synth/inputs.key: FORCE
	$(call content_key,$@,$(SYNTH_INPUTS))

$(BUILD)/synth/cowbell.v: $(BUILD)/synth/inputs.key
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $@ $(BUILD)/synth $(SDC_DIR)/func.sdc $(THREADS) $(RTL) \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|Coarse' $(BUILD)/synth/synth.log

.PHONY: synth
synth: $(BUILD)/synth/cowbell.v

# Constraints are read on a design by the timer of the flow, and any name that matches nothing, any
# other warning while reading, or any unbounded endpoint stops the stage.
CONSTRAINTS_CHECK = DESIGN=$(CURDIR)/$(1) CONSTRAINTS=$(CURDIR)/$(SDC_DIR)/$(2).sdc MODE=$(2) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/constraints_check.tcl > $(dir $(1))constraints_$(2).log 2>&1 \
  || { grep -E 'WARNING|ERROR|Warning|^  |Constraints' $(dir $(1))constraints_$(2).log | tail -20; exit 1; }

# FLOORPLAN
FLOORPLAN_INPUTS := $(BUILD)/synth/cowbell.v $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc flow/config.mk \
  flow/parasitics.tcl flow/constraints_check.tcl \
  flow/outline.tcl flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/grid.tcl \
  flow/floorplan_check.tcl tools/flow.mk $(LEVEL_FLOW_FILES)

$(BUILD)/floorplan/inputs.key: FORCE | $(BUILD)/synth/cowbell.v
	$(call content_key,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/cowbell.odb: $(BUILD)/floorplan/inputs.key
	$(call CONSTRAINTS_CHECK,$(BUILD)/synth/cowbell.v,func)
	$(call CONSTRAINTS_CHECK,$(BUILD)/synth/cowbell.v,shift)
	$(ORFS) do-yosys do-1_synth do-floorplan > $(BUILD)/floorplan/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(BUILD)/floorplan/flow.log | tail -20; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	DB=$(CURDIR)/$@ DEF=$(CURDIR)/$(@:.odb=.def) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl \
	  > $(BUILD)/floorplan/export.log 2>&1

.PHONY: floorplan
floorplan: $(BUILD)/floorplan/cowbell.odb

# PLACEMENT
PLACE_INPUTS := $(BUILD)/floorplan/inputs.key flow/config.mk flow/scan_stitch.tcl flow/placement_check.tcl \
  tools/flow.mk $(LEVEL_FLOW_FILES)

$(BUILD)/place/inputs.key: FORCE | $(BUILD)/floorplan/cowbell.odb
	$(call content_key,$@,$(PLACE_INPUTS))

$(BUILD)/place/cowbell.odb: $(BUILD)/place/inputs.key
	$(ORFS) $(PLACE_STEPS) > $(BUILD)/place/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(BUILD)/place/flow.log | tail -20; exit 1; }
	cp $(ORFS_RESULTS)/$(PLACE_RESULT) $@
	$(call CONSTRAINTS_CHECK,$@,func)
	DB=$(CURDIR)/$@ DEF=$(CURDIR)/$(@:.odb=.def) NETLIST=$(CURDIR)/$(@:.odb=.v) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl > $(BUILD)/place/export.log 2>&1

.PHONY: place
place: $(BUILD)/place/cowbell.odb

# TIMING AFTER PLACEMENT
PLACE_REPORT_INPUTS := $(BUILD)/place/inputs.key flow/place_report.tcl $(SDC_DIR)/func.sdc

$(BUILD)/place/report.key: FORCE | $(BUILD)/place/cowbell.odb
	$(call content_key,$@,$(PLACE_REPORT_INPUTS))

$(BUILD)/place/timing.rpt: $(BUILD)/place/report.key
	DB=$(CURDIR)/$(BUILD)/place/cowbell.odb REPORT=$(CURDIR)/$@ \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl > $(BUILD)/place/report.log 2>&1 \
	  || { tail -20 $(BUILD)/place/report.log; exit 1; }
	@sed -n '/^SUMMARY/,/^$$/p' $@

.PHONY: place-report
place-report: $(BUILD)/place/timing.rpt
