#!/bin/sh
# Traces the grade's surviving mutant in delivery.sv (record_write + 1, bit 1 stuck at 1) through the
# backpressure run at both periods. A copy of the RTL gets the mutation and, beside it, a shadow of
# the unmutated record counter; the copy counts starts that the shadow would refuse ("extra") and
# cycles where the mutant holds back a start that the shadow allows ("blocked"). Diagnosis only:
# nothing here is part of a build or a check.
#   scripts/mutant_room_trace.sh [folder]      (default build/mutant_room_trace)
set -e
out=${1:-build/mutant_room_trace}
rm -rf "$out" && mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
python3 - "$out/rtl/delivery.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
line = "        record_write <= record_write + 2'd1;"
if text.count(line) != 1:
    sys.exit("mutant_room_trace: the counter's line is not in delivery.sv once")
text = text.replace(line, "        record_write <= (record_write + 2'd1) | 2'b10;")
shadow = """
  // Shadow of the unmutated counter (diagnosis only)
  logic [1:0] shadow_write;
  always_ff @(posedge clk) begin
    if (rst) shadow_write <= '0;
    else if (start) shadow_write <= shadow_write + 2'd1;
  end
  wire [1:0] shadow_count = shadow_write - record_read;
  wire shadow_room = ({1'b0, queue_count} + {2'b0, shadow_count}) < 4'(QUEUE_ENTRIES);
  int n_extra, n_block, n_start;
  always_ff @(posedge clk) if (!rst) begin
    if (start) n_start <= n_start + 1;
    if (start && !shadow_room) n_extra <= n_extra + 1;
    if (~unit_active & |deliverable & credit_ok & shadow_room & !room_ok) n_block <= n_block + 1;
  end
  always @(n_start or n_extra or n_block)
    $display("TRACE starts=%0d extra=%0d blocked=%0d", n_start, n_extra, n_block);
endmodule
"""
end = text.rstrip().rfind("endmodule")
if end < 0:
    sys.exit("mutant_room_trace: no endmodule in delivery.sv")
open(path, "w").write(text[:end] + shadow.lstrip("\n") + text[end + len("endmodule"):])
EOF
rtl=""
for unit in cowbell_pkg sync_2ff reset_sync clock_gate sram_256x64 sram_256x256 clk_ctrl regs ring_node \
            splitter die_queue chan_arb landing_port landing delivery cowbell; do
  rtl="$rtl $out/rtl/$unit.sv"
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
  --top-module cowbell_tb -Itb -j 2 -DCOWBELL_DIES=4 -Mdir "$out/obj" -o cowbell_tb $rtl \
  sim/fakeram7_256x256.sv sim/fakeram_256x64.sv \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/cowbell_tb_pkg.sv tb/handshake_checker.sv tb/channel_sequencer.sv tb/channel_decoder.sv \
  tb/ftl_driver.sv tb/stream_monitor.sv tb/ring_master.sv tb/cowbell_tb.sv > "$out/build.log" 2>&1
for period in 1.111 1.0; do
  "$out/obj/cowbell_tb" +test=backpressure +period_ns=$period > "$out/backpressure_$period.log" 2>&1 || true
  echo "period $period ns: $(grep 'held back at once' "$out/backpressure_$period.log" | head -1)"
  echo "  $(grep '^TRACE' "$out/backpressure_$period.log" | tail -1)"
  echo "  $(grep -v '^TRACE' "$out/backpressure_$period.log" | grep -E 'BENCH (PASS|FAIL)' | head -1)"
done
