CHECK = DESIGN=$(CURDIR)/$(1) CONSTRAINTS=$(CURDIR)/$(3) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(2).tcl

# FLOORPLAN AND SCAN TARGETS
# Utilization is measured on the floorplan database, before repair; the rest on the placed design.
.PHONY: check-floorplan
check-floorplan: $(BUILD)/place/cowbell.odb
	$(call CHECK,$(BUILD)/floorplan/cowbell.odb,utilization) > $(BUILD)/place/utilization.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(BUILD)/place/utilization.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/place/utilization.log
	$(call CHECK,$(BUILD)/place/cowbell.odb,floorplan_check) > $(BUILD)/place/floorplan_check.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(BUILD)/place/floorplan_check.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(BUILD)/place/floorplan_check.log

# FIGURES AT PLACEMENT
.PHONY: check-place
check-place: check-floorplan
	$(call CHECK,$(BUILD)/place/cowbell.odb,vt_share) > $(BUILD)/place/vt_share.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(BUILD)/place/vt_share.log; exit 1; }
	@grep -E 'VT|^(PASS|FAIL)' $(BUILD)/place/vt_share.log
	$(call CHECK,$(BUILD)/place/cowbell.odb,hold_estimate,$(SDC_DIR)/func.sdc) > $(BUILD)/place/hold_estimate.log 2>&1 \
	  || { grep -E '^Hold|^(PASS|FAIL)|Error' $(BUILD)/place/hold_estimate.log; exit 1; }
	@grep -E '^Hold|^(PASS|FAIL)' $(BUILD)/place/hold_estimate.log

# BAD INPUTS
# Each script must fail on its small bad case; this target passes only if all of them do.
BAD_CASES := utilization:tests/cases/utilization_low.def \
  vt_share:tests/cases/slvt_heavy.def \
  hold_estimate:tests/cases/hold_short_paths.def:tests/cases/hold_short_paths.sdc \
  floorplan_check:tests/cases/floorplan_wrong.def \
  hold_buffers:tests/cases/hold_heavy.def

.PHONY: check-bad-inputs
check-bad-inputs: check-eco-bad
	@mkdir -p $(BUILD)/bad_inputs
	@for case in $(BAD_CASES); do \
	  script=$${case%%:*}; rest=$${case#*:}; design=$${rest%%:*}; sdc=$${rest#*:}; \
	  if DESIGN=$(CURDIR)/$$design CONSTRAINTS=$(CURDIR)/$$sdc $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$$script.tcl \
	      > $(BUILD)/bad_inputs/$$script.log 2>&1; then \
	    echo "$$script passed $$design, which it must fail"; exit 1; \
	  elif grep -q '^FAIL' $(BUILD)/bad_inputs/$$script.log; then \
	    grep '^FAIL' $(BUILD)/bad_inputs/$$script.log; \
	  else \
	    echo "$$script stopped on $$design without a verdict"; tail -5 $(BUILD)/bad_inputs/$$script.log; exit 1; \
	  fi; \
	done

# The flow's own checks stop it on a name that matches nothing, on an unbounded endpoint, on
# overlapping macros and on a supply that is not joined; this target passes only if each of them does.
FLOW_CASE = if $(2) > $(BUILD)/bad_inputs/$(1).log 2>&1; then echo "$(1) passed, which it must fail"; exit 1; \
  elif grep -qE '$(3)' $(BUILD)/bad_inputs/$(1).log; then echo "$(1) stopped: $$(grep -m1 -E '$(3)' $(BUILD)/bad_inputs/$(1).log)"; \
  else echo "$(1) stopped without the expected message"; tail -5 $(BUILD)/bad_inputs/$(1).log; exit 1; fi

.PHONY: check-bad-flow
check-bad-flow: $(BUILD)/place/cowbell.odb
	@mkdir -p $(BUILD)/bad_inputs
	@$(call FLOW_CASE,unmatched_name,DESIGN=$(CURDIR)/$(BUILD)/place/cowbell.odb \
	  CONSTRAINTS=$(CURDIR)/tests/cases/unmatched.sdc MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/constraints_check.tcl,STA-0349)
	@$(call FLOW_CASE,open_endpoint,DESIGN=$(CURDIR)/$(BUILD)/place/cowbell.odb \
	  CONSTRAINTS=$(CURDIR)/tests/cases/open_endpoint.sdc MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/constraints_check.tcl,unconstrained endpoints)
	@$(call FLOW_CASE,macro_overlap,DESIGN=$(CURDIR)/tests/cases/floorplan_wrong.def \
	  HOOK=$(CURDIR)/flow/placement_check.tcl $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/run_hook.tcl,DPL-0033)
	@$(call FLOW_CASE,open_supply,DESIGN=$(CURDIR)/tests/cases/floorplan_wrong.def \
	  HOOK=$(CURDIR)/flow/floorplan_check.tcl $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/run_hook.tcl,PSM-)

# FIGURES OF THE FINAL LAYOUT
# The threshold mix and the hold buffers that repair added, on the routed and filled design of each
# stepping.
FINAL_FIGURES = $(call CHECK,$(1)/cowbell.odb,vt_share) > $(1)/vt_share.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(1)/vt_share.log; exit 1; }; \
	grep -E 'VT|^(PASS|FAIL)' $(1)/vt_share.log; \
	$(call CHECK,$(1)/cowbell.odb,hold_buffers) > $(1)/hold_buffers.log 2>&1 \
	  || { grep -E '^Hold|^(PASS|FAIL)|Error' $(1)/hold_buffers.log; exit 1; }; \
	grep -E '^Hold|^(PASS|FAIL)' $(1)/hold_buffers.log

.PHONY: check-final check-final-b0
check-final: $(BUILD)/route/final/cowbell.gds
	@$(call FINAL_FIGURES,$(BUILD)/route/final)

check-final-b0: $(ECO)/cowbell.gds
	@$(call FINAL_FIGURES,$(ECO))

# CHANGE LIMITS
# Cells added, resized and swapped against A0's count, and the largest move of an A0 cell, between the
# two DEFs. Fill is left out, since it is laid again around the changes.
ECO_CHECK = python3 scripts/eco_check.py $(1) $(2) --ignore 'FILLER*' --ignore 'DECAP*' \
  --most-changed-pct 3 --most-move-um 2

.PHONY: check-eco check-eco-bad
check-eco: $(ECO)/cowbell.gds
	$(call ECO_CHECK,$(ROUTE)/final/cowbell.def,$(ECO)/cowbell.def) > $(ECO)/eco_check.log 2>&1 \
	  || { cat $(ECO)/eco_check.log; exit 1; }
	@cat $(ECO)/eco_check.log

# Each bad case must fail on its own verdict: one cell moved 3 um, 2 of 44 cells resized, one register
# moved one site and one register resized in place.
ECO_BAD_CASES := eco_moved:largest_move eco_resized:changed_cells eco_register_moved:registers_kept \
  eco_register_resized:registers_kept

check-eco-bad:
	@mkdir -p $(BUILD)/bad_inputs
	@for item in $(ECO_BAD_CASES); do \
	  case=tests/cases/$${item%%:*}.def; verdict=eco_$${item#*:}; \
	  log=$(BUILD)/bad_inputs/$${item%%:*}.log; \
	  if $(call ECO_CHECK,tests/cases/eco_start.def,$$case) > $$log 2>&1; then \
	    echo "eco_check passed $$case, which it must fail"; exit 1; \
	  elif grep -q "^FAIL   $$verdict " $$log && ! grep -q '^FAIL   eco_read' $$log; then \
	    grep '^FAIL' $$log; \
	  else \
	    echo "eco_check did not fail $$case on $$verdict"; tail -5 $$log; exit 1; \
	  fi; \
	done
