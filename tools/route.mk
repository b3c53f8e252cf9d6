ROUTE := $(BUILD)/route
ROUTE_THREADS := 6

# The stages after placement run in a stock flow of their own, from a copy of the placed database,
# so that the placement flow and CI keep their files. Each stage saves its database and reruns when
# the content of its inputs changes. This file is left out of the keys: a change to a recipe here
# reruns nothing by itself.
ROUTE_WORK := $(ROUTE)/orfs
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/cowbell/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/cowbell/base
ROUTE_ORFS := make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) \
  WORK_HOME=$(CURDIR)/$(ROUTE_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ROUTE_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/cowbell.v
ROUTE_RUN = $(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1)

# A stage's report: timing at both corners, slew, area and hold buffers of the database named.
STAGE_REPORT = DB=$(CURDIR)/$(1) PARASITICS=$(2) REPORT=$(CURDIR)/$(dir $(1))timing.rpt \
  $(call ROUTE_RUN,flow/stage_report.tcl) > $(dir $(1))report.log 2>&1 \
  || { tail -20 $(dir $(1))report.log; exit 1; }; sed -n '/^SUMMARY/,/^$$/p' $(dir $(1))timing.rpt

STAGE_EXPORT = DB=$(CURDIR)/$(1) DEF=$(CURDIR)/$(1:.odb=.def) \
  $(call ROUTE_RUN,flow/export.tcl) > $(dir $(1))export.log 2>&1

# CLOCK TREE
CTS_INPUTS := $(BUILD)/place/cowbell.odb $(SDC_DIR)/func.sdc flow/config.mk flow/route_config.mk \
  flow/parasitics.tcl flow/route_parasitics.tcl flow/clock_prepare.tcl flow/clock_finish.tcl $(LEVEL_ROUTE_FILES)

$(ROUTE)/cts/inputs.key: FORCE | $(BUILD)/place/cowbell.odb
	$(call content_key,$@,$(CTS_INPUTS))

$(ROUTE)/cts/cowbell.odb: $(ROUTE)/cts/inputs.key
	mkdir -p $(ROUTE_RESULTS)
	cp $(BUILD)/place/cowbell.odb $(ROUTE_RESULTS)/3_place.odb
	cp $(SDC_DIR)/func.sdc $(ROUTE_RESULTS)/3_place.sdc
	$(ROUTE_ORFS) do-4_1_cts > $(ROUTE)/cts/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ROUTE)/cts/flow.log | tail -20; exit 1; }
	@grep -E '^Clock:' $(ROUTE)/cts/flow.log
	cp $(ROUTE_RESULTS)/4_cts.sdc $(ROUTE_RESULTS)/4_1_cts.sdc
	cp $(ROUTE_RESULTS)/4_1_cts.odb $@
	$(call STAGE_EXPORT,$@)
	$(call STAGE_REPORT,$@,placement)

.PHONY: cts
cts: $(ROUTE)/cts/cowbell.odb

# The tree is held to 55 ps at the clock pins at the typical corner and to the skew it was built to,
# after the tree and again after repair, which may change it.
TREE_CHECK = DESIGN=$(CURDIR)/$(1) CONSTRAINTS=$(CURDIR)/$(2) $(call ROUTE_RUN,scripts/clock_tree_check.tcl)

.PHONY: check-tree
check-tree: $(ROUTE)/repair/cowbell.odb
	$(call TREE_CHECK,$(ROUTE)/cts/cowbell.odb,$(SDC_DIR)/func.sdc) > $(ROUTE)/cts/tree_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(ROUTE)/cts/tree_check.log; exit 1; }
	@sed -n '/^Clock/,$$p' $(ROUTE)/cts/tree_check.log | grep -v '^\['

	$(call TREE_CHECK,$(ROUTE)/repair/cowbell.odb,$(SDC_DIR)/func.sdc) > $(ROUTE)/repair/tree_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(ROUTE)/repair/tree_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)|registers:' $(ROUTE)/repair/tree_check.log

# TIMING REPAIR
REPAIR_INPUTS := $(ROUTE)/cts/inputs.key flow/repair.tcl flow/modes.tcl $(SDC_DIR)/shift.sdc

$(ROUTE)/repair/inputs.key: FORCE | $(ROUTE)/cts/cowbell.odb
	$(call content_key,$@,$(REPAIR_INPUTS))

$(ROUTE)/repair/cowbell.odb: $(ROUTE)/repair/inputs.key
	$(call ROUTE_RUN,flow/repair.tcl) > $(ROUTE)/repair/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ROUTE)/repair/flow.log | tail -20; exit 1; }
	cp $(ROUTE_RESULTS)/4_cts.odb $@
	$(call STAGE_EXPORT,$@)
	$(call STAGE_REPORT,$@,placement)

.PHONY: repair
repair: $(ROUTE)/repair/cowbell.odb

# GLOBAL ROUTE
GRT_INPUTS := $(ROUTE)/repair/inputs.key flow/route_layers.tcl

$(ROUTE)/grt/inputs.key: FORCE | $(ROUTE)/repair/cowbell.odb
	$(call content_key,$@,$(GRT_INPUTS))

$(ROUTE)/grt/cowbell.odb: $(ROUTE)/grt/inputs.key
	$(ROUTE_ORFS) do-5_1_grt > $(ROUTE)/grt/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error|GRT-' $(ROUTE)/grt/flow.log | tail -20; exit 1; }
	cp $(ROUTE_RESULTS)/5_1_grt.odb $@
	cp $(ROUTE_REPORTS)/congestion.rpt $(ROUTE)/grt/congestion.rpt
	cp $(ROUTE_REPORTS)/congestion_post_recover_power.rpt $(ROUTE)/grt/congestion_final.rpt
	@sed -n '/Final congestion report/,/^Total/p' $(ROUTE)/grt/flow.log | tail -12
	@grep -E 'GRT-9010' $(ROUTE)/grt/flow.log | tail -1
	$(call STAGE_EXPORT,$@)
	$(call STAGE_REPORT,$@,global_routing)

.PHONY: grt
grt: $(ROUTE)/grt/cowbell.odb

# The tree check must fail on its bad case, a clock that reaches its registers with no tree, and the
# route check on two SRAMs that abut.
.PHONY: check-bad-route
check-bad-route:
	@mkdir -p $(BUILD)/bad_inputs
	@if $(call TREE_CHECK,tests/cases/clock_slow_edges.def,tests/cases/clock_slow_edges.sdc) \
	    > $(BUILD)/bad_inputs/clock_tree_check.log 2>&1; then \
	  echo "clock_tree_check passed tests/cases/clock_slow_edges.def, which it must fail"; exit 1; \
	elif grep -q '^FAIL' $(BUILD)/bad_inputs/clock_tree_check.log; then \
	  grep '^FAIL' $(BUILD)/bad_inputs/clock_tree_check.log; \
	else \
	  echo "clock_tree_check stopped without a verdict"; tail -5 $(BUILD)/bad_inputs/clock_tree_check.log; exit 1; \
	fi
	@if $(call ROUTE_CHECK,tests/cases/macros_abut.def,$(BUILD)/bad_inputs/route_check.rpt) \
	    > $(BUILD)/bad_inputs/route_check.log 2>&1; then \
	  echo "route_check passed tests/cases/macros_abut.def, which it must fail"; exit 1; \
	elif grep -q '^FAIL' $(BUILD)/bad_inputs/route_check.log; then \
	  grep '^FAIL' $(BUILD)/bad_inputs/route_check.log; \
	else \
	  echo "route_check stopped without a verdict"; tail -5 $(BUILD)/bad_inputs/route_check.log; exit 1; \
	fi

# DETAILED ROUTE
# Detailed routing starts only where the global route left no gcell edge short of tracks; edges over
# the capacity that the adjustments leave, with tracks still free, are accepted.
DROUTE_INPUTS := $(ROUTE)/grt/inputs.key tools/route_repair.tcl

$(ROUTE)/droute/inputs.key: FORCE | $(ROUTE)/grt/cowbell.odb
	$(call content_key,$@,$(DROUTE_INPUTS))

$(ROUTE)/droute/cowbell.odb: $(ROUTE)/droute/inputs.key
	@if grep -q 'GRT-9010' $(ROUTE)/grt/flow.log && \
	    ! grep 'GRT-9010' $(ROUTE)/grt/flow.log | tail -1 | grep -q 'all have free tracks'; then \
	  echo "The global route leaves gcell edges short of tracks"; exit 1; \
	fi
	$(ROUTE_ORFS) do-5_2_route > $(ROUTE)/droute/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ROUTE)/droute/flow.log | tail -20; exit 1; }
	DB=$(CURDIR)/$(ROUTE_RESULTS)/5_2_route.odb $(call ROUTE_RUN,tools/route_repair.tcl) \
	  > $(ROUTE)/droute/repair.log 2>&1 || { grep -E 'ERROR|Error' $(ROUTE)/droute/repair.log | tail -20; exit 1; }
	@grep -E 'RCX-091[01]' $(ROUTE)/droute/repair.log
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc >> $(ROUTE)/droute/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ROUTE)/droute/flow.log | tail -20; exit 1; }
	cp $(ROUTE_RESULTS)/5_route.odb $@
	cp $(ROUTE_REPORTS)/5_route_drc.rpt $(ROUTE)/droute/drc.rpt
	cp $(ROUTE_REPORTS)/drt_antennas.log $(ROUTE)/droute/antennas.log
	@echo "router violations: $$(grep -c '^violation' $(ROUTE)/droute/drc.rpt)"
	$(call STAGE_EXPORT,$@)

.PHONY: droute
droute: $(ROUTE)/droute/cowbell.odb

# FILL, EXTRACTION AND GDS
$(ROUTE)/final/cowbell.gds: $(ROUTE)/droute/cowbell.odb
	@mkdir -p $(ROUTE)/final
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ROUTE)/final/flow.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ROUTE)/final/flow.log | tail -20; exit 1; }
	cp $(ROUTE_RESULTS)/6_final.odb $(ROUTE)/final/cowbell.odb
	cp $(ROUTE_RESULTS)/6_final.def $(ROUTE)/final/cowbell.def
	cp $(ROUTE_RESULTS)/6_final.v $(ROUTE)/final/cowbell.v
	cp $(ROUTE_RESULTS)/6_final.spef $(ROUTE)/final/cowbell.spef
	cp $(ROUTE_RESULTS)/6_final.gds $@
	SPEF=$(CURDIR)/$(ROUTE)/final/cowbell.spef $(call STAGE_REPORT,$(ROUTE)/final/cowbell.odb,extraction)

.PHONY: final
final: $(ROUTE)/final/cowbell.gds

# The router's check on the final layout, macros and their neighbours included.
ROUTE_CHECK = DESIGN=$(CURDIR)/$(1) REPORT=$(CURDIR)/$(2) $(call ROUTE_RUN,scripts/route_check.tcl)

.PHONY: check-route check-route-b0
check-route: $(ROUTE)/final/cowbell.gds
	$(call ROUTE_CHECK,$(ROUTE)/final/cowbell.odb,$(ROUTE)/final/drc.rpt) > $(ROUTE)/final/route_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(ROUTE)/final/route_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(ROUTE)/final/route_check.log

check-route-b0: $(ECO)/cowbell.gds
	$(call ROUTE_CHECK,$(ECO)/cowbell.odb,$(ECO)/drc.rpt) > $(ECO)/route_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(ECO)/route_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(ECO)/route_check.log

# HAND-OFF
# Each stepping's views go to a folder of its own. Each timing view is written in a session of its own
# corner, from the constraints without their driving cells, which a view would count into every arc.
# $(1): folder, $(2): layout folder, $(3): constraints folder, $(4): name, $(5): what it is, $(6): target
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
VIEW = DB=$(CURDIR)/$(2)/cowbell.odb SPEF=$(CURDIR)/$(2)/cowbell.spef \
  VIEW_CONSTRAINTS=$(CURDIR)/$(HANDOFF)/$(1)/view_constraints.sdc VIEW_CORNER=$(4) \
  VIEW=$(CURDIR)/$(HANDOFF)/$(1)/cowbell_$(4).lib \
  $(call ROUTE_RUN,flow/views.tcl) > $(HANDOFF_LOGS)/$(1)/view_$(4).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/view_$(4).log; exit 1; }
MODE_SDC = DB=$(CURDIR)/$(2)/cowbell.odb SPEF=$(CURDIR)/$(2)/cowbell.spef \
  MODE_CONSTRAINTS=$(CURDIR)/$(3)/$(4).sdc MODE_SDC=$(CURDIR)/$(HANDOFF)/$(1)/cowbell_$(4).sdc \
  $(call ROUTE_RUN,flow/mode_sdc.tcl) > $(HANDOFF_LOGS)/$(1)/sdc_$(4).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)/sdc_$(4).log; exit 1; }

define handoff_views
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)
	sed '/set_driving_cell/d' $(3)/func.sdc > $(HANDOFF)/$(1)/view_constraints.sdc
	$(call VIEW,$(1),$(2),$(3),slow)
	$(call VIEW,$(1),$(2),$(3),fast)
	ABSTRACT=$(CURDIR)/$(HANDOFF)/$(1)/cowbell.lef $(call VIEW,$(1),$(2),$(3),typical)
	$(call MODE_SDC,$(1),$(2),$(3),func)
	$(call MODE_SDC,$(1),$(2),$(3),shift)
	cp $(2)/cowbell.gds $(2)/cowbell.v $(HANDOFF)/$(1)/
	for corner in slow typical fast; do cp $(2)/cowbell.spef $(HANDOFF)/$(1)/cowbell_$$corner.spef; done
	title="Cowbell-FRS $(4) hand-off views"; rule=$$(printf '%*s' $$(( $${#title} > 30 ? $${#title} : 30 )) '' | tr ' ' =); \
	sed -e 's|@NAME@|$(4)|g' -e "s|@RULE@|$$rule|" -e 's|@WHICH@|$(5)|g' -e 's|@TARGET@|$(6)|g' -e 's|@LAYOUT@|$(2)|g' \
	  doc/handoff_readme.rst > $(HANDOFF)/$(1)/README.rst
	rm $(HANDOFF)/$(1)/view_constraints.sdc
	@ls $(HANDOFF)/$(1)
endef

# make handoff builds A0's and B0's views, and the grade's in a make of its own level.
.PHONY: handoff handoff-a0 handoff-b0 handoff-grade
handoff: handoff-a0 handoff-b0 handoff-grade

handoff-grade: grade-constraints
	$(MAKE) --no-print-directory LEVEL=cowbell_1g handoff-1g

handoff-a0: $(ROUTE)/final/cowbell.gds
	$(call handoff_views,a0,$(ROUTE)/final,constraints,A0,stepping A0,make handoff)

handoff-b0: $(ECO)/cowbell.gds
	$(call handoff_views,b0,$(ECO),constraints/b0,B0,stepping B0,make handoff)

# The grade's views (make LEVEL=cowbell_1g handoff-1g), in its own build folder.
.PHONY: handoff-1g
handoff-1g: $(ROUTE)/final/cowbell.gds
	$(call handoff_views,1g,$(ROUTE)/final,$(SDC_DIR),1.0 GHz grade,the 1.0 GHz speed grade,make LEVEL=cowbell_1g handoff-1g)
