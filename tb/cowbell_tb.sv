// Self-checking top-level testbench of Cowbell-FRS.
module cowbell_tb;
  import cowbell_tb_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n;

  string        test;
  longint       max_cycles = 400000;
  random_stream rng;                    // the main process's own

  // DESCRIPTOR, STREAM AND COMPLETION PORTS
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         strm_tvalid;
  logic         strm_tready;
  logic [255:0] strm_tdata;
  logic         strm_tlast;
  logic [7:0]   strm_tid;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;

  // CHANNEL PORTS
  logic          cmd_valid[8];
  logic          cmd_ready[8];
  logic [63:0]   cmd_data[8];
  logic          rb_valid[8];
  logic          rb_ready[8];
  logic [15:0]   rb_data[8];
  logic          dat_valid[8];
  logic          dat_ready[8];
  logic [63:0]   dat_data[8];
  logic          dat_last[8];
  logic          dat_err[8];
  logic          dataout_push[8];
  unit_address_t dataout_address[8];

  // RING AND TEST PORTS
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  // DESIGN
  `define CHANNEL_PORTS(c) \
    .ch``c``_cmd_valid (cmd_valid[c]), \
    .ch``c``_cmd_ready (cmd_ready[c]), \
    .ch``c``_cmd_data  (cmd_data[c]), \
    .ch``c``_rb_valid  (rb_valid[c]), \
    .ch``c``_rb_ready  (rb_ready[c]), \
    .ch``c``_rb_data   (rb_data[c]), \
    .ch``c``_dat_valid (dat_valid[c]), \
    .ch``c``_dat_ready (dat_ready[c]), \
    .ch``c``_dat_data  (dat_data[c]), \
    .ch``c``_dat_last  (dat_last[c]), \
    .ch``c``_dat_err   (dat_err[c]),

  cowbell dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    `CHANNEL_PORTS(0)
    `CHANNEL_PORTS(1)
    `CHANNEL_PORTS(2)
    `CHANNEL_PORTS(3)
    `CHANNEL_PORTS(4)
    `CHANNEL_PORTS(5)
    `CHANNEL_PORTS(6)
    `CHANNEL_PORTS(7)
    .strm_tvalid    (strm_tvalid),
    .strm_tready    (strm_tready),
    .strm_tdata     (strm_tdata),
    .strm_tlast     (strm_tlast),
    .strm_tid       (strm_tid),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  `undef CHANNEL_PORTS

  // RESET WINDOWS
  // Core ports must be quiet once five edges have seen core_rst_n low, and stay quiet for the 40
  // edges after it rises while the reset is stretched inside.
  localparam int DROP_EDGES = 5;
  localparam int STRETCH_EDGES = 40;
  localparam int READY_EDGES = 8;

  int   low_edges = 0;
  int   high_edges = 1000000;
  int   pulse_edges = 0;
  bit   desc_ready_seen = 0;
  bit   desc_offered = 0;
  logic core_quiet;
  logic core_skip;

  assign core_quiet = !core_rst_n ? low_edges >= DROP_EDGES :
                      high_edges < STRETCH_EDGES && pulse_edges + high_edges >= DROP_EDGES;
  assign core_skip = !core_rst_n || high_edges <= STRETCH_EDGES;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      low_edges <= low_edges + 1;
      pulse_edges <= low_edges + 1;
      high_edges <= 0;
      desc_ready_seen <= 0;
      desc_offered <= 0;
    end else begin
      low_edges <= 0;
      if (high_edges < 1000000)
        high_edges <= high_edges + 1;
      if (desc_ready === 1'b1 && !desc_ready_seen && high_edges >= 3) begin
        desc_ready_seen <= 1;
        $display("cowbell_tb: desc_ready rose %0d cycles after core_rst_n", high_edges + 1);
      end
      if (desc_valid === 1'b1 && high_edges < STRETCH_EDGES + READY_EDGES)
        desc_offered <= 1;
      if (high_edges == STRETCH_EDGES + READY_EDGES && desc_offered && !desc_ready_seen &&
          desc_ready !== 1'b1)
        bench_error($sformatf("an offered descriptor was not taken within %0d cycles of core_rst_n rising",
                              STRETCH_EDGES + READY_EDGES));
    end
  end

  // OUTSIDE WORLD
  ftl_driver u_ftl (
    .rst_n      (core_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  stream_monitor u_stream (
    .rst_n       (core_rst_n),
    .strm_tvalid (strm_tvalid),
    .strm_tready (strm_tready),
    .strm_tdata  (strm_tdata),
    .strm_tlast  (strm_tlast),
    .strm_tid    (strm_tid),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data)
  );

  ring_master u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  for (genvar c = 0; c < 8; c++) begin : channel
    channel_sequencer #(.CHANNEL(c)) u_sequencer (
      .rst_n           (core_rst_n),
      .cmd_valid       (cmd_valid[c]),
      .cmd_ready       (cmd_ready[c]),
      .cmd_data        (cmd_data[c]),
      .rb_valid        (rb_valid[c]),
      .rb_ready        (rb_ready[c]),
      .rb_data         (rb_data[c]),
      .dataout_push    (dataout_push[c]),
      .dataout_address (dataout_address[c])
    );

    channel_decoder #(.CHANNEL(c)) u_decoder (
      .rst_n           (core_rst_n),
      .dataout_push    (dataout_push[c]),
      .dataout_address (dataout_address[c]),
      .dat_valid       (dat_valid[c]),
      .dat_ready       (dat_ready[c]),
      .dat_data        (dat_data[c]),
      .dat_last        (dat_last[c]),
      .dat_err         (dat_err[c])
    );

    handshake_checker #(.WIDTH(64), .NAME("ch_cmd")) u_cmd_check (
      .clk   (core_clk),
      .quiet (core_quiet),
      .skip  (core_skip),
      .valid (cmd_valid[c]),
      .ready (cmd_ready[c]),
      .data  (cmd_data[c])
    );

    handshake_checker #(.WIDTH(16), .NAME("ch_rb"), .QUIET_VALID(0), .QUIET_READY(1)) u_rb_check (
      .clk   (core_clk),
      .quiet (core_quiet),
      .skip  (core_skip),
      .valid (rb_valid[c]),
      .ready (rb_ready[c]),
      .data  (rb_data[c])
    );

    handshake_checker #(.WIDTH(66), .NAME("ch_dat"), .QUIET_VALID(0), .QUIET_READY(1)) u_dat_check (
      .clk   (core_clk),
      .quiet (core_quiet),
      .skip  (core_skip),
      .valid (dat_valid[c]),
      .ready (dat_ready[c]),
      .data  ({dat_err[c], dat_last[c], dat_data[c]})
    );
  end

  handshake_checker #(.WIDTH(128), .NAME("desc"), .QUIET_VALID(0), .QUIET_READY(1)) u_desc_check (
    .clk   (core_clk),
    .quiet (core_quiet),
    .skip  (core_skip),
    .valid (desc_valid),
    .ready (desc_ready),
    .data  (desc_data)
  );

  handshake_checker #(.WIDTH(265), .NAME("strm")) u_strm_check (
    .clk   (core_clk),
    .quiet (core_quiet),
    .skip  (core_skip),
    .valid (strm_tvalid),
    .ready (strm_tready),
    .data  ({strm_tid, strm_tlast, strm_tdata})
  );

  handshake_checker #(.WIDTH(32), .NAME("cpl")) u_cpl_check (
    .clk   (core_clk),
    .quiet (core_quiet),
    .skip  (core_skip),
    .valid (cpl_valid),
    .ready (cpl_ready),
    .data  (cpl_data)
  );

  // CLOCKS
  initial begin : core_clock
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps - period_ps / 2) * 1ps) core_clk = 1'b1;
      #((period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  end

  // The ring clock starts at a phase drawn from the seed, unrelated to the core clock.
  initial begin : ring_clock
    random_stream phase_rng;
    int           phase_ps;
    phase_rng = new(600);
    phase_ps = phase_rng.range(137, 9137);
    #(phase_ps * 1ps);
    forever begin
      #5ns ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
    end
  end

  // HELD-BACK HEAD
  // With four trackers, each tracked die of channel 0 holds two operations of its command when an
  // untracked die gets a new command, and each tracked die's third operation comes after it.
  task automatic run_heldback(int channel = 0);
    unit_address_t units [4][3];
    cfg.read_min = 200;
    cfg.read_max = 400;
    for (int d = 0; d < 4; d++) begin
      for (int u = 0; u < 3; u++)
        units[d][u] = address(channel, d, 0, 12'h40 + d, 1 + u, 0);
      wait_tag(d);
      model.reserve(d);
    end
    wait_tag(4);
    model.reserve(4);
    for (int d = 0; d < 4; d++)
      for (int u = 0; u < 2; u++)
        descriptor_queue.push_back(make_descriptor(d, u, 2, units[d][u]));
    descriptor_queue.push_back(make_descriptor(4, 0, 0, address(channel, 4, 0, 12'h50, 1, 0)));
    for (int d = 0; d < 4; d++)
      descriptor_queue.push_back(make_descriptor(d, 2, 2, units[d][2]));
    wait_done();
    end_checks();
  endtask

  // AGE HOLD
  // With fewer trackers than dies, a die held in a long read keeps its queued operations waiting
  // while many later operations open on the same channel, so the splitter must hold new openings.
  task automatic run_agehold(int channel = 0);
    cfg.read_min = 30;
    cfg.read_max = 100;
    cfg.read_once[channel][0] = 30000;
    send_command(0, '{address(channel, 0, 0, 12'h100, 1, 0)});
    send_command(1, '{address(channel, 0, 0, 12'h101, 1, 0)});
    send_command(2, '{address(channel, 0, 0, 12'h102, 1, 0)});
    send_command(3, '{address(channel, 0, 0, 12'h103, 1, 0)});
    for (int i = 0; i < 90; i++) begin
      send_command(4 + i, '{address(channel, 1 + i % 7, i % 4, 12'h200 + i, 2, 0)});
      if (i % 8 == 0)
        send_command(100 + i, '{address((channel + 1 + i % 7) % 8, i % 8, 0, 12'h300 + i, 3, 0)});
    end
    wait_done();
    end_checks();
  endtask

  // AGE HOLD WITH THE OLDEST OPERATION OPEN
  // The oldest operation stays open in the splitter while 64 others open on its channel.
  task automatic run_ageopen(int channel = 0);
    cfg.read_min = 30;
    cfg.read_max = 100;
    reg_write(REG_MERGE_IDLE, 32'd3000);
    send_command(0, '{address(channel, 0, 0, 12'h100, 1, 0)});
    for (int i = 0; i < 64; i++)
      send_command(4 + i, '{address(channel, 1 + i % 3, 0, 12'h200 + i, 2, 0)});
    send_command(90, '{address(channel, 0, 1, 12'h180, 4, 0)});
    send_command(91, '{address((channel + 2) % 8, 5, 1, 12'h181, 4, 0)});
    wait_done();
    end_checks();
  endtask

  // RUN END
  task automatic end_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("BENCH FAIL %s", reason);
    $finish;
  endtask

  // A failing check stops the run a little later, so that related messages are printed too.
  int stop_countdown = 64;

  // The models of the outside world share the reference model and the run's settings, so they
  // step one after another from this one process, ahead of the watchdog. As separate processes of
  // one edge they would run in an order that the simulator picks, and that order follows the netlist.
  `define STEP_CHANNEL(c) \
    channel[c].u_sequencer.step(); \
    channel[c].u_decoder.step();

  always @(posedge core_clk) begin
    u_stream.step();
    `STEP_CHANNEL(0)
    `STEP_CHANNEL(1)
    `STEP_CHANNEL(2)
    `STEP_CHANNEL(3)
    `STEP_CHANNEL(4)
    `STEP_CHANNEL(5)
    `STEP_CHANNEL(6)
    `STEP_CHANNEL(7)
    u_ftl.step();

    if (error_count > 0) begin
      stop_countdown--;
      if (stop_countdown == 0)
        end_fail(first_error);
    end
    if (core_cycle - progress_cycle == cfg.watchdog_cycles) begin
      $display("watchdog: no transfer for %0d cycles; outstanding work:", cfg.watchdog_cycles);
      model.report_missing();
      cfg.dump_state = 1;
    end
    if (core_cycle - progress_cycle > cfg.watchdog_cycles + 2)
      end_fail($sformatf("watchdog: no progress for %0d cycles", cfg.watchdog_cycles));
    if (core_cycle > max_cycles)
      end_fail($sformatf("run passed its limit of %0d cycles", max_cycles));
    if (core_cycle % 50000 == 0 && core_cycle > 0)
      $display("cowbell_tb: cycle %0d, %0d units and %0d commands done", core_cycle, model.run_units,
               model.run_commands);
  end

  `undef STEP_CHANNEL

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [1:0] kind, output logic [31:0] value);
    bit lost;
    u_ring.access(write, addr, data, kind, value, lost);
    if (lost)
      bench_error($sformatf("ring access to 0x%03h lost without a ring reset", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    logic [1:0] kind;
    reg_access(0, addr, 32'h0, kind, value);
    if (kind != RING_RESPONSE)
      bench_error($sformatf("read of 0x%03h answered with type %0d", addr, kind));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0]  kind;
    logic [31:0] value;
    reg_access(1, addr, data, kind, value);
    if (kind != RING_RESPONSE)
      bench_error($sformatf("write of 0x%03h answered with type %0d", addr, kind));
    else if (value !== data)
      bench_error($sformatf("write response of 0x%03h carries 0x%08h, not the written 0x%08h",
                            addr, value, data));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      bench_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr,
                            value, expected, mask));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr);
    logic [1:0]  kind;
    logic [31:0] value;
    reg_access(write, addr, 32'h5A5A0000 | 32'(addr), kind, value);
    if (kind != RING_ERROR)
      bench_error($sformatf("%s of 0x%03h answered with type %0d, expected an error response",
                            write ? "write" : "read", addr, kind));
    else if (!write && value !== 32'h0)
      bench_error($sformatf("error response to a read of 0x%03h carries 0x%08h", addr, value));
  endtask

  // WORK
  function automatic unit_address_t address(int channel, int die, int plane, int block, int page,
                                            int upos);
    return '{channel: 3'(channel), die: 3'(die), plane: 2'(plane), block: 12'(block),
             page: 9'(page), upos: 2'(upos)};
  endfunction

  task automatic wait_tag(int tag);
    while (!model.tag_free(tag))
      @(posedge core_clk);
  endtask

  task automatic send_command(int tag, unit_address_t units[$]);
    wait_tag(tag);
    model.reserve(tag);
    foreach (units[i])
      descriptor_queue.push_back(make_descriptor(tag, i, units.size() - 1, units[i]));
  endtask

  task automatic wait_done(int limit = 300000);
    int waited = 0;
    while (!(model.idle() && !u_ftl.busy() && cfg.commands_left == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_error("work did not finish");
        model.report_missing();
        return;
      end
    end
  endtask

  task automatic wait_units(int count);
    while (model.run_units < count && !(model.idle() && cfg.commands_left == 0))
      @(posedge core_clk);
  endtask

  task automatic random_traffic(int commands);
    cfg.traffic_on = 1;
    cfg.commands_left = commands;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Work sent before a core reset is dropped with the block's state.
  task automatic core_reset_fall();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    $display("cowbell_tb: core_rst_n falls after cycle %0d", core_cycle);
    model.flush();
    descriptor_queue.delete();
    u_ftl.flush();
    cfg.traffic_on = 0;
    cfg.commands_left = 0;
    cfg.injected.delete();
    cfg.expected_events = '0;
  endtask

  task automatic core_reset_rise();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("cowbell_tb: core_rst_n rises after cycle %0d", core_cycle);
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_fall();
    core_cycles(low_cycles);
    core_reset_rise();
  endtask

  task automatic wait_core_ready();
    while (!(core_rst_n && high_edges > STRETCH_EDGES + READY_EDGES))
      @(posedge core_clk);
  endtask

  // With clock gating on and nothing offered, every region stops, and an input's ready is low while
  // its region is stopped.
  task automatic check_readies_stopped(int cycles, string phase);
    repeat (cycles) begin
      @(posedge core_clk);
      if (desc_ready !== 1'b0)
        bench_error($sformatf("desc_ready high %s", phase));
      for (int c = 0; c < 8; c++) begin
        if (rb_ready[c] !== 1'b0)
          bench_error($sformatf("ch%0d_rb_ready high %s", c, phase));
        if (dat_ready[c] !== 1'b0)
          bench_error($sformatf("ch%0d_dat_ready high %s", c, phase));
      end
    end
  endtask

  task automatic check_outputs_quiet(int cycles, string phase);
    repeat (cycles) begin
      @(posedge core_clk);
      if (strm_tvalid !== 1'b0 || cpl_valid !== 1'b0)
        bench_error($sformatf("stream or completion valid rose %s", phase));
      for (int c = 0; c < 8; c++)
        if (cmd_valid[c] !== 1'b0)
          bench_error($sformatf("ch%0d_cmd_valid rose %s", c, phase));
    end
  endtask

  // Counters, events and failures against the model, once all work has finished.
  task automatic end_checks(logic [31:0] die_failed_lo = 0, logic [31:0] die_failed_hi = 0);
    wait_done();
    check_outputs_quiet(200, "after all work finished");
    reg_expect(REG_UNITS, 32'(model.units_streamed));
    reg_expect(REG_COMMANDS, 32'(model.commands_completed));
    reg_expect(REG_ERROR_UNITS, 32'(model.error_units));
    reg_expect(REG_EVENTS, 32'(cfg.expected_events), 32'h7);
    reg_expect(REG_DIE_FAILED_LO, die_failed_lo);
    reg_expect(REG_DIE_FAILED_HI, die_failed_hi);
  endtask

  task automatic summary();
    $display("cowbell_tb: %0d units and %0d commands checked, %0d cycles", model.run_units,
             model.run_commands, core_cycle);
    $display("cowbell_tb: commands sent: %0d array reads (%0d two-plane), %0d cache reads, %0d cache ends, %0d data-outs",
             cfg.op_total(0), cfg.multi_total(), cfg.op_total(1), cfg.op_total(2), cfg.op_total(3));
  endtask

  // START
  task automatic start_up();
    core_cycles(20);
    u_ring.wait_cycles(3);
    u_ring.release_reset();
    core_reset_rise();
    wait_core_ready();
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // WORKLOAD
  task automatic run_workload();
    realtime load_from;
    real     per_unit;
    cfg.read_min = 60;
    cfg.read_max = 300;
    cfg.cache_min = 4;
    cfg.cache_max = 12;
    cfg.dat_gap_percent = 1;
    cfg.dat_start_min = 2;
    cfg.dat_start_max = 10;
    cfg.percent_single = 10;
    cfg.max_units = 24;
    cfg.percent_next_upos = 0;
    cfg.percent_other_plane = 0;
    cfg.percent_next_page = 0;
    cfg.percent_next_channel = 100;
    cfg.max_outstanding = 8;
    cfg.interleave = 2;
    load_from = $realtime;
    random_traffic(16);
    wait_done();
    $display("FIGURE load_from_ns %0.1f", load_from / 1ns);
    $display("FIGURE load_to_ns %0.1f", $realtime / 1ns);
    if (model.backlog_pairs < 50) begin
      bench_error($sformatf("the stream was backlogged for only %0d unit pairs", model.backlog_pairs));
    end else begin
      per_unit = real'(model.backlog_cycles) / real'(model.backlog_pairs);
      $display("cowbell_tb: %0d backlogged unit pairs, worst start-to-start %0d cycles",
               model.backlog_pairs, model.backlog_worst);
      $display("FIGURE stream_cycles_per_unit %0.2f", per_unit);
      if (per_unit > 128.0)
        bench_error($sformatf("stream takes %0.2f cycles a unit while backlogged", per_unit));
    end
    end_checks();
  endtask

  // IDLE
  task automatic run_idle();
    logic [1:0]  kind;
    logic [31:0] value;
    realtime     idle_from;

    // RESET VALUES
    cfg.ring_foreign_percent = 30;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h7);
    reg_expect(REG_MERGE_IDLE, 32'h20);
    reg_expect(REG_READY_TIMEOUT, 32'h400);
    reg_expect(REG_DIE_FAILED_LO, 32'h0);
    reg_expect(REG_DIE_FAILED_HI, 32'h0);
    reg_expect(REG_LAST_FAIL, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);
    reg_expect(REG_UNITS, 32'h0);
    reg_expect(REG_COMMANDS, 32'h0);
    reg_expect(REG_ERROR_UNITS, 32'h0);

    // UNMAPPED ADDRESSES
    reg_expect_error(0, 12'h02C);
    reg_expect_error(0, 12'h100);
    reg_expect_error(1, 12'h030);
    reg_expect_error(0, 12'hFFC);

    // READ-ONLY AND WRITE-ONE-TO-CLEAR
    reg_write(REG_ID, 32'h0);
    reg_write(REG_UNITS, 32'h1234);
    reg_write(REG_LAST_FAIL, 32'hFFFFFFFF);
    reg_write(REG_DIE_FAILED_LO, 32'hFFFFFFFF);
    reg_write(REG_DIE_FAILED_HI, 32'hFFFFFFFF);
    reg_write(REG_EVENTS, 32'hFFFFFFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_UNITS, 32'h0);
    reg_expect(REG_LAST_FAIL, 32'h0);
    reg_expect(REG_DIE_FAILED_LO, 32'h0);
    reg_expect(REG_DIE_FAILED_HI, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);

    // READ-WRITE FIELDS
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'h2, 32'h7);
    reg_write(REG_CTRL, 32'h7);
    reg_write(REG_MERGE_IDLE, 32'h1234);
    reg_expect(REG_MERGE_IDLE, 32'h1234, 32'hFFFF);
    reg_write(REG_MERGE_IDLE, 32'h20);
    reg_write(REG_READY_TIMEOUT, 32'hABC);
    reg_expect(REG_READY_TIMEOUT, 32'hABC, 32'hFFF);
    reg_write(REG_READY_TIMEOUT, 32'h400);
    reg_expect(REG_CTRL, 32'h7, 32'h7);

    // SECOND REQUEST DROPPED
    u_ring.access_pair(REG_ID, REG_MERGE_IDLE, 32'h55, kind, value);
    if (kind != RING_RESPONSE || value !== ID_VALUE)
      bench_error($sformatf("first of two requests answered with type %0d data 0x%08h", kind,
                            value));
    u_ring.wait_cycles(60);
    reg_expect(REG_MERGE_IDLE, 32'h20, 32'hFFFF);
    if (u_ring.passed < 20)
      bench_error($sformatf("only %0d ring words passed through", u_ring.passed));

    // IDLE WINDOW
    cfg.ring_foreign_percent = 0;
    u_ring.wait_cycles(10);
    idle_from = $realtime;
    check_outputs_quiet(100, "while idle");
    fork
      check_outputs_quiet(3900, "while idle");
      check_readies_stopped(3900, "while every region is idle");
    join
    $display("FIGURE idle_from_ns %0.1f", idle_from / 1ns);
    $display("FIGURE idle_to_ns %0.1f", $realtime / 1ns);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h7);
    end_checks();
  endtask

  // LATENCY
  task automatic run_latency();
    unit_address_t units[$];
    int            merge_idle;
    longint        delay;
    cfg.read_min = 40;
    cfg.read_max = 120;
    cfg.dat_gap_percent = 3;
    merge_idle = 32;
    for (int i = 0; i < 24; i++) begin
      if (i == 16) begin
        merge_idle = 100;
        reg_write(REG_MERGE_IDLE, 32'(merge_idle));
      end
      units = '{address(rng.range(0, 7), rng.range(0, 7), rng.range(0, 3),
                        rng.range(0, 4095), rng.range(0, 511), rng.range(0, 3))};
      send_command(i, units);
      wait_done();
      delay = cfg.last_array_read_cycle[units[0].channel] - model.last_descriptor_cycle;
      if (delay < merge_idle)
        bench_error($sformatf("array read %0d cycles after its only descriptor, before MERGE_IDLE %0d",
                              delay, merge_idle));
    end
    if (model.latency_samples < 20) begin
      bench_error($sformatf("only %0d units measured for latency", model.latency_samples));
    end else begin
      $display("FIGURE land_to_stream_cycles %0d", model.latency_worst);
      if (model.latency_worst > 10)
        bench_error($sformatf("first stream beat %0d cycles after the last landing beat",
                              model.latency_worst));
    end
    end_checks();
  endtask

  // CORE RESET
  task automatic run_core_reset();
    bit short_done;
    logic [1:0]    kind;
    logic [31:0]   value;
    unit_address_t units[$];
    int            busy_channels;
    int            waited;

    reg_write(REG_CTRL, 32'h5);
    reg_write(REG_MERGE_IDLE, 32'h11);
    reg_write(REG_READY_TIMEOUT, 32'h7FF);
    cfg.read_min = 40;
    cfg.read_max = 160;
    cfg.dat_gap_percent = 50;
    cfg.percent_single = 60;
    cfg.max_outstanding = 48;
    cfg.interleave = 6;
    random_traffic(120);

    // MID-TRAFFIC
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      busy_channels = 0;
      for (int c = 0; c < 8; c++)
        if (cfg.dataout_outstanding[c] > 0)
          busy_channels++;
    end while (!(busy_channels >= (waited < 20000 ? 4 : 1) && model.in_unit &&
                 model.units_streamed >= 8) && waited < 40000);
    if (busy_channels == 0 || !model.in_unit || model.units_streamed < 8)
      bench_error("traffic never had units landing while the stream was busy");
    $display("cowbell_tb: core reset with %0d channels landing and %0d units streamed",
             busy_channels, model.run_units);

    // RESET
    core_reset_fall();
    u_ring.wait_cycles(6);
    reg_expect_error(0, REG_ID);
    reg_expect_error(1, REG_CTRL);
    reg_expect_error(0, REG_UNITS);
    units = '{address(3, 2, 1, 12'h0AB, 200, 1), address(3, 2, 1, 12'h0AB, 200, 2)};
    send_command(7, units);
    core_cycles(rng.range(0, 20));
    core_reset_rise();

    // FIRST ACCESS AFTER THE RESET
    reg_access(0, REG_CTRL, 32'h0, kind, value);
    if (kind == RING_RESPONSE && value !== 32'h7)
      bench_error($sformatf("CTRL reads 0x%08h right after the core reset", value));
    if (kind == RING_ERROR && value !== 32'h0)
      bench_error($sformatf("error response to a read carries 0x%08h", value));
    wait_core_ready();
    reg_expect(REG_CTRL, 32'h7);
    reg_expect(REG_MERGE_IDLE, 32'h20);
    reg_expect(REG_READY_TIMEOUT, 32'h400);
    reg_expect(REG_DIE_FAILED_LO, 32'h0);
    reg_expect(REG_DIE_FAILED_HI, 32'h0);
    reg_expect(REG_LAST_FAIL, 32'h0);
    reg_expect(REG_EVENTS, 32'h0);

    // SHORT CORE RESET DURING A RING ACCESS
    // A two-cycle core reset while the ring node waits for the core must still end the access,
    // with either answer, and the next access must be answered too.
    short_done = 0;
    fork
      begin
        logic [1:0]  short_kind;
        logic [31:0] short_value;
        bit          lost;
        u_ring.access(0, REG_ID, 32'h0, short_kind, short_value, lost);
        if (lost)
          bench_error("a ring access during a short core reset was lost");
        else if (short_kind == RING_RESPONSE && short_value !== ID_VALUE)
          bench_error($sformatf("ID reads 0x%08h across a short core reset", short_value));
        short_done = 1;
      end
    join_none
    while (!u_ring.own_sent)
      @(posedge ring_clk);
    u_ring.wait_cycles(rng.range(0, 2));
    core_reset_pulse(2);
    for (int wait_count = 0; wait_count < 4000 && !short_done; wait_count++)
      @(posedge core_clk);
    if (!short_done)
      bench_error("no answer to a ring access during a short core reset");
    wait_core_ready();
    reg_expect(REG_ID, ID_VALUE);

    random_traffic(30);
    end_checks();
  endtask

  // RING RESET
  task automatic run_ring_reset();
    logic [1:0]  kind;
    logic [31:0] value;
    logic [31:0] written;
    int          lost_count = 0;
    cfg.read_min = 40;
    cfg.read_max = 200;
    cfg.ring_foreign_percent = 25;
    random_traffic(20);
    for (int round = 0; round < 3; round++) begin
      wait_units(15 * (round + 1));
      written = 32'h30 + 32'(round);
      fork
        begin
          logic [1:0]  lost_kind;
          logic [31:0] lost_value;
          bit          lost;
          u_ring.access(1, REG_MERGE_IDLE, written, lost_kind, lost_value, lost);
          if (lost)
            lost_count++;
        end
      join_none
      while (!u_ring.own_sent)
        @(posedge ring_clk);
      u_ring.wait_cycles(rng.range(0, 3));
      u_ring.assert_reset();
      u_ring.wait_cycles(rng.range(2, 5));
      u_ring.release_reset();

      // FIRST RING CYCLE AFTER THE RESET
      reg_access(0, REG_ID, 32'h0, kind, value);
      if (u_ring.own_first_cycle != 2)
        bench_error($sformatf("testbench sent the first access %0d ring cycles after the reset",
                              u_ring.own_first_cycle));
      if (kind != RING_RESPONSE || value !== ID_VALUE)
        bench_error($sformatf("first access after the ring reset answered with type %0d data 0x%08h",
                              kind, value));
      reg_read(REG_MERGE_IDLE, value);
      if (value[15:0] != 16'h20 && value[15:0] != written[15:0])
        bench_error($sformatf("MERGE_IDLE reads 0x%08h after a write cut by the ring reset", value));
      reg_write(REG_MERGE_IDLE, 32'h20);
      reg_expect(REG_MERGE_IDLE, 32'h20);
    end
    $display("cowbell_tb: %0d of 3 accesses were cut by the ring reset", lost_count);
    if (lost_count == 0)
      bench_error("no ring reset fell on an access in flight");
    end_checks();
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    cfg.read_min = 30;
    cfg.read_max = 150;
    cfg.strm_ready_mode = READY_RANDOM;
    cfg.strm_ready_percent = 50;
    cfg.cpl_ready_percent = 40;
    cfg.cmd_ready_percent = 60;
    cfg.bus_hold_min = 0;
    cfg.bus_hold_max = 20;
    cfg.rb_gap_percent = 30;
    cfg.dat_gap_percent = 30;
    cfg.dat_start_max = 40;
    cfg.desc_gap_percent = 40;
    cfg.idle_noise = 1;
    cfg.ring_foreign_percent = 10;
    random_traffic(18);
    wait_units(45);
    $display("cowbell_tb: strm_tready now toggles every cycle");
    cfg.strm_ready_mode = READY_TOGGLE;
    wait_done();

    // COMPLETIONS HELD BACK
    // cpl_ready stays low for long stretches while short commands keep streaming, so that
    // several completions wait inside the block.
    $display("cowbell_tb: cpl_ready now low for long stretches");
    cfg.strm_ready_mode = READY_ALWAYS;
    cfg.cmd_ready_percent = 100;
    cfg.dat_gap_percent = 2;
    cfg.desc_gap_percent = 0;
    cfg.percent_single = 70;
    cfg.max_units = 2;
    cfg.max_outstanding = 40;
    cfg.interleave = 4;
    cfg.cpl_low_min = 1000;
    cfg.cpl_low_max = 2500;
    cfg.cpl_high_min = 1;
    cfg.cpl_high_max = 30;
    model.completions_held_worst = 0;
    random_traffic(30);
    wait_done();
    $display("cowbell_tb: at most %0d completions were held back at once",
             model.completions_held_worst);
    if (model.completions_held_worst < 4)
      bench_error($sformatf("only %0d completions were ever held back at once",
                            model.completions_held_worst));
    cfg.cpl_low_max = 0;
    end_checks();
  endtask

  // ERRORS
  localparam int SWEEP_TIMEOUT = 3;
  localparam int RESTART_TIMEOUT = 8;

  function automatic int failed_bit(int channel, int die);
    return 8 * (channel % 4) + die;
  endfunction

  // Work of a die that is held on its array read (on_cache clear) or on its first cache read, so
  // that when it times out it holds a page record and a head, after a cache read a cache record
  // too, and has more queued. Two units of a page are two positions or, now and then, both planes.
  function automatic void held_die_units(int channel, int die, int block, bit on_cache,
                                         ref unit_address_t units[$]);
    int pages[$];
    int plane;
    pages = on_cache ? '{2, 1, 1, 1} : '{1, 2, 1};
    units.delete();
    foreach (pages[page]) begin
      plane = rng.range(0, 3);
      if (pages[page] == 1)
        units.push_back(address(channel, die, plane, block, page, rng.range(0, 3)));
      else if (rng.chance(30))
        units = {units, address(channel, die, plane, block, page, 0),
                 address(channel, die, plane ^ 1, block, page, 0)};
      else
        units = {units, address(channel, die, plane, block, page, 0),
                 address(channel, die, plane, block, page, 1)};
    end
  endfunction

  // One round of the timeout sweep. Every listed die is held on one read until it times out, and
  // its records, head and queue retire in order. In the first half of the sweep a unit is then
  // sent to each failed die and retires at once. In the second half, the last for each die, every
  // die reads one unit normally once its DIE_FAILED bit is cleared.
  task automatic timeout_round(int round, int held[$], bit on_cache[$]);
    unit_address_t units[$];
    unit_address_t good_units[$];
    logic [31:0]   expected[2];
    logic [31:0]   value;
    logic [63:0]   seen;
    logic [63:0]   late;
    longint        armed;
    longint        sent;
    longint        started;
    int            channel;
    int            die;
    bit            last_fail_ok;

    // ARM AND SEND
    expected = '{32'h0, 32'h0};
    armed = core_cycle;
    foreach (held[i]) begin
      channel = held[i] / 8;
      die = held[i] % 8;
      cfg.hang[channel][die] = 1;
      cfg.hang_after[channel][die] = on_cache[i];
      cfg.hang_start[channel][die] = -1;
      cfg.retire_window[channel][die] = 1;
      expected[channel / 4][failed_bit(channel, die)] = 1'b1;
    end
    foreach (held[i]) begin
      held_die_units(held[i] / 8, held[i] % 8, 12'h400 + round * 64 + held[i], on_cache[i], units);
      send_command(100 + i, units);
    end

    // EVERY DIE HELD
    started = 0;
    foreach (held[i])
      while (cfg.hang_start[held[i] / 8][held[i] % 8] < armed) begin
        @(posedge core_clk);
        if (core_cycle > armed + 20000) begin
          bench_error($sformatf("ch%0d die %0d never got the read it is held on", held[i] / 8,
                                held[i] % 8));
          return;
        end
      end
    foreach (held[i])
      if (cfg.hang_start[held[i] / 8][held[i] % 8] > started)
        started = cfg.hang_start[held[i] / 8][held[i] % 8];

    // TIMEOUT OF EACH DIE
    seen = '0;
    late = '0;
    while ({expected[1], expected[0]} & ~seen &&
           core_cycle < started + (SWEEP_TIMEOUT + 3) * 256) begin
      for (int half = 0; half < 2; half++) begin
        sent = core_cycle;
        reg_read(half ? REG_DIE_FAILED_HI : REG_DIE_FAILED_LO, value);
        if (value & ~expected[half])
          bench_error($sformatf("DIE_FAILED_%s reads 0x%08h, but only 0x%08h were held",
                                half ? "HI" : "LO", value, expected[half]));
        foreach (held[i]) begin
          channel = held[i] / 8;
          die = held[i] % 8;
          if (channel / 4 != half || seen[held[i]])
            continue;
          if (value[failed_bit(channel, die)]) begin
            seen[held[i]] = 1'b1;
            cfg.retire_window[channel][die] = 0;
            cfg.zero_window[channel][die] = 1;
            if (core_cycle < cfg.hang_start[channel][die] + (SWEEP_TIMEOUT - 1) * 256)
              bench_error($sformatf("ch%0d die %0d failed within %0d cycles of a timeout of %0d ticks",
                                    channel, die, core_cycle - cfg.hang_start[channel][die],
                                    SWEEP_TIMEOUT));
          end else if (sent > cfg.hang_start[channel][die] + (SWEEP_TIMEOUT + 1) * 256 &&
                       !late[held[i]]) begin
            late[held[i]] = 1'b1;
            bench_error($sformatf("ch%0d die %0d not failed %0d cycles into a timeout of %0d ticks",
                                  channel, die, sent - cfg.hang_start[channel][die],
                                  SWEEP_TIMEOUT));
          end
        end
      end
      core_cycles(rng.range(10, 40));
    end
    if ({expected[1], expected[0]} & ~seen)
      bench_error($sformatf("held dies 0x%016h never timed out",
                            {expected[1], expected[0]} & ~seen));
    wait_done();
    reg_expect(REG_DIE_FAILED_LO, expected[0]);
    reg_expect(REG_DIE_FAILED_HI, expected[1]);
    reg_read(REG_LAST_FAIL, value);
    last_fail_ok = 0;
    foreach (held[i])
      if (value == (32'h80000000 | 32'(held[i])))
        last_fail_ok = 1;
    if (!last_fail_ok)
      bench_error($sformatf("LAST_FAIL reads 0x%08h, which names no die that timed out", value));

    // UNITS WHILE FAILED
    // Each is a command of its own, so that its completion's err bit stands for that unit alone.
    if (round < 4) begin
      foreach (held[i])
        send_command(80 + i, '{address(held[i] / 8, held[i] % 8, rng.range(0, 3),
                                        12'h600 + round * 64 + held[i], 20, rng.range(0, 3))});
      wait_done();
    end

    // RECOVERY
    foreach (held[i]) begin
      cfg.drop_held[held[i] / 8][held[i] % 8] = 1;
      cfg.hang[held[i] / 8][held[i] % 8] = 0;
    end
    core_cycles(4);
    foreach (held[i])
      cfg.zero_window[held[i] / 8][held[i] % 8] = 0;
    reg_write(REG_DIE_FAILED_LO, expected[0]);
    reg_write(REG_DIE_FAILED_HI, expected[1]);
    reg_expect(REG_DIE_FAILED_LO, 32'h0);
    reg_expect(REG_DIE_FAILED_HI, 32'h0);
    if (round >= 4) begin
      foreach (held[i])
        good_units.push_back(address(held[i] / 8, held[i] % 8, rng.range(0, 3),
                                     12'h700 + round * 64 + held[i], 21, rng.range(0, 3)));
      send_command(98, good_units);
    end
  endtask

  // Every die of every channel times out twice, held once on its array read and once on a cache
  // read. Dies 2k and 2k+1 of a channel fail together while its other six dies stay healthy, so
  // that the retire of a failed die is never confused with the state of a healthy one.
  task automatic timeout_sweep();
    int offset[8];
    bit flip[8];
    int held[$];
    bit on_cache[$];
    reg_write(REG_READY_TIMEOUT, SWEEP_TIMEOUT);
    foreach (offset[c]) begin
      offset[c] = rng.range(0, 3);
      flip[c] = rng.chance(50);
    end
    for (int round = 0; round < 8; round++) begin
      int order[16];
      int pick;
      int kept;
      held.delete();
      on_cache.delete();
      foreach (order[i])
        order[i] = i;
      for (int i = 15; i > 0; i--) begin
        pick = rng.range(0, i);
        kept = order[i];
        order[i] = order[pick];
        order[pick] = kept;
      end
      foreach (order[i]) begin
        int c = order[i] / 2;
        int die = 2 * ((round + offset[c]) % 4) + order[i] % 2;
        held.push_back(c * 8 + die);
        on_cache.push_back(((round / 4) ^ flip[c] ^ (order[i] % 2)) != 0);
      end
      timeout_round(round, held, on_cache);
    end
    wait_done();
  endtask

  // Reads that each take a little less than the timeout, one after another on a die, never time
  // out, because the count starts again with every read command.
  task automatic restart_sweep();
    unit_address_t units[$];
    int            offset[8];
    reg_write(REG_READY_TIMEOUT, RESTART_TIMEOUT);
    cfg.read_min = (RESTART_TIMEOUT - 1) * 256 - 100;
    cfg.read_max = cfg.read_min;
    foreach (offset[c])
      offset[c] = rng.range(0, 3);
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 2; k++) begin
          int die = 2 * ((round + offset[c]) % 4) + k;
          units.delete();
          for (int page = 0; page < 2; page++)
            units.push_back(address(c, die, rng.range(0, 3), 12'h500 + c * 8 + die, 40 + page,
                                    rng.range(0, 3)));
          send_command(120 + c * 2 + k, units);
        end
      wait_done();
    end
    reg_expect(REG_DIE_FAILED_LO, 32'h0);
    reg_expect(REG_DIE_FAILED_HI, 32'h0);
  endtask

  // Every die reads with a short timeout, then all stay idle for longer than the timeout.
  task automatic idle_sweep();
    unit_address_t units[$];
    reg_write(REG_READY_TIMEOUT, SWEEP_TIMEOUT);
    cfg.read_min = 40;
    cfg.read_max = 120;
    for (int c = 0; c < 8; c++) begin
      units.delete();
      for (int die = 0; die < 8; die++)
        units.push_back(address(c, die, rng.range(0, 3), 12'h580 + c * 8 + die, 50,
                                rng.range(0, 3)));
      send_command(140 + c, units);
    end
    wait_done();
    core_cycles((SWEEP_TIMEOUT + 2) * 256);
    reg_expect(REG_DIE_FAILED_LO, 32'h0);
    reg_expect(REG_DIE_FAILED_HI, 32'h0);
  endtask

  // Decode errors and short units until every landing slot has taken several of each. Eight
  // channels land faster than the stream drains, so slots stay occupied and the high slots and
  // the reserved slot are used too.
  task automatic landing_error_sweep();
    longint started;
    bit     covered;
    cfg.read_min = 20;
    cfg.read_max = 80;
    cfg.percent_decode_error = 45;
    cfg.percent_short = 45;
    cfg.percent_single = 70;
    cfg.max_units = 3;
    cfg.max_outstanding = 48;
    cfg.interleave = 6;
    cfg.dat_gap_percent = 2;
    started = core_cycle;
    random_traffic(1000);
    do begin
      core_cycles(500);
      covered = 1;
      foreach (cfg.decode_error_slots[s])
        if (cfg.decode_error_slots[s] < 2 || cfg.short_slots[s] < 2)
          covered = 0;
    end while (!covered && core_cycle < started + 80000);
    cfg.commands_left = 0;
    wait_done();
    $display("cowbell_tb: decode errors by slot %p", cfg.decode_error_slots);
    $display("cowbell_tb: short units by slot %p", cfg.short_slots);
    $display("cowbell_tb: short units by the bank of their last beat %p", cfg.short_end_banks);
    if (!covered)
      bench_error("some landing slot took fewer than two decode errors or two short units");
    cfg.percent_decode_error = 0;
    cfg.percent_short = 0;
  endtask

  task automatic run_errors();
    unit_address_t units[$];
    unit_address_t decode_unit;
    unit_address_t short_unit;
    logic [31:0]   value;
    longint        held_from;
    longint        sent;
    bit            failed;

    cfg.read_min = 40;
    cfg.read_max = 120;
    reg_write(REG_READY_TIMEOUT, 32'd4);

    // DECODE ERROR, WRONG LENGTH AND A STRAY DONE BIT
    decode_unit = address(1, 3, 0, INJECT_BLOCK_BASE + 1, 10, 2);
    short_unit = address(4, 6, 1, INJECT_BLOCK_BASE + 2, 20, 0);
    cfg.injected[decode_unit] = UNIT_DECODE_ERROR;
    cfg.injected[short_unit] = UNIT_SHORT;
    units = '{address(1, 3, 0, 12'h011, 10, 0), address(1, 3, 0, 12'h011, 10, 1), decode_unit,
              address(6, 2, 0, 12'h013, 11, 3)};
    send_command(10, units);
    units = '{address(4, 6, 1, 12'h012, 20, 3), short_unit, address(0, 1, 2, 12'h014, 12, 0)};
    send_command(11, units);
    units = '{address(5, 5, 3, 12'h015, 13, 0), address(5, 5, 3, 12'h015, 13, 1)};
    send_command(13, units);
    cfg.spurious_done[7][7] = 1;
    cfg.spurious_pending = 1;
    wait_done();

    // DIE HELD BUSY
    cfg.hang[2][5] = 1;
    cfg.zero_window[2][5] = 1;
    units = '{address(2, 5, 0, 12'h020, 30, 0), address(2, 5, 0, 12'h020, 30, 1),
              address(2, 5, 0, 12'h020, 30, 2), address(2, 5, 0, 12'h020, 30, 3),
              address(3, 0, 1, 12'h021, 31, 0)};
    send_command(12, units);
    while (cfg.die_op_count[2][5][0] == 0)
      @(posedge core_clk);
    held_from = cfg.hang_start[2][5];
    failed = 0;
    while (!failed && core_cycle < held_from + 8 * 256) begin
      sent = core_cycle;
      reg_read(REG_DIE_FAILED_LO, value);
      failed = value[8 * 2 + 5];
      if (failed && core_cycle < held_from + 3 * 256)
        bench_error($sformatf("die failed within %0d cycles of a timeout of 4 ticks",
                              core_cycle - held_from));
      if (!failed && sent > held_from + 5 * 256)
        bench_error($sformatf("die not failed %0d cycles into a timeout of 4 ticks",
                              sent - held_from));
      core_cycles(rng.range(20, 60));
    end
    if (!failed)
      bench_error("held die never timed out");
    wait_done();
    reg_expect(REG_LAST_FAIL, 32'h80000000 | (2 << 3) | 5);
    reg_expect(REG_DIE_FAILED_LO, 32'h1 << (8 * 2 + 5));
    reg_expect(REG_DIE_FAILED_HI, 32'h0);

    // UNITS FOR THE FAILED DIE
    units = '{address(2, 5, 1, 12'h022, 32, 1), address(2, 4, 1, 12'h022, 32, 2),
              address(2, 5, 2, 12'h023, 33, 0)};
    send_command(14, units);
    wait_done();

    // RECOVERY
    cfg.drop_held[2][5] = 1;
    cfg.hang[2][5] = 0;
    core_cycles(4);
    cfg.zero_window[2][5] = 0;
    reg_write(REG_DIE_FAILED_LO, 32'h1 << (8 * 2 + 5));
    reg_expect(REG_DIE_FAILED_LO, 32'h0);
    reg_expect(REG_LAST_FAIL, 32'h80000000 | (2 << 3) | 5);
    units = '{address(2, 5, 0, 12'h024, 34, 0), address(2, 5, 0, 12'h024, 34, 1),
              address(2, 5, 3, 12'h025, 35, 2)};
    send_command(15, units);
    wait_done();

    // EVENTS
    reg_expect(REG_EVENTS, 32'h7, 32'h7);
    reg_write(REG_EVENTS, 32'h7);
    cfg.expected_events = '0;
    reg_expect(REG_EVENTS, 32'h0, 32'h7);

    // EVERY DIE
    $display("cowbell_tb: cycle %0d, timeout on every die", core_cycle);
    timeout_sweep();
    $display("cowbell_tb: cycle %0d, reads a little shorter than the timeout", core_cycle);
    restart_sweep();
    $display("cowbell_tb: cycle %0d, every die idle past the timeout", core_cycle);
    idle_sweep();
    $display("cowbell_tb: cycle %0d, decode errors and short units in every slot", core_cycle);
    landing_error_sweep();

    // TIMEOUT OFF
    reg_write(REG_READY_TIMEOUT, 32'h0);
    cfg.hang[5][2] = 1;
    units = '{address(5, 2, 1, 12'h026, 36, 0)};
    send_command(16, units);
    while (cfg.die_op_count[5][2][0] == 0)
      @(posedge core_clk);
    core_cycles(3000);
    reg_expect(REG_DIE_FAILED_HI, 32'h0);
    cfg.hang[5][2] = 0;
    wait_done();
    reg_write(REG_READY_TIMEOUT, 32'h400);
    end_checks();
  endtask

  // MERGE
  task automatic run_merge();
    unit_address_t units[$];
    int            cache_reads;
    int            cache_ends;
    int            multis;

    cfg.read_min = 40;
    cfg.read_max = 150;

    // POSITIONS OUT OF ORDER IN ONE PAGE
    model.reserve(20);
    model.reserve(21);
    descriptor_queue.push_back(make_descriptor(20, 0, 2, address(0, 0, 0, 12'h100, 7, 2)));
    descriptor_queue.push_back(make_descriptor(21, 0, 0, address(0, 1, 1, 12'h101, 9, 0)));
    descriptor_queue.push_back(make_descriptor(20, 1, 2, address(0, 0, 0, 12'h100, 7, 1)));
    descriptor_queue.push_back(make_descriptor(20, 2, 2, address(0, 0, 0, 12'h100, 7, 3)));
    wait_done();
    units = '{address(0, 2, 1, 12'h102, 8, 1), address(0, 2, 1, 12'h102, 8, 0),
              address(0, 2, 1, 12'h102, 8, 3), address(0, 2, 1, 12'h102, 8, 2)};
    send_command(22, units);
    wait_done();

    // TWO-PLANE PAIRS
    multis = cfg.die_multi_count[1][2];
    units.delete();
    for (int plane = 0; plane < 2; plane++)
      for (int upos = 0; upos < 4; upos++)
        units.push_back(address(1, 2, plane, 12'h120, 40, upos));
    send_command(23, units);
    units = '{address(1, 3, 2, 12'h121, 41, 1), address(1, 3, 2, 12'h121, 41, 2),
              address(1, 3, 3, 12'h121, 41, 1), address(1, 3, 3, 12'h121, 41, 2),
              address(1, 3, 3, 12'h121, 41, 3)};
    send_command(24, units);
    wait_done();
    if (cfg.die_multi_count[1][2] == multis)
      bench_error("units on both planes of one page formed no two-plane read");

    // CACHE READS
    cache_reads = cfg.die_op_count[3][4][1];
    cfg.read_once[3][4] = 600;
    units.delete();
    for (int page = 50; page < 54; page++)
      for (int upos = 0; upos < 4; upos++)
        units.push_back(address(3, 4, 0, 12'h130, page, upos));
    send_command(25, units);
    wait_done();
    if (cfg.die_op_count[3][4][1] == cache_reads)
      bench_error("four queued pages of one die were read without a cache read");

    // TWO OPERATIONS AND NOTHING AFTER
    cfg.read_once[4][0] = 500;
    send_command(26, '{address(4, 0, 0, 12'h140, 60, 1)});
    send_command(27, '{address(4, 0, 0, 12'h140, 61, 2)});
    wait_done();
    if (cfg.die_op_count[4][0][2] == 0)
      bench_error("the last of two queued operations ended without a cache end");

    // TWO COMMANDS ON ONE PAGE
    model.reserve(28);
    model.reserve(29);
    for (int upos = 0; upos < 4; upos++) begin
      descriptor_queue.push_back(make_descriptor(28, upos, 3, address(5, 1, 2, 12'h150, 70, upos)));
      descriptor_queue.push_back(make_descriptor(29, upos, 3, address(5, 1, 2, 12'h150, 70, upos)));
    end
    wait_done();

    // CACHE AND PAIRS OFF
    reg_write(REG_CTRL, 32'h4);
    cache_reads = cfg.op_total(1);
    cache_ends = cfg.op_total(2);
    multis = cfg.multi_total();
    units.delete();
    for (int plane = 0; plane < 2; plane++)
      for (int upos = 0; upos < 4; upos++)
        units.push_back(address(6, 3, plane, 12'h160, 80, upos));
    send_command(30, units);
    cfg.read_once[6][4] = 600;
    units.delete();
    for (int page = 90; page < 93; page++)
      for (int upos = 0; upos < 2; upos++)
        units.push_back(address(6, 4, 1, 12'h161, page, upos));
    send_command(31, units);
    wait_done();
    if (cfg.op_total(1) != cache_reads || cfg.op_total(2) != cache_ends ||
        cfg.multi_total() != multis)
      bench_error("cache reads, cache ends or two-plane reads sent with cache_en and pair_en clear");
    reg_write(REG_CTRL, 32'h7);

    // REUSE OF SLOTS, QUEUE ENTRIES AND TAGS
    cfg.tag_base = 0;
    cfg.tag_count = 3;
    cfg.max_units = 4;
    cfg.percent_single = 50;
    cfg.percent_repeat = 0;
    cfg.percent_next_upos = 20;
    cfg.percent_other_plane = 10;
    cfg.percent_next_page = 30;
    cfg.percent_next_die = 20;
    cfg.read_min = 20;
    cfg.read_max = 60;
    foreach (cfg.channel_enable[c])
      cfg.channel_enable[c] = c == 5;
    for (int d = 4; d < 8; d++)
      cfg.die_excluded[5][d] = 1;
    random_traffic(100);
    wait_done();
    for (int d = 0; d < 4; d++)
      if (cfg.die_op_count[5][d][0] + cfg.die_op_count[5][d][1] <= 16)
        bench_error($sformatf("ch5 die %0d got only %0d reads, too few to reuse its queue entries",
                              d, cfg.die_op_count[5][d][0] + cfg.die_op_count[5][d][1]));
    end_checks();
  endtask

  // DEADLOCK
  task automatic deadlock_round(int channel, int die, int tag);
    unit_address_t units[$];
    cfg.read_once[channel][die] = 4000;
    units.push_back(address(channel, die, 0, 12'h200, 0, 0));
    for (int i = 1; i < 24; i++)
      units.push_back(address((channel + i) % 8, (die + 1 + i / 8) % 8, i % 4, 12'h200 + i, i, i % 4));
    send_command(tag, units);
    units.delete();
    for (int i = 0; i < 16; i++)
      units.push_back(address((channel + 1 + i) % 8, (die + 4 + i / 8) % 8, 0, 12'h240 + i, i, 0));
    send_command(tag + 1, units);
    wait_done();
  endtask

  task automatic run_deadlock();
    cfg.read_min = 30;
    cfg.read_max = 100;
    deadlock_round(0, 0, 40);
    deadlock_round(5, 6, 42);

    // STRIPED COMMANDS WITH PAGE LOCALITY
    cfg.percent_single = 10;
    cfg.max_units = 24;
    cfg.percent_next_upos = 20;
    cfg.percent_other_plane = 10;
    cfg.percent_next_page = 0;
    cfg.percent_next_channel = 90;
    cfg.max_outstanding = 8;
    cfg.interleave = 2;
    random_traffic(8);
    end_checks();

    // FEWER TRACKERS THAN DIES
    // The arrival-order cases run on the first and the last channel, so that two arbiters' bindings
    // are exercised. With eight trackers they are plain traffic.
    run_heldback(0);
    run_heldback(7);
    run_agehold(0);
    run_agehold(7);
    run_ageopen(0);
  endtask

  // GATED RESET
  task automatic run_gated_reset();
    unit_address_t units[$];
    cfg.read_min = 30;
    cfg.read_max = 120;

    // EVERY REGION IDLE
    random_traffic(12);
    wait_done();
    core_cycles(300);
    core_reset_pulse(2);
    wait_core_ready();
    reg_expect(REG_CTRL, 32'h7);
    random_traffic(6);
    wait_done();

    // LONG READ IN ONE CHANNEL
    cfg.read_once[5][3] = 3000;
    send_command(50, '{address(5, 3, 0, 12'h300, 1, 0)});
    while (cfg.die_op_count[5][3][0] == 0)
      @(posedge core_clk);
    core_cycles(400);
    core_reset_pulse(4);
    wait_core_ready();
    random_traffic(6);
    wait_done();
    units = '{address(5, 3, 1, 12'h301, 2, 0), address(2, 0, 1, 12'h302, 3, 0)};
    send_command(51, units);
    wait_done();

    // DONE OF ANOTHER DIE WHILE THE BUS IS BUSY
    cfg.bus_hold_channel[3] = 700;
    cfg.dat_gap_channel[3] = 50;
    cfg.read_once[3][2] = 500;
    send_command(52, '{address(3, 2, 0, 12'h310, 4, 0)});
    cfg.read_once[3][0] = 40;
    send_command(53, '{address(3, 0, 0, 12'h311, 5, 1)});
    while (cfg.die_op_count[3][0][3] == 0)
      @(posedge core_clk);
    send_command(54, '{address(3, 1, 0, 12'h312, 6, 2)});
    wait_done();
    cfg.bus_hold_channel[3] = -1;
    cfg.dat_gap_channel[3] = -1;
    end_checks();
  endtask

  // MIX
  task automatic run_mix();
    int          ctrl;
    int          merge_idle;
    bit          polling;
    real         rate;
    if (!$value$plusargs("ctrl=%d", ctrl))
      ctrl = 7;
    if (!$value$plusargs("merge_idle=%d", merge_idle))
      merge_idle = 32;
    reg_write(REG_CTRL, 32'(ctrl));
    reg_write(REG_MERGE_IDLE, 32'(merge_idle));
    cfg.read_min = rng.range(20, 80);
    cfg.read_max = cfg.read_min + rng.range(20, 300);
    cfg.strm_ready_mode = rng.chance(50) ? READY_ALWAYS : READY_RANDOM;
    cfg.strm_ready_percent = 70;
    cfg.cpl_ready_percent = 70;
    cfg.cmd_ready_percent = 80;
    cfg.bus_hold_max = 10;
    cfg.rb_gap_percent = 20;
    cfg.dat_gap_percent = 10;
    cfg.desc_gap_percent = 20;
    cfg.idle_noise = 1;
    cfg.ring_foreign_percent = 20;
    cfg.percent_decode_error = 1;
    cfg.percent_short = 1;
    cfg.percent_repeat = 6;
    cfg.percent_next_channel = 30;
    cfg.block_span = 16;
    cfg.max_outstanding = 40;
    cfg.interleave = 5;
    $display("cowbell_tb: CTRL 0x%0h, MERGE_IDLE %0d, read time %0d to %0d cycles", ctrl,
             merge_idle, cfg.read_min, cfg.read_max);
    model.rate_on = 1;
    random_traffic(28);

    // COUNTERS WHILE RUNNING
    polling = 1;
    fork
      begin
        logic [31:0]  value;
        int           streamed_before;
        random_stream poll_rng;
        poll_rng = new(800);
        while (polling) begin
          streamed_before = model.units_streamed;
          reg_read(REG_UNITS, value);
          if (int'(value) < streamed_before || int'(value) > model.units_streamed)
            bench_error($sformatf("UNITS reads %0d while %0d to %0d units had streamed", value,
                                  streamed_before, model.units_streamed));
          u_ring.wait_cycles(poll_rng.range(10, 60));
        end
      end
    join_none
    wait_done();
    polling = 0;

    // RANDOM-READ RATE
    if (model.rate_units < 32) begin
      bench_error($sformatf("only %0d units streamed while the block was backlogged",
                            model.rate_units));
    end else begin
      rate = real'(model.rate_units - 1) / ((model.rate_to - model.rate_from) / 1us);
      $display("cowbell_tb: %0d units streamed from %0.1f to %0.1f ns while backlogged",
               model.rate_units, model.rate_from / 1ns, model.rate_to / 1ns);
      $display("FIGURE read_units_per_us %0.3f", rate);
    end
    u_ring.wait_cycles(80);
    end_checks();
  endtask

  // RUN
  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    rng = new(700);
`ifdef COWBELL_DIES
    $display("cowbell_tb: test %s, COWBELL_DIES %0d", test, `COWBELL_DIES);
`else
    $display("cowbell_tb: test %s", test);
`endif
    start_up();
    case (test)
      "workload":     run_workload();
      "idle":         run_idle();
      "latency":      run_latency();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "merge":        run_merge();
      "deadlock":     run_deadlock();
      "gated_reset":  run_gated_reset();
      "mix":          run_mix();
      "heldback":     run_heldback();
      "agehold":      run_agehold();
      "ageopen":      run_ageopen();
      default:        end_fail($sformatf("unknown test %s", test));
    endcase
    summary();
    if (error_count > 0)
      end_fail(first_error);
    $display("BENCH PASS");
    $finish;
  end

endmodule
