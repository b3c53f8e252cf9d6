# TESTBENCH IN POPPY

ifndef BENCH_TB
include tb/bench.mk
endif

POPPY      ?= poppy
SIM_DIR    ?= $(BENCH_DIR)/poppy
SIM_FLAGS  ?= --timescale 1ns/1ps --threads 1

.PHONY: bench-sim bench-sim-dies

$(SIM_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) $(BENCH_HEADERS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' -Itb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_CELLS) $(BENCH_TB) > $@

bench-sim: $(SIM_DIR)/files.f
	@rm -f $(SIM_DIR)/runs/*.failed
	$(foreach run,$(BENCH_MAIN_RUNS),$(call bench_run,$(POPPY) sim $(SIM_FLAGS) -f $< --top cowbell_tb,$(SIM_DIR)/runs/$(run).log,$(run))$(newline))
	@if ls $(SIM_DIR)/runs/*.failed > /dev/null 2>&1; then echo "bench-sim: failed"; exit 1; fi
	@echo "bench-sim: all runs passed"

bench-sim-dies: $(SIM_DIR)/files.f
	@rm -f $(SIM_DIR)/dies$(BENCH_DIES)/*.failed
	$(foreach run,$(BENCH_DIES_RUNS),$(call bench_run,$(POPPY) sim $(SIM_FLAGS) -DCOWBELL_DIES=$(BENCH_DIES) -f $< --top cowbell_tb,$(SIM_DIR)/dies$(BENCH_DIES)/$(run).log,$(run))$(newline))
	@if ls $(SIM_DIR)/dies$(BENCH_DIES)/*.failed > /dev/null 2>&1; then echo "bench-sim-dies: failed"; exit 1; fi
	@echo "bench-sim-dies: all runs passed at DIES = $(BENCH_DIES)"
