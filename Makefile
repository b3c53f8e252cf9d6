# LEVELS
# A0, and B0 as its ECO, build by default. The 1.0 GHz grade is the same RTL with its own constraints,
# flow settings and design description, in a folder of its own: make LEVEL=cowbell_1g place.
LEVEL := cowbell
BUILD := build/$(LEVEL)
ifeq ($(LEVEL),cowbell)
SDC_DIR := constraints
FLOW_CONFIG := flow/config.mk
ROUTE_CONFIG := flow/route_config.mk
LEVEL_FLOW_FILES :=
LEVEL_ROUTE_FILES :=
else ifeq ($(LEVEL),cowbell_1g)
SDC_DIR := constraints/1g
FLOW_CONFIG := flow/1g/config.mk
ROUTE_CONFIG := flow/1g/route_config.mk
LEVEL_ROUTE_FILES := flow/1g/route_config.mk flow/1g/clock_finish.tcl flow/1g/scan_order.tcl
LEVEL_FLOW_FILES := flow/1g/config.mk flow/1g/outline.tcl flow/1g/macros.tcl flow/1g/pins.tcl flow/1g/a0_coordinates.tcl \
  flow/1g/place_repair.tcl
BENCH_PERIOD_NS := 1.0
else
$(error LEVEL is cowbell or cowbell_1g, not $(LEVEL))
endif
ECO := $(BUILD)/b0
THREADS := 8

# The flow scripts of the installed kit. Synthesis and the flow read the path from the environment,
# so it is exported, with the machine's install as the default where the environment has none.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
RTL := rtl/cowbell_pkg.sv $(filter-out rtl/cowbell_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all
all: place

# A stage's key is a hash of the names and content of its inputs. It is rewritten only when that hash
# changes, and the stage's database depends on the key alone, so a stage reruns on a change of content,
# never on a date. Keys are made under make -n too, which stays cheap.
define content_key
+@mkdir -p $(dir $(1))
+@{ echo $(2); cat $(2); } | sha256sum > $(1).new
+@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# B0 CONSTRAINTS
# The B0 constraints are the A0 ones with B0's hold uncertainty and transition limit. They are committed
# and rebuilt here whenever the A0 file changes.
B0_CONSTRAINTS := constraints/b0/func.sdc constraints/b0/shift.sdc

constraints/b0/%.sdc: constraints/%.sdc eco/b0_constraints.tcl
	tclsh eco/b0_constraints.tcl $< $@

.PHONY: b0-constraints
b0-constraints: $(B0_CONSTRAINTS)

# GRADE CONSTRAINTS
# The 1.0 GHz grade's constraints are A0's with the grade's period, hold uncertainty and transition
# limit, rebuilt here whenever the A0 file changes.
GRADE_CONSTRAINTS := constraints/1g/func.sdc constraints/1g/shift.sdc

constraints/1g/%.sdc: constraints/%.sdc flow/1g/constraints.tcl
	tclsh flow/1g/constraints.tcl $< $@

.PHONY: grade-constraints
grade-constraints: $(GRADE_CONSTRAINTS)

# The grade stands in A0's outline. Its die, core, macro places and pins are A0's, read from A0's
# routed DEF into a committed file; this target writes that file again.
.PHONY: grade-coordinates
grade-coordinates: build/cowbell/route/final/cowbell.gds
	python3 scripts/a0_coordinates.py build/cowbell/route/final/cowbell.def flow/1g/a0_coordinates.tcl

include tools/flow.mk
include scripts/checks.mk
include tb/bench.mk
include tools/sim.mk
include tools/gatesim.mk
include tools/power.mk
include model/model.mk
include tools/route.mk
include tools/eqcheck.mk
include tools/eco.mk

# LAYOUT PICTURES
.PHONY: picture picture-routed picture-units
picture: $(BUILD)/place/cowbell.odb
	DEF=$(BUILD)/place/cowbell.def IMAGE=doc/images/layout_place.png klayout -zz -r scripts/layout_picture.py

picture-routed: $(BUILD)/route/final/cowbell.gds
	DEF=$(BUILD)/route/final/cowbell.def IMAGE=doc/images/layout_routed.png ROUTED=1 \
	  klayout -zz -r scripts/layout_picture.py

# Macros, M9 straps and the standard cells of each unit, without signal wiring.
picture-units: $(BUILD)/route/final/cowbell.gds
	DEF=$(BUILD)/route/final/cowbell.def IMAGE=doc/images/layout_units.png \
	  klayout -zz -r scripts/unit_picture.py

# The overflow map of the global route goes to the build folder, or with RUN_NAME beside that run's
# record (make congestion-picture RUN_NAME=run16 writes runs/congestion_run16.png).
.PHONY: congestion-picture
congestion-picture: $(BUILD)/route/grt/cowbell.odb
	DEF=$(BUILD)/route/grt/cowbell.def CONGESTION=$(BUILD)/route/grt/congestion.rpt \
	  IMAGE=$(if $(RUN_NAME),runs/congestion_$(RUN_NAME).png,$(BUILD)/route/grt/congestion.png) \
	  klayout -zz -r scripts/congestion_picture.py

# CONTINUOUS INTEGRATION
SIGNOFF_OUT := build/signoff

EARLY_OUT := $(SIGNOFF_OUT)/$(if $(filter cowbell,$(LEVEL)),early,$(LEVEL)_early)

.PHONY: ci ci-a0 ci-grade ci-signoff ci-early
ci-signoff:
	signoff run signoff/cowbell.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci -j $(THREADS)

ci-early: $(BUILD)/place/cowbell.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/cowbell.def --out $(EARLY_OUT) -j $(THREADS)

ci-a0: ci-signoff place-report check-place check-bad-inputs check-bad-flow equivalence equivalence-bad ci-early

# The grade's synthesis, placement, floorplan checks and early run go side by side with A0's. Its
# log is printed when both are done.
ci-grade: grade-constraints
	$(MAKE) --no-print-directory LEVEL=cowbell_1g place-report check-floorplan ci-early

ci:
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory ci-grade > $(SIGNOFF_OUT)/ci_grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-a0; a0=$$?; \
	wait $$grade; status=$$?; \
	echo "== 1.0 GHz grade (log $(SIGNOFF_OUT)/ci_grade.log)"; tail -40 $(SIGNOFF_OUT)/ci_grade.log; \
	test $$a0 -eq 0 && test $$status -eq 0

# SIGN-OFF
# Every level from the checkout to GDS and the hand-off views, the project's own checks of the final
# layout and netlist with their bad inputs, then the sign-off command. Run with -k to see every miss.
OWN_CHECKS := check-place check-tree check-final check-route scan-shift reset-x idle-power equivalence-a0 \
  check-bad-inputs check-bad-route scan-shift-bad reset-x-bad idle-power-bad \
  check-eco check-final-b0 check-route-b0 scan-shift-b0 reset-x-b0 idle-power-b0 equivalence-b0

# The grade's layout, views and own checks, built by a make of its own level.
GRADE_CHECKS := check-place check-tree check-final check-route scan-shift reset-x idle-power equivalence-1g \
  scan-shift-bad reset-x-bad idle-power-bad

.PHONY: grade
grade: grade-constraints
	$(MAKE) --no-print-directory LEVEL=cowbell_1g handoff-1g $(GRADE_CHECKS)

# The runs follow one another, since only one whole run may go at a time. SIGNOFF_JOBS sets the
# sign-off command's parallel checks, and SIGNOFF_FLAGS passes it --record (to add the figures to
# runs/signoff.csv) or --release (to apply the release bars and compare with those records).
# The grade's layout and checks build beside A0's and B0's (8 threads each; no file is shared), and
# its log is printed when both are done. Sub-makes inherit -k.
SIGNOFF_JOBS := 14
SIGNOFF_FLAGS :=
.PHONY: signoff signoff-builds
signoff-builds: grade-constraints
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory grade > $(SIGNOFF_OUT)/grade_build.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory handoff-a0 handoff-b0 $(OWN_CHECKS); a0=$$?; \
	wait $$grade; status=$$?; \
	echo "== 1.0 GHz grade (log $(SIGNOFF_OUT)/grade_build.log)"; tail -40 $(SIGNOFF_OUT)/grade_build.log; \
	test $$a0 -eq 0 && test $$status -eq 0

signoff: signoff-builds
	signoff run signoff/cowbell.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cowbell
	signoff run signoff/cowbell_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cowbell_b0
	signoff run signoff/cowbell_1g.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cowbell_1g
