BUILD := build/cowbell
THREADS := 8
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

include tools/flow.mk
include scripts/checks.mk
include tb/bench.mk
include tools/sim.mk
include tools/gatesim.mk
include model/model.mk
include tools/route.mk
include tools/eqcheck.mk

# LAYOUT PICTURE
.PHONY: picture
picture: $(BUILD)/place/cowbell.odb
	DEF=$(BUILD)/place/cowbell.def IMAGE=doc/images/layout_place.png klayout -zz -r scripts/layout_picture.py

# CONTINUOUS INTEGRATION
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-signoff ci-early
ci-signoff:
	signoff run signoff/cowbell.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci -j $(THREADS)

ci-early: $(BUILD)/place/cowbell.odb
	signoff run signoff/cowbell.toml --early $(BUILD)/place/cowbell.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

ci: ci-signoff place-report check-place check-bad-inputs check-bad-flow equivalence equivalence-bad ci-early
