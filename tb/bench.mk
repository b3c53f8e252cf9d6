# TESTBENCH IN VERILATOR

BENCH_DIR     ?= build/bench
BENCH_JOBS    ?= 4
BENCH_PIN     ?=
VERILATOR     ?= verilator

FLOW_HOME     ?= /opt/orfs/flow

# The design's own file list, so that the bench builds what sign-off builds
BENCH_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS  ?= $(sort $(wildcard sim/*.v sim/*.sv))
BENCH_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB      := tb/cowbell_tb_pkg.sv \
                 tb/handshake_checker.sv \
                 tb/channel_sequencer.sv \
                 tb/channel_decoder.sv \
                 tb/ftl_driver.sv \
                 tb/stream_monitor.sv \
                 tb/ring_master.sv \
                 tb/cowbell_tb.sv
BENCH_HEADERS := $(wildcard tb/*.svh)

# Directed runs at the ports, built at both ends of the DIES range
BENCH_PORT_RUNS := test=done_wait \
                   test=bank_trickle \
                   test=bank_pause \
                   test=bank_stream \
                   test=pick_order \
                   test=reset_access \
                   test=short_unit \
                   test=pick_queued \
                   test=pick_retire

# One entry a run: plusargs without the plus signs, separated by commas. A run may join several
# tests with '+', as sign-off's list does to stay within twelve runs.
BENCH_RUNS ?= test=workload \
              test=idle \
              test=latency \
              test=core_reset \
              test=ring_reset \
              test=backpressure \
              test=errors \
              test=merge \
              test=pair_join \
              test=deadlock \
              test=gated_reset \
              test=mix,seed=1 \
              test=mix,seed=2,ctrl=4,merge_idle=1 \
              test=trackers \
              test=pick_cache \
              test=cpl_hold \
              $(BENCH_PORT_RUNS)

# DIES
# The main bench builds with the bench defines of design.json, else the RTL default. The extra
# build takes the other end of the range, 4 or 8, unless BENCH_DIES names another value. Runs that
# need fewer trackers than dies join whichever build has them.
BENCH_DEFINES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"].get("defines", [])))')
BENCH_RTL_DIES := $(or $(patsubst COWBELL_DIES=%,%,$(filter COWBELL_DIES=%,$(BENCH_DEFINES))),\
                    $(shell sed -n 's/^`define COWBELL_DIES \([0-9]*\).*/\1/p' rtl/cowbell.sv))
BENCH_DIES     ?= $(if $(filter 8,$(BENCH_RTL_DIES)),4,8)

BENCH_FEW_TRACKER_RUNS := test=heldback \
                          test=agehold \
                          test=ageopen \
                          test=attach \
                          test=reserved
BENCH_DIES_RUNS ?= test=mix,seed=3 \
                   test=deadlock \
                   test=trackers \
                   test=pick_cache \
                   test=cpl_hold \
                   test=merge \
                   test=pair_join \
                   $(BENCH_PORT_RUNS) \
                   $(if $(filter 8,$(BENCH_DIES)),,$(BENCH_FEW_TRACKER_RUNS))
BENCH_MAIN_RUNS := $(BENCH_RUNS) $(if $(filter 8,$(BENCH_RTL_DIES)),,$(BENCH_FEW_TRACKER_RUNS))

BENCH_PERIOD_NS ?= 1.111

BENCH_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
                --top-module cowbell_tb -Itb -j $(BENCH_JOBS)

comma := ,

define newline


endef

bench_plusargs = +$(subst $(comma), +,$(1)) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench bench-dies bench-build bench-dies-build

# BUILDS
$(BENCH_DIR)/main/cowbell_tb: design.json $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_DIR)/main
	$(BENCH_PIN) $(VERILATOR) $(BENCH_VFLAGS) $(addprefix -D,$(BENCH_DEFINES)) -Mdir $(BENCH_DIR)/main -o cowbell_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB)

$(BENCH_DIR)/dies%/cowbell_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_HEADERS)
	@mkdir -p $(BENCH_DIR)/dies$*
	$(BENCH_PIN) $(VERILATOR) $(BENCH_VFLAGS) -DCOWBELL_DIES=$* -Mdir $(BENCH_DIR)/dies$* \
	  -o cowbell_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB)

bench-build: $(BENCH_DIR)/main/cowbell_tb
bench-dies-build: $(BENCH_DIR)/dies$(BENCH_DIES)/cowbell_tb

# RUNS
# A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
define bench_run
	@mkdir -p $(dir $(2))
	@$(BENCH_PIN) $(1) $(call bench_plusargs,$(3)) > $(2) 2>&1; \
	  last=$$(grep -v '^- ' $(2) | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(2); then \
	    echo "pass  $(3)"; \
	  else \
	    echo "FAIL  $(3): $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $(2) || echo "$$last")"; \
	    touch $(2).failed; \
	  fi
endef

bench: $(BENCH_DIR)/main/cowbell_tb
	@rm -f $(BENCH_DIR)/main/runs/*.failed
	$(foreach run,$(BENCH_MAIN_RUNS),$(call bench_run,$<,$(BENCH_DIR)/main/runs/$(run).log,$(run))$(newline))
	@if ls $(BENCH_DIR)/main/runs/*.failed > /dev/null 2>&1; then echo "bench: failed"; exit 1; fi
	@echo "bench: all runs passed"

bench-dies: $(BENCH_DIR)/dies$(BENCH_DIES)/cowbell_tb
	@rm -f $(BENCH_DIR)/dies$(BENCH_DIES)/runs/*.failed
	$(foreach run,$(BENCH_DIES_RUNS),$(call bench_run,$<,$(BENCH_DIR)/dies$(BENCH_DIES)/runs/$(run).log,$(run))$(newline))
	@if ls $(BENCH_DIR)/dies$(BENCH_DIES)/runs/*.failed > /dev/null 2>&1; then echo "bench-dies: failed"; exit 1; fi
	@echo "bench-dies: all runs passed at DIES = $(BENCH_DIES)"
