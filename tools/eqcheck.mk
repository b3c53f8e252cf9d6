EQCHECK := eqcheck
EQCHECK_WORK := $(if $(filter cowbell,$(LEVEL)),build/eqcheck,$(BUILD)/eqcheck)
EQCHECK_INPUTS := $(EQCHECK_WORK)/inputs

# LIBRARIES
# The views of synthesis, with the SRAMs compared at their pins.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBERTY := $(realpath \
  $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(wildcard $(KIT_CELLS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(KIT_CELLS)/fakeram_256x64.lib $(KIT_CELLS)/fakeram7_256x256.lib)
comma := ,
EQCHECK_LIBERTY_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQCHECK_LIBERTY)))

# The RTL ties the scan outputs low and the layout drives them from the chains, so both sides
# leave them out. The negative test turns the buffer of one output into an inverter.
SCAN_OUTPUTS := scan_out
FLIPPED_OUTPUT := ch0_cmd_valid

# HINTS
# The hints describe the netlist of their own run, so that run must give the synthesized netlist
# byte for byte.
$(EQCHECK_WORK)/synth/cowbell.v: $(BUILD)/synth/cowbell.v
	rm -rf $(EQCHECK_INPUTS)/hints
	mkdir -p $(EQCHECK_INPUTS) $(dir $@)
	$(SYNTH_ENV) SYNTH_HINTS=$(EQCHECK_INPUTS)/hints $(GATESYN) tools/synth.tcl $@ $(dir $@) $(SDC_DIR)/func.sdc \
	  $(THREADS) $(RTL) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; rm -f $@; exit 1; }
	cmp -s $@ $< || { echo "synthesis with hints gave another netlist"; rm -f $@; exit 1; }

# REFERENCE
$(EQCHECK_INPUTS)/reference.v: $(BUILD)/synth/cowbell.v
	mkdir -p $(dir $@)
	$(GATESYN) ref --top cowbell $(addprefix --lib ,$(EQCHECK_LIBERTY)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQCHECK_WORK)/findings.txt \
	  --threads $(THREADS) -o $@ $(RTL) > $(EQCHECK_WORK)/reference.log 2>&1 \
	  || { cat $(EQCHECK_WORK)/reference.log; rm -f $@; exit 1; }

# NETLISTS
$(EQCHECK_INPUTS)/placed.v: $(BUILD)/place/cowbell.odb
	mkdir -p $(dir $@)
	tclsh tools/eqcheck_netlist.tcl $(BUILD)/place/cowbell.v $@ "$(SCAN_OUTPUTS)"

$(EQCHECK_INPUTS)/flipped.v: $(BUILD)/place/cowbell.odb
	mkdir -p $(dir $@)
	tclsh tools/eqcheck_netlist.tcl $(BUILD)/place/cowbell.v $@ "$(SCAN_OUTPUTS)" $(FLIPPED_OUTPUT)

# The routed netlists of both steppings, with the tree, the hold buffers and the ECO's cells.
$(EQCHECK_INPUTS)/routed_a0.v: $(ROUTE)/final/cowbell.gds
	mkdir -p $(dir $@)
	tclsh tools/eqcheck_netlist.tcl $(ROUTE)/final/cowbell.v $@ "$(SCAN_OUTPUTS)"

$(EQCHECK_INPUTS)/routed_b0.v: $(ECO)/cowbell.gds
	mkdir -p $(dir $@)
	tclsh tools/eqcheck_netlist.tcl $(ECO)/cowbell.v $@ "$(SCAN_OUTPUTS)"

# The grade's routed netlist (make LEVEL=cowbell_1g equivalence-1g).
$(EQCHECK_INPUTS)/routed_1g.v: $(ROUTE)/final/cowbell.gds
	mkdir -p $(dir $@)
	tclsh tools/eqcheck_netlist.tcl $(ROUTE)/final/cowbell.v $@ "$(SCAN_OUTPUTS)"

# JOBS
# eqcheck refuses a path through a link, and build/ may be one, so it runs in the resolved folder
# with its inputs one level below.
EQCHECK_COMMON := $(EQCHECK_WORK)/synth/cowbell.v $(EQCHECK_INPUTS)/reference.v tools/eqcheck.yaml

define eqcheck_job
sed -e 's|@NETLIST@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQCHECK_LIBERTY_LIST)|" \
  tools/eqcheck.yaml > $(EQCHECK_WORK)/$(1).yaml
endef

.PHONY: equivalence equivalence-bad
equivalence: $(EQCHECK_COMMON) $(EQCHECK_INPUTS)/placed.v
	$(call eqcheck_job,placed)
	cd "$$(readlink -f $(EQCHECK_WORK))" && { $(EQCHECK) --config placed.yaml > placed.out 2>&1; \
	  status=$$?; grep -E 'Found difference|Verdict' placed.out; exit $$status; }

equivalence-bad: $(EQCHECK_COMMON) $(EQCHECK_INPUTS)/flipped.v
	$(call eqcheck_job,flipped)
	cd "$$(readlink -f $(EQCHECK_WORK))" && { $(EQCHECK) --config flipped.yaml > flipped.out 2>&1; \
	  status=$$?; grep -E 'Found difference|Verdict' flipped.out; \
	  test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' flipped.out \
	  || { echo "the netlist with $(FLIPPED_OUTPUT) inverted was not found different"; exit 1; }; }

.PHONY: equivalence-a0 equivalence-b0 equivalence-1g
equivalence-a0 equivalence-b0 equivalence-1g: equivalence-%: $(EQCHECK_COMMON) $(EQCHECK_INPUTS)/routed_%.v
	$(call eqcheck_job,routed_$*)
	cd "$$(readlink -f $(EQCHECK_WORK))" && { $(EQCHECK) --config routed_$*.yaml > routed_$*.out 2>&1; \
	  status=$$?; grep -E 'Found difference|Verdict' routed_$*.out; exit $$status; }
