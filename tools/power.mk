# IDLE AGAINST FULL-LOAD POWER

ifndef BENCH_TB
include tb/bench.mk
endif

POWER           ?= $(BUILD)/power
POWER_NETLIST   ?= $(BUILD)/route/final/cowbell.v
POWER_SPEF      ?= $(BUILD)/route/final/cowbell.spef
POWER_CONSTRAINTS ?= $(SDC_DIR)/func.sdc
POWER_THREADS   ?= 3
POPPY           ?= poppy
YOSYS           ?= yosys
STA             ?= sta

# Typical corner, every threshold flavour of the layout, and the SRAM views of the flow
POWER_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
                     $(POWER_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                     $(POWER_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                     $(POWER_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                     $(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                     $(POWER_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
POWER_LIBS      := $(POWER_CELL_LIBS) \
                   $(POWER_LIB_DIR)/fakeram_256x64.lib \
                   $(POWER_LIB_DIR)/fakeram7_256x256.lib

.PHONY: idle-power idle-power-bad

# CELL MODELS
$(POWER)/cells.v: scripts/liberty_models.tcl $(POWER_CELL_LIBS)
	@mkdir -p $(POWER)
	LIBERTY="$(POWER_CELL_LIBS)" MODELS=$@ $(YOSYS) -c scripts/liberty_models.tcl > $(POWER)/cells.log 2>&1 \
	  || { tail -5 $(POWER)/cells.log; exit 1; }

# NETLIST AND PARASITICS
# The timer's activity reader refuses a '/' in any name, and nearly every name of the flat netlist has
# one, so both files are copied with '_' in its place ('.' would hide most cells from Verilator's trace,
# which skips names whose last part begins with an underscore). Equal counts of distinct names show
# that no two names merged. The crossing exceptions of the constraints then match nothing, which
# changes no power figure.
power_names = grep -v '^//' $(1) | grep -oE '\\[^ ]+|[A-Za-z_][A-Za-z0-9_$$]*' | sed 's/^\\//' | sort -u | wc -l

# Both files are copied together at the start, not minutes apart, since the layout flow may rewrite
# them.
$(POWER)/cowbell.v $(POWER)/cowbell.spef &: $(POWER_NETLIST) $(POWER_SPEF)
	@mkdir -p $(POWER)
	sed '/^\/\//! s#/#_#g' $(POWER_NETLIST) > $(POWER)/cowbell.v
	sed '/^\*NAME_MAP/,/^\*PORTS/ s#/#_#g' $(POWER_SPEF) > $(POWER)/cowbell.spef
	@test $$($(call power_names,$(POWER_NETLIST))) -eq $$($(call power_names,$(POWER)/cowbell.v)) \
	  || { echo "renaming merged names of $(POWER_NETLIST)"; rm -f $(POWER)/cowbell.v; exit 1; }

# Every clock gate's enable tied high, so that the idle run clocks the whole design.
$(POWER)/open_gates/cowbell.v: $(POWER)/cowbell.v
	@mkdir -p $(dir $@)
	sed "s/\.ENA([^)]*)/.ENA(1'b1)/" $< > $@
	@test $$(grep -c "\.ENA(1'b1)" $@) -eq $$(grep -c '^ *ICGx' $@) \
	  || { echo "not every clock gate of $< was opened"; rm -f $@; exit 1; }

# BENCH TOP
# The simulator's activity file has no window, so the top opens it at the window's start and ends the
# run at the window's end. The file is replaced only when its text changes, so that an edit elsewhere
# in this file rebuilds no simulation.
define POWER_BENCH
module power_bench;
  cowbell_tb cowbell_tb ();

  initial begin
    real from_ns;
    real to_ns;
    string path;
    if ($$value$$plusargs("activity=%s", path)) begin
      void'($$value$$plusargs("activity_from_ns=%f", from_ns));
      void'($$value$$plusargs("activity_to_ns=%f", to_ns));
      #(from_ns * 1ns);
      $$dumpfile(path);
      $$dumpvars(0, cowbell_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $$finish;
    end
  end
endmodule
endef

$(POWER)/power_bench.sv: tools/power.mk
	@mkdir -p $(POWER)
	$(file > $@.new,$(POWER_BENCH))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SIMULATION BUILDS
# Poppy builds in seconds and runs the idle test in seconds, but needs about ten minutes for each pass
# of the workload, so the workload runs in Verilator, which builds in ten to twelve minutes and runs
# both passes in two to four.
POWER_SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
                   --trace-saif --top-module power_bench -Itb -j $(POWER_THREADS)
POWER_SIM_FILES = $(POWER)/cells.v $(BENCH_MODELS) $(1) $(BENCH_TB) $(POWER)/power_bench.sv
POWER_SIM_INPUTS := $(POWER)/cells.v $(BENCH_MODELS) $(BENCH_TB) $(BENCH_HEADERS) $(POWER)/power_bench.sv

power_build = @mkdir -p $(dir $(3)); \
  $(1) $(POWER_SIM_FLAGS) -Mdir $(dir $(3)) -o power_bench $(call POWER_SIM_FILES,$(2)) \
    > $(dir $(3))build.log 2>&1 || { tail -20 $(dir $(3))build.log; exit 1; }

$(POWER)/poppy/power_bench: $(POWER)/cowbell.v $(POWER_SIM_INPUTS)
	$(call power_build,$(POPPY) verilate,$<,$@)

# At -O1 the traced pass runs nearly as fast as at the default level, and the compile is shorter.
$(POWER)/verilator/power_bench: $(POWER)/cowbell.v $(POWER_SIM_INPUTS)
	$(call power_build,$(VERILATOR) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",$<,$@)

$(POWER)/open_gates/poppy/power_bench: $(POWER)/open_gates/cowbell.v $(POWER_SIM_INPUTS)
	$(call power_build,$(POPPY) verilate,$<,$@)

# RUNS
# A run first goes through whole and must pass, which gives its window. It is then repeated with the
# activity file open over that window only. The file also holds the bench's own scopes, which the
# timer's reader refuses, so only the top's scope is kept. Its duration is the whole run, so the
# window's length is written there, after the core clock's toggles have shown that the counts cover
# the window (twice a period, within 1%).
power_pass = mkdir -p $(dir $(3)); $(1) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(3).new 2>&1; \
  last=$$(grep -v '^- ' $(3).new | tail -n 1); \
  if [ "$$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $(3).new; then \
    echo "FAIL  test=$(2) on $(1): $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $(3).new || echo "$$last")"; exit 1; \
  fi; mv $(3).new $(3); grep '^FIGURE' $(3)

power_window = from=$$(awk '$$1 == "FIGURE" && $$2 == "$(4)_from_ns" {print $$3}' $(3)); \
  to=$$(awk '$$1 == "FIGURE" && $$2 == "$(4)_to_ns" {print $$3}' $(3)); \
  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "no $(4) window in $(3)"; exit 1; fi; \
  $(1) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) +activity=$(5).raw +activity_from_ns=$$from \
    +activity_to_ns=$$to > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }; \
  if grep -q -e 'BENCH FAIL' -e '%Error' $(5).log || [ ! -s $(5).raw ]; then \
    echo "activity run of test=$(2) failed, see $(5).log"; exit 1; \
  fi; \
  window_ps=$$(awk -v from=$$from -v to=$$to 'BEGIN {printf "%d", (to - from) * 1000 + 0.5}'); \
  toggles=$$(awk '$$1 == "(core_clk" {sub(/.*[(]TC /, ""); sub(/[)].*/, ""); print; exit}' $(5).raw); \
  awk -v toggles=$$toggles -v window=$$window_ps -v period=$(BENCH_PERIOD_NS) \
    'BEGIN {expected = 2 * window / (1000 * period); \
      exit !(toggles > 0.99 * expected && toggles < 1.01 * expected)}' \
    || { echo "core_clk toggles $$toggles times in $(5).raw, not twice a period of $$from to $$to ns"; exit 1; }; \
  awk -v window=$$window_ps '/^[(]DURATION / {print "(DURATION " window ")"; next} \
    /^[(\/)]/ {print; next} /^ [(]INSTANCE / {keep = ($$2 == "power_bench")} keep' $(5).raw > $(5); \
  grep -q "^(DURATION $$window_ps)" $(5) || { echo "no duration in $(5).raw"; exit 1; }; \
  rm $(5).raw; echo "$(4) window $$from to $$to ns, $$toggles core_clk toggles"

$(POWER)/idle/run.log: $(POWER)/poppy/power_bench
	@$(call power_pass,$<,idle,$@)

$(POWER)/idle/activity.saif: $(POWER)/idle/run.log
	@$(call power_window,$(POWER)/poppy/power_bench,idle,$<,idle,$@)

$(POWER)/workload/run.log: $(POWER)/verilator/power_bench
	@$(call power_pass,$<,workload,$@)

$(POWER)/workload/activity.saif: $(POWER)/workload/run.log
	@$(call power_window,$(POWER)/verilator/power_bench,workload,$<,load,$@)

# With the gates open the idle test still passes in the same window, so the good run's window is used
# and the whole run is not repeated. A failing check inside the window still stops the run.
$(POWER)/open_gates/idle/activity.saif: $(POWER)/open_gates/poppy/power_bench $(POWER)/idle/run.log
	@mkdir -p $(dir $@)
	@$(call power_window,$<,idle,$(POWER)/idle/run.log,idle,$@)

# POWER
POWER_CHECK = LIBERTY="$(POWER_LIBS)" NETLIST=$(POWER)/cowbell.v SPEF=$(POWER)/cowbell.spef \
  CONSTRAINTS=$(POWER_CONSTRAINTS) SCOPE=power_bench/cowbell_tb/dut \
  LOAD_ACTIVITY=$(1) IDLE_ACTIVITY=$(2) REPORTS=$(3) $(STA) -no_init -no_splash -exit scripts/idle_power.tcl

POWER_INPUTS := $(POWER)/cowbell.v $(POWER)/cowbell.spef $(POWER_CONSTRAINTS) scripts/idle_power.tcl
POWER_LOAD := $(POWER)/workload/activity.saif
POWER_IDLE := $(POWER)/idle/activity.saif
POWER_IDLE_OPEN := $(POWER)/open_gates/idle/activity.saif

idle-power: $(POWER_INPUTS) $(POWER_LOAD) $(POWER_IDLE)
	$(call POWER_CHECK,$(POWER_LOAD),$(POWER_IDLE),$(POWER)/reports) > $(POWER)/idle_power.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)|Error' $(POWER)/idle_power.log; exit 1; }
	@sed -n '/^Window/,$$p' $(POWER)/idle_power.log

idle-power-bad: $(POWER_INPUTS) $(POWER_LOAD) $(POWER_IDLE_OPEN)
	@if $(call POWER_CHECK,$(POWER_LOAD),$(POWER_IDLE_OPEN),$(POWER)/open_gates/reports) \
	    > $(POWER)/open_gates/idle_power.log 2>&1; then \
	  echo "idle_power passed the netlist with open clock gates, which it must fail"; exit 1; \
	elif grep -q '^FAIL   idle_ratio' $(POWER)/open_gates/idle_power.log \
	    && ! grep -v '^FAIL   idle_ratio' $(POWER)/open_gates/idle_power.log | grep -q '^FAIL'; then \
	  grep '^FAIL' $(POWER)/open_gates/idle_power.log; \
	else \
	  echo "idle_power stopped on the open clock gates without the ratio failing"; \
	  grep -E '^(PASS|FAIL)|Error' $(POWER)/open_gates/idle_power.log | tail -5; exit 1; \
	fi

# B0
# The same check on the ECO's netlist and extraction, with the B0 constraints, in a folder of its own.
.PHONY: idle-power-b0
idle-power-b0: $(ECO)/cowbell.gds
	$(MAKE) --no-print-directory idle-power POWER=$(ECO)/power POWER_NETLIST=$(ECO)/cowbell.v \
	  POWER_SPEF=$(ECO)/cowbell.spef POWER_CONSTRAINTS=constraints/b0/func.sdc
