# B0 ECO
# The ECO runs in a variant of the routing flow, on the A0 routed database, with the B0 constraints and
# settings of eco/config.mk. Its outputs stand in build/cowbell/b0, beside A0's.
ECO_THREADS := 4
ECO_RESULTS := $(ROUTE_WORK)/results/asap7/cowbell/b0
ECO_ORFS := make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
  WORK_HOME=$(CURDIR)/$(ROUTE_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/cowbell.v
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1)

# Hold repair pads only the ends that miss the margin and moves no cell: by default laypnr also pads ends
# that meet it narrowly, which took 3,648 buffers for 9 ends, and may move cells and the tree.
ECO_HOLD_ARGS := -hold_missed_only -skip_cell_moves

# B0 timing of a layout and its extraction, under the B0 constraints.
ECO_REPORT = DB=$(CURDIR)/$(1) SPEF=$(CURDIR)/$(2) TITLE="$(3)" $(call ECO_RUN,eco/report.tcl) > $(4).log 2>&1 \
  || { tail -20 $(4).log; exit 1; }; grep '^B0' $(4).log > $(4).rpt; grep -v '^B0     ' $(4).rpt

.PHONY: eco-before
eco-before: $(ROUTE)/final/cowbell.gds $(B0_CONSTRAINTS)
	@mkdir -p $(ECO)/before
	$(call ECO_REPORT,$(ROUTE)/final/cowbell.odb,$(ROUTE)/final/cowbell.spef,timing of the A0 layout,$(ECO)/before/timing)

# ECO
ECO_INPUTS := $(ROUTE)/droute/inputs.key $(B0_CONSTRAINTS) eco/config.mk eco/eco.tcl eco/timing.tcl flow/modes.tcl \
  tools/eco.mk

$(ECO)/inputs.key: FORCE | $(ROUTE)/final/cowbell.gds $(B0_CONSTRAINTS)
	$(call content_key,$@,$(ECO_INPUTS))

$(ECO)/cowbell.gds: $(ECO)/inputs.key
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	ECO_START=$(CURDIR)/$(ROUTE)/final/cowbell.odb ECO_DIR=$(CURDIR)/$(ECO) ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	  $(call ECO_RUN,eco/eco.tcl) > $(ECO)/eco.log 2>&1 \
	  || { grep -E 'ERROR|Error|^ECO' $(ECO)/eco.log | tail -20; exit 1; }
	@grep -E '^ECO' $(ECO)/eco.log
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO)/final.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(ECO)/final.log | tail -20; exit 1; }
	for kind in odb def v spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO)/cowbell.$$kind; done
	cp $(ECO_RESULTS)/6_final.gds $@
	$(call ECO_REPORT,$(ECO)/cowbell.odb,$(ECO)/cowbell.spef,timing after the ECO,$(ECO)/timing)

.PHONY: eco
eco: $(ECO)/cowbell.gds
