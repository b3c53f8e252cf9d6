// Scan shift through all sixteen chains of the routed netlist at once.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;       // shift at 100 MHz on both clocks
  localparam realtime RING_OFFSET = 3.3;   // ring_clk edges fall between core_clk edges
  localparam int RING_CHAIN = SCAN_CHAINS - 1;
  localparam int REPORT_LIMIT = 8;

  // PORTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         strm_tvalid;
  logic         strm_tready = 1'b0;
  logic [255:0] strm_tdata;
  logic         strm_tlast;
  logic [7:0]   strm_tid;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [31:0]  cpl_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  `define CHANNEL_SIGNALS(c) \
    logic        ch``c``_cmd_valid; \
    logic        ch``c``_cmd_ready = 1'b0; \
    logic [63:0] ch``c``_cmd_data; \
    logic        ch``c``_rb_valid = 1'b0; \
    logic        ch``c``_rb_ready; \
    logic [15:0] ch``c``_rb_data = '0; \
    logic        ch``c``_dat_valid = 1'b0; \
    logic        ch``c``_dat_ready; \
    logic [63:0] ch``c``_dat_data = '0; \
    logic        ch``c``_dat_last = 1'b0; \
    logic        ch``c``_dat_err = 1'b0;

  `CHANNEL_SIGNALS(0)
  `CHANNEL_SIGNALS(1)
  `CHANNEL_SIGNALS(2)
  `CHANNEL_SIGNALS(3)
  `CHANNEL_SIGNALS(4)
  `CHANNEL_SIGNALS(5)
  `CHANNEL_SIGNALS(6)
  `CHANNEL_SIGNALS(7)

  cowbell dut (.*);

  // CLOCKS
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // PATTERN
  // One 32-bit Galois LFSR a chain, each from its own seed, so that a chain swapped with another or
  // shorter by one flip-flop shows mismatches in about half of its bits.
  int unsigned seed = 1;
  int longest;
  int pattern_length;
  bit sent [SCAN_CHAINS][$];

  function automatic int unsigned lfsr_step(int unsigned state);
    return (state >> 1) ^ ((state & 1) ? 32'h8020_0003 : 32'h0);
  endfunction

  // CHECKS
  longint compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int unknowns [SCAN_CHAINS];

  // Drives a bit after every falling edge and compares once the chain's length has been shifted.
  task automatic shift_domain(ref logic clock, input int first, input int last);
    int unsigned state [SCAN_CHAINS];
    int cycles;
    cycles = pattern_length;
    for (int chain = first; chain <= last; chain++) begin
      state[chain] = seed * 32'h9E37_79B9 + 32'h0101_0101 * (chain + 1);
      if (SCAN_LENGTH[chain] + pattern_length > cycles) begin
        cycles = SCAN_LENGTH[chain] + pattern_length;
      end
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        int age;
        bit expected;
        age = cycle - SCAN_LENGTH[chain];
        if (age >= 0 && age < pattern_length) begin
          expected = sent[chain][age] ^ SCAN_INVERTS[chain];
          compared[chain]++;
          assert (scan_out[chain] === expected)
            else begin
              if ($isunknown(scan_out[chain])) begin
                unknowns[chain]++;
              end else begin
                mismatches[chain]++;
              end
              if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT) begin
                $error("chain %0d: scan_out is %b after %0d shifts, expected %b (bit %0d of the pattern)",
                       chain, scan_out[chain], cycle, expected, age);
              end
            end
        end
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
      @(posedge clock);
      @(negedge clock);
    end
  endtask

  // SHIFT
  initial begin
    longint total;
    int failed_chains;

    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    foreach (SCAN_LENGTH[chain]) begin
      if (SCAN_LENGTH[chain] > longest) begin
        longest = SCAN_LENGTH[chain];
      end
    end
    pattern_length = longest + 256;
    $display("shifting %0d bits through %0d chains, longest %0d, seed %0d", pattern_length, SCAN_CHAINS,
             longest, seed);

    fork
      shift_domain(core_clk, 0, RING_CHAIN - 1);
      shift_domain(ring_clk, RING_CHAIN, RING_CHAIN);
    join

    // RESULTS
    total = 0;
    failed_chains = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      total += compared[chain];
      assert (compared[chain] == pattern_length)
        else $error("chain %0d: %0d bits compared, expected %0d", chain, compared[chain], pattern_length);
      if (mismatches[chain] || unknowns[chain] || compared[chain] != pattern_length) begin
        failed_chains++;
      end
      $display("chain %2d: length %4d, %s, %0d bits compared, %0d wrong, %0d unknown", chain,
               SCAN_LENGTH[chain], SCAN_INVERTS[chain] ? "inverting" : "non-inverting", compared[chain],
               mismatches[chain], unknowns[chain]);
    end

    if (failed_chains == 0 && total == longint'(SCAN_CHAINS) * pattern_length) begin
      $display("SCAN SHIFT PASS: %0d bits compared in %0d chains", total, SCAN_CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d bits compared", failed_chains, SCAN_CHAINS,
             total);
    end
    $finish;
  end

endmodule
