# SCAN SHIFT AND RESET OF THE ROUTED NETLIST IN POPPY

POPPY            ?= poppy
FLOW_HOME        ?= /opt/orfs/flow
GATESIM_NETLIST  ?= $(BUILD)/route/final/cowbell.v
GATESIM_DIR      ?= $(BUILD)/gatesim
GATESIM_THREADS  ?= 3
GATESIM_FLAGS    ?= --timescale 1ns/1ps --threads 1 --build-threads $(GATESIM_THREADS) -nospecify

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT copies differ in the module names alone, so
# they are made by renaming; the primitives behind them are guarded and defined once.
GATESIM_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_RVT        := $(wildcard $(GATESIM_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)
GATESIM_LVT        := $(patsubst $(GATESIM_KIT_MODELS)/%,$(GATESIM_DIR)/cells/L/%,$(GATESIM_RVT))
GATESIM_SLVT       := $(patsubst $(GATESIM_KIT_MODELS)/%,$(GATESIM_DIR)/cells/SL/%,$(GATESIM_RVT))
GATESIM_MODELS     := $(GATESIM_RVT) $(GATESIM_LVT) $(GATESIM_SLVT) $(sort $(wildcard sim/*.sv))

$(GATESIM_DIR)/cells/L/%.v: $(GATESIM_KIT_MODELS)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GATESIM_DIR)/cells/SL/%.v: $(GATESIM_KIT_MODELS)/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# A run passes when it exits 0 and prints its PASS line.
# $(1): log, $(2): name of the check, $(3): command
define gatesim_run
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); $(3) > $(1) 2>&1; status=$$?; \
	  grep -E '^(chain|core_rst_n|[0-9]+ samples|[a-z0-9_]+ unknown in|$(2) PASS)' $(1); \
	  grep -E -m 8 '^ERROR' $(1); \
	  echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1)
endef

# A bad input passes when the run fails with its verdict and the line given.
# $(1): log, $(2): name of the check, $(3): command, $(4): line that must be in the log
define gatesim_bad_run
	@mkdir -p $(dir $(1))
	@$(3) > $(1) 2>&1; status=$$?; \
	  grep -E '^(chain|[a-z0-9_]+ unknown in)' $(1); grep -E -m 4 '^ERROR' $(1); \
	  if [ $$status -eq 0 ]; then echo "$(2) passed $(notdir $(1)), which it must fail"; exit 1; \
	  elif grep -q '^ERROR.*$(2) FAIL' $(1) && grep -q '$(4)' $(1); then echo "$(2) failed, as it must"; \
	  else echo "$(2) stopped without the expected verdict"; tail -5 $(1); exit 1; fi
endef

GATESIM_SHIFT = $(POPPY) sim $(GATESIM_FLAGS) -I$(GATESIM_DIR)/scan $(GATESIM_MODELS) $(1) \
  tb/scan_shift_tb.sv --top scan_shift_tb
GATESIM_RESET = $(POPPY) sim $(GATESIM_FLAGS) $(GATESIM_MODELS) $(1) tb/reset_x_tb.sv --top reset_x_tb

# SCAN CHAINS
# The chain file is written only when every scan flip-flop is on one of the sixteen chains.
$(GATESIM_DIR)/scan/scan_chains.svh: $(GATESIM_NETLIST) scripts/scan_chains.py $(GATESIM_MODELS)
	@mkdir -p $(dir $@)
	@python3 scripts/scan_chains.py $(GATESIM_NETLIST) --cells $(GATESIM_MODELS) --header $@ \
	  > $(GATESIM_DIR)/scan/chains.log 2>&1; status=$$?; cat $(GATESIM_DIR)/scan/chains.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

scan-shift: $(GATESIM_DIR)/scan/scan_chains.svh $(GATESIM_MODELS)
	$(call gatesim_run,$(GATESIM_DIR)/scan/shift.log,SCAN SHIFT,$(call GATESIM_SHIFT,$(GATESIM_NETLIST)))

# RESET
reset-x: $(GATESIM_MODELS)
	$(call gatesim_run,$(GATESIM_DIR)/reset/reset.log,RESET X,$(call GATESIM_RESET,$(GATESIM_NETLIST)))

# BAD INPUTS
# The scan edit gives the first flip-flop that takes its scan input straight from another
# flip-flop's output the scan input of that other flip-flop, which drops it from its chain. The
# tracer must fail on it, and so must the shift with the lengths of the unaltered netlist.
define GATESIM_SKIP_FLOP
while (/ SDFH\S+ (\S+)\s+\(([^;]*)\);/g) {
  my ($$name, $$pins) = ($$1, $$2);
  my ($$output) = $$pins =~ /\.QN\(([^)]*)\)/;
  my ($$input) = $$pins =~ /\.SI\(([^)]*)\)/;
  $$scan_input{$$output} = $$input;
  $$flop{$$output} = $$name;
}
s{( SDFH\S+ (\S+)\s+\([^;]*\.SI\()([^)]*)\)}{
  if (!$$done && exists $$scan_input{$$3}) {
    $$done = 1;
    print STDERR "$$2 now skips $$flop{$$3}\n";
    "$$1$$scan_input{$$3})";
  } else {
    "$$1$$3)";
  }
}ge;
$$done or die "no flip-flop feeds another directly\n";
endef

$(GATESIM_DIR)/bad:
	@mkdir -p $@

# The program file is written while the recipe is expanded, so its folder must exist before.
$(GATESIM_DIR)/bad/skipped_flop.v: $(GATESIM_NETLIST) | $(GATESIM_DIR)/bad
	$(file >$@.pl,$(GATESIM_SKIP_FLOP))
	@perl -0777 -p $@.pl $< > $@ 2> $@.log || { cat $@.log; rm -f $@; exit 1; }
	@cat $@.log

scan-shift-bad: $(GATESIM_DIR)/scan/scan_chains.svh $(GATESIM_DIR)/bad/skipped_flop.v $(GATESIM_MODELS)
	@if python3 scripts/scan_chains.py $(GATESIM_DIR)/bad/skipped_flop.v --cells $(GATESIM_MODELS) \
	    > $(GATESIM_DIR)/bad/chains.log 2>&1; then \
	  echo "scan_chains.py passed the altered netlist, which it must fail"; exit 1; \
	elif grep -q '^FAIL' $(GATESIM_DIR)/bad/chains.log; then \
	  grep -E '^(chain|FAIL)' $(GATESIM_DIR)/bad/chains.log; \
	else \
	  echo "scan_chains.py stopped on the altered netlist without a verdict"; \
	  tail -5 $(GATESIM_DIR)/bad/chains.log; exit 1; \
	fi
	$(call gatesim_bad_run,$(GATESIM_DIR)/bad/shift.log,SCAN SHIFT, \
	  $(call GATESIM_SHIFT,$(GATESIM_DIR)/bad/skipped_flop.v),[1-9][0-9]* wrong)

# The reset edit ties the first stage of the ring's reset synchronizer high, so the ring node
# never sees ring_rst_n. The run must fail on ring_out_valid, whatever else it finds.
GATESIM_RING_SYNC := (\\u_ring_reset_sync/first_stage\S*\s+\([^;]*\.D\()[^)]*\)

$(GATESIM_DIR)/bad/ring_unreset.v: $(GATESIM_NETLIST) | $(GATESIM_DIR)/bad
	@perl -0777 -pe 's{$(GATESIM_RING_SYNC)}{$${1}1\x27b1)} or die "no ring reset synchronizer\n"' \
	  $< > $@ || { rm -f $@; exit 1; }

reset-x-bad: $(GATESIM_DIR)/bad/ring_unreset.v $(GATESIM_MODELS)
	$(call gatesim_bad_run,$(GATESIM_DIR)/bad/reset.log,RESET X, \
	  $(call GATESIM_RESET,$(GATESIM_DIR)/bad/ring_unreset.v),^ring_out_valid unknown)

# B0
# The same runs on the ECO's netlist, in a folder of its own.
.PHONY: scan-shift-b0 reset-x-b0
scan-shift-b0 reset-x-b0: %-b0: $(ECO)/cowbell.gds
	$(MAKE) --no-print-directory $* GATESIM_NETLIST=$(ECO)/cowbell.v GATESIM_DIR=$(ECO)/gatesim
