// Reset of the routed netlist from an unknown start, with its control outputs checked for X.
`timescale 1ns/1ps
module reset_x_tb;

  localparam realtime CORE_HIGH = 0.556;   // 1.111 ns, 900 MHz
  localparam realtime CORE_LOW = 0.555;
  localparam realtime RING_HALF = 5.0;     // 100 MHz
  localparam realtime RING_OFFSET = 0.37;
  localparam int RESET_CYCLES = 2;         // shortest pulse allowed on either reset pin
  localparam int CORE_SETTLE = 5;          // core valids and readies are low five cycles into a reset
  localparam int RING_SETTLE = 2;          // the ring node works two cycles after its reset
  localparam int RING_CHECK_CYCLES = 300;
  localparam int CONTROLS = 29;
  localparam int REPORT_LIMIT = 4;

  // PORTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         strm_tvalid;
  logic         strm_tready = 1'b1;
  logic [255:0] strm_tdata;
  logic         strm_tlast;
  logic [7:0]   strm_tid;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [31:0]  cpl_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  `define CHANNEL_SIGNALS(c) \
    logic        ch``c``_cmd_valid; \
    logic        ch``c``_cmd_ready = 1'b1; \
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

  // CONTROL OUTPUTS
  `define CHANNEL_CONTROLS(c) ch``c``_cmd_valid, ch``c``_rb_ready, ch``c``_dat_ready

  wire [CONTROLS-1:0] controls = {
    `CHANNEL_CONTROLS(0), `CHANNEL_CONTROLS(1), `CHANNEL_CONTROLS(2), `CHANNEL_CONTROLS(3),
    `CHANNEL_CONTROLS(4), `CHANNEL_CONTROLS(5), `CHANNEL_CONTROLS(6), `CHANNEL_CONTROLS(7),
    desc_ready, strm_tvalid, strm_tlast, cpl_valid, ring_out_valid
  };
  localparam int RING_CONTROL = 0;

  string names [CONTROLS];

  initial begin
    int index;
    index = CONTROLS;
    for (int channel = 0; channel < 8; channel++) begin
      names[--index] = $sformatf("ch%0d_cmd_valid", channel);
      names[--index] = $sformatf("ch%0d_rb_ready", channel);
      names[--index] = $sformatf("ch%0d_dat_ready", channel);
    end
    names[4] = "desc_ready";
    names[3] = "strm_tvalid";
    names[2] = "strm_tlast";
    names[1] = "cpl_valid";
    names[0] = "ring_out_valid";
  end

  // CLOCKS
  initial begin
    forever begin
      #(CORE_LOW) core_clk = 1'b1;
      #(CORE_HIGH) core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // RESETS
  // Both pins are low from the start and each rises after exactly RESET_CYCLES edges of its own clock.
  realtime core_release;
  realtime ring_release;
  bit core_checking;
  bit ring_checking;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release = $realtime;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = $realtime;
  end

  initial begin
    repeat (CORE_SETTLE) @(posedge core_clk);
    wait (core_rst_n);
    core_checking = 1'b1;
  end

  initial begin
    wait (ring_rst_n);
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // CHECKS
  longint samples;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];

  task automatic check(int first, int last);
    for (int index = first; index <= last; index++) begin
      samples++;
      assert (!$isunknown(controls[index]))
        else begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_count[index]++;
          if (unknown_count[index] <= REPORT_LIMIT) begin
            $error("%s is %b at %0.3f ns", names[index], controls[index], $realtime);
          end
        end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      check(RING_CONTROL + 1, CONTROLS - 1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check(RING_CONTROL, RING_CONTROL);
    end
  end

  // RUN
  initial begin
    int unknown_outputs;
    longint core_cycles;

    wait (ring_checking);
    core_cycles = 0;
    fork
      forever @(posedge core_clk) core_cycles++;
      repeat (RING_CHECK_CYCLES) @(posedge ring_clk);
    join_any
    disable fork;
    @(negedge ring_clk);

    $display("core_rst_n rose at %0.3f ns, ring_rst_n at %0.3f ns", core_release, ring_release);
    $display("%0d samples of %0d control outputs over %0d ring and %0d core cycles", samples, CONTROLS,
             RING_CHECK_CYCLES, core_cycles);
    unknown_outputs = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] != 0) begin
        unknown_outputs++;
        $display("%s unknown in %0d samples, first at %0.3f ns", names[index], unknown_count[index],
                 first_unknown[index]);
      end
    end

    assert (samples > longint'(CONTROLS) * RING_CHECK_CYCLES)
      else $error("only %0d samples taken", samples);
    if (unknown_outputs == 0 && samples > longint'(CONTROLS) * RING_CHECK_CYCLES) begin
      $display("RESET X PASS: no control output unknown after reset");
    end else begin
      $error("RESET X FAIL: %0d of %0d control outputs unknown after reset", unknown_outputs, CONTROLS);
    end
    $finish;
  end

endmodule
