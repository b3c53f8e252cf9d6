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

  // ARRAY READ ORDER
  // The dies of the array reads sent on a channel, in order, while its flag is set.
`ifdef COWBELL_DIES
  localparam int TRACKERS = `COWBELL_DIES;
`else
  localparam int TRACKERS = 8;
`endif
  bit watch_reads[8];
  int read_order[8][$];

  always @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (watch_reads[c] && cmd_valid[c] === 1'b1 && cmd_ready[c] === 1'b1 && cmd_data[c][2:0] == 3'd0)
        read_order[c].push_back(int'(cmd_data[c][5:3]));
    end
  end

  // The channel of a directed case, from +channel=N, else the case's own.
  function automatic int channel_arg(int fallback);
    int channel;
    if (!$value$plusargs("channel=%d", channel))
      channel = fallback;
    return channel;
  endfunction

  // ATTACH ORDER
  // Dies 7, 2, 4 and 0 of the channel take the four trackers, and die 7 queues a second operation.
  // Then die 1 and die 6 get an operation each, die 1's first. Die 0 finishes first, and its tracker
  // must take die 1, the die with the oldest untracked operation; die 6 follows when the next tracker
  // frees. Die 7, whose number is 1 and 6 combined, keeps one tracker throughout.
  task automatic run_attach(int channel = 7);
    int expected[$] = '{7, 2, 4, 0, 1, 6};
    read_order[channel].delete();
    watch_reads[channel] = 1'b1;
    cfg.read_min = 30;
    cfg.read_max = 100;
    cfg.read_once[channel][7] = 3000;
    cfg.read_once[channel][2] = 3000;
    cfg.read_once[channel][4] = 3000;
    cfg.read_once[channel][0] = 500;
    send_command(0, '{address(channel, 7, 0, 12'h400, 1, 0)});
    send_command(1, '{address(channel, 2, 0, 12'h401, 1, 0)});
    send_command(2, '{address(channel, 4, 0, 12'h402, 1, 0)});
    send_command(3, '{address(channel, 0, 0, 12'h403, 1, 0)});
    send_command(4, '{address(channel, 7, 1, 12'h404, 2, 0)});
    send_command(5, '{address(channel, 1, 0, 12'h405, 1, 0)});
    send_command(6, '{address(channel, 6, 0, 12'h406, 1, 0)});
    wait_done(40000);
    watch_reads[channel] = 1'b0;
    // The binding rule holds with fewer trackers than dies; with eight the order is the pick's.
    if (TRACKERS < 8 && read_order[channel] != expected) begin
      string text = "";
      for (int i = 0; i < read_order[channel].size(); i++)
        text = {text, $sformatf(" %0d", read_order[channel][i])};
      bench_error($sformatf("ch%0d: array reads went to dies%s; the trackers' binding rule gives 7 2 4 0 1 6",
                            channel, text));
    end
    end_checks();
  endtask

  // RESERVED SLOT BEHIND A REFUSAL
  // Die 0 of the channel takes the first tracker with a command of its own. Command 11 then has its
  // unit 0 on die 1 of the channel (the second tracker), fifteen units on the other channels, which
  // fill every pooled slot while unit 0 is read, and its last unit on die 0. Die 0's unit of command
  // 11 is page-ready first and is refused the reserved slot, since unit 0 has not landed; the request
  // must then pass to the second tracker, whose unit 0 is next and takes the reserved slot.
  task automatic run_reserved(int channel = 0);
    unit_address_t units[$];
    cfg.read_min = 30;
    cfg.read_max = 100;
    cfg.read_once[channel][0] = 3000;
    cfg.read_once[channel][1] = 4500;
    send_command(10, '{address(channel, 0, 0, 12'h500, 1, 0)});
    units.push_back(address(channel, 1, 0, 12'h510, 1, 0));
    for (int i = 1; i < 16; i++)
      units.push_back(address((channel + 1 + (i - 1) % 7) % 8, 2 + (i - 1) / 7, i % 4, 12'h510 + i, i, 0));
    units.push_back(address(channel, 0, 1, 12'h520, 2, 0));
    send_command(11, units);
    wait_done(60000);
    end_checks();
  endtask

  // PICK ORDER
  // With ch<c>_cmd_ready held low, the channel gets one single-unit operation for each of its eight
  // dies, one descriptor a cycle, and every array read takes 3,000 cycles. When the ready rises 300
  // cycles later, the array reads must go out in the order in which the operations arrived. A
  // second round in another order follows on the same channel, so that the pick has a history of
  // grants. Below eight trackers the first dies of a round take the trackers, and each later die
  // binds to the next tracker that frees, so the order is the same.
  task automatic pick_round(int channel, int arrival[8], int tag);
    int    received;
    string seen;
    string due;
    bit    same;
    received = model.descriptors;
    cfg.cmd_hold[channel] = 1;
    read_order[channel].delete();
    watch_reads[channel] = 1'b1;
    foreach (arrival[i]) begin
      cfg.read_once[channel][arrival[i]] = 3000;
      model.reserve(tag + i);
      descriptor_queue.push_back(make_descriptor(tag + i, 0, 0, address(channel, arrival[i], 0,
                                                                         12'h0E0 + tag + i, 9, 0)));
    end
    while (model.descriptors < received + 8)
      @(posedge core_clk);
    core_cycles(300);
    cfg.cmd_hold[channel] = 0;
    wait_done(40000);
    watch_reads[channel] = 1'b0;
    seen = "";
    due = "";
    same = read_order[channel].size() == 8;
    for (int i = 0; i < read_order[channel].size(); i++)
      seen = {seen, $sformatf(" %0d", read_order[channel][i])};
    foreach (arrival[i]) begin
      due = {due, $sformatf(" %0d", arrival[i])};
      if (same && read_order[channel][i] != arrival[i])
        same = 0;
    end
    $display("cowbell_tb: ch%0d array reads to dies%s", channel, seen);
    if (!same)
      bench_error($sformatf("ch%0d: array reads went to dies%s, but the operations arrived for dies%s",
                            channel, seen, due));
  endtask

  task automatic run_pick_order(int channel = 2);
    reg_write(REG_MERGE_IDLE, 32'd1);
    pick_round(channel, '{6, 3, 1, 7, 4, 5, 2, 0}, 64);
    pick_round(channel, '{3, 6, 2, 4, 0, 7, 1, 5}, 72);
    end_checks();
  endtask

  // TRACKERS IN USE
  // Every channel gets one single-unit operation for each of dies 0 to 3 at once, every array read
  // taking 3,000 cycles, and later the same for dies 4 to 7. Each channel has at least four trackers,
  // and a tracker lets its die go once the die has nothing left, so in each round every channel must
  // send all four array reads before any of them completes.
  task automatic trackers_round(int first_die, int tag);
    for (int c = 0; c < 8; c++) begin
      read_order[c].delete();
      watch_reads[c] = 1'b1;
      for (int d = first_die; d < first_die + 4; d++)
        cfg.read_once[c][d] = 3000;
    end
    for (int d = first_die; d < first_die + 4; d++)
      for (int c = 0; c < 8; c++)
        send_command(tag + (d - first_die) * 8 + c, '{address(c, d, 0, 12'h600 + tag + d, 5, 0)});
    core_cycles(1500);
    for (int c = 0; c < 8; c++) begin
      string seen = "";
      for (int i = 0; i < read_order[c].size(); i++)
        seen = {seen, $sformatf(" %0d", read_order[c][i])};
      $display("cowbell_tb: ch%0d array reads to dies%s in the first 1,500 cycles", c, seen);
      if (read_order[c].size() != 4)
        bench_error($sformatf("ch%0d: %0d array reads in flight for dies %0d to %0d, where four trackers serve four dies",
                              c, read_order[c].size(), first_die, first_die + 3));
    end
    wait_done(60000);
    for (int c = 0; c < 8; c++)
      watch_reads[c] = 1'b0;
  endtask

  task automatic run_trackers();
    trackers_round(0, 100);
    trackers_round(4, 140);
    end_checks();
  endtask

  // COMMANDS AFTER A HELD LINK
  // Every command transferred on a channel, as die * 8 + op, while its flag is set.
  bit watch_outs[8];
  int out_order[8][$];

  always @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (watch_outs[c] && cmd_valid[c] === 1'b1 && cmd_ready[c] === 1'b1)
        out_order[c].push_back(int'(cmd_data[c][5:0]));
    end
  end

  // PICK AFTER A RETIREMENT DURING A CACHE READ
  // On every channel: die 0 gets three single-unit operations, so that its array read is followed by
  // a cache read of 1,200 cycles that holds all three (cache record, page record and head). Die 1
  // then gets an operation with a read of 30 cycles, which is sent, read out and retired while die
  // 0's cache read goes on. Die 0's second cache read follows, and the command link is held while
  // it ends, so that its data-out waits in the command register. Die 1 then gets a second
  // operation. When the link frees, die 0's cache end for its third operation must go before die
  // 1's array read, since that operation arrived long before. Die 1's read of 30 cycles then ends
  // before die 0's cache end of 1,200, so its data-out goes first.
  task automatic run_pick_cache(int tag = 20);
    int expected[$] = '{0 * 8 + 3, 0 * 8 + 2, 1 * 8 + 0, 1 * 8 + 3, 0 * 8 + 3};
    reg_write(REG_MERGE_IDLE, 32'd1);
    cfg.cache_min = 1200;
    cfg.cache_max = 1200;
    for (int c = 0; c < 8; c++)
      cfg.read_once[c][0] = 30;
    for (int u = 0; u < 3; u++)
      for (int c = 0; c < 8; c++)
        send_command(tag + 8 * u + c, '{address(c, 0, 0, 12'h740 + c, 20 + u, 0)});
    core_cycles(200);
    for (int c = 0; c < 8; c++) begin
      if (cfg.die_op_count[c][0][1] != 1)
        bench_error($sformatf("ch%0d: die 0 sent no cache read within 200 cycles", c));
      cfg.read_once[c][1] = 30;
    end
    for (int c = 0; c < 8; c++)
      send_command(tag + 24 + c, '{address(c, 1, 0, 12'h750 + c, 24, 0)});
    core_cycles(1600);
    for (int c = 0; c < 8; c++) begin
      if (cfg.die_op_count[c][1][3] != 1 || cfg.die_op_count[c][0][1] != 2)
        bench_error($sformatf("ch%0d: die 1's data-out or die 0's second cache read did not go out", c));
      cfg.cmd_hold[c] = 1;
      cfg.read_once[c][1] = 30;
    end
    core_cycles(1000);
    for (int c = 0; c < 8; c++)
      send_command(tag + 32 + c, '{address(c, 1, 0, 12'h760 + c, 25, 0)});
    core_cycles(300);
    for (int c = 0; c < 8; c++) begin
      if (cmd_valid[c] !== 1'b1 || cmd_data[c][5:0] !== 6'(0 * 8 + 3))
        bench_error($sformatf("ch%0d: die 0's data-out does not wait in the command register", c));
      out_order[c].delete();
      watch_outs[c] = 1'b1;
      cfg.cmd_hold[c] = 0;
    end
    wait_done(40000);
    for (int c = 0; c < 8; c++) begin
      string seen = "";
      watch_outs[c] = 1'b0;
      for (int j = 0; j < out_order[c].size(); j++)
        seen = {seen, $sformatf(" op%0d/die%0d", out_order[c][j] % 8, out_order[c][j] / 8)};
      $display("cowbell_tb: ch%0d commands after the link freed:%s", c, seen);
      if (out_order[c] != expected)
        bench_error($sformatf("ch%0d: commands after the link freed were%s; due: op3/die0 op2/die0 op0/die1 op3/die1 op3/die0",
                              c, seen));
    end
    end_checks();
  endtask

  // COMPLETIONS HELD
  // With cpl_ready held low, eight single-unit commands land at once, one on each channel. The
  // delivery unit starts a unit only while its queued completions and the units it has started but
  // not finished number fewer than four, and the completion register holds one more, so exactly
  // five units must stream and five completions wait. Each of four rounds first streams one more
  // command with cpl_ready high, so that the rounds start at every count of started units modulo 4.
  task automatic run_cpl_hold(int tag = 20);
    reg_write(REG_MERGE_IDLE, 32'd1);
    cfg.read_min = 30;
    cfg.read_max = 60;
    for (int round = 0; round < 4; round++) begin
      int first;
      int streamed;
      int held;
      cfg.cpl_ready_percent = 100;
      send_command(tag, '{address(round, 1, 0, 12'h780 + round, 30, 0)});
      wait_done(20000);
      cfg.cpl_ready_percent = 0;
      core_cycles(4);
      first = model.units_streamed;
      for (int c = 0; c < 8; c++)
        send_command(tag + 1 + c, '{address(c, 0, 0, 12'h790 + 8 * round + c, 31, 0)});
      core_cycles(3000);
      streamed = model.units_streamed - first;
      held = model.completions_due.size();
      $display("cowbell_tb: round %0d: %0d units streamed and %0d completions held with cpl_ready low",
               round, streamed, held);
      if (streamed != 5 || held != 5)
        bench_error($sformatf("round %0d: %0d units streamed and %0d completions held with cpl_ready low; the delivery unit's capacity is 5",
                              round, streamed, held));
      cfg.cpl_ready_percent = 100;
      wait_done(20000);
    end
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

  // Work sent before a core reset is dropped with the block's state. The pin falls at a falling
  // clock edge, or at once when the caller has chosen the instant.
  task automatic core_reset_fall(bit at_once = 0);
    if (!at_once)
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

  // BANK HOLD
  // Two channels land one unit each while the stream and completions are always ready. The slow
  // channel's decoder offers a beat with a probability of 5% a cycle (BANK_TRICKLE), or every
  // cycle but with a pause of 3,000 cycles before beat 258 (BANK_PAUSE). The other decoder offers
  // every beat at once, and its 512 beats must land at no less than the channel rate. In
  // BANK_STREAM the second descriptor comes 60 cycles after the first, both decoders send every
  // cycle, and the slow one holds back its last beat for 3,000 cycles. The other unit then lands
  // alone and must stream within 10 cycles.
  localparam int BANK_TRICKLE = 0;
  localparam int BANK_PAUSE = 1;
  localparam int BANK_STREAM = 2;
  localparam int CHANNEL_RATE_CYCLES = 3;     // one 64-bit beat at 2400 MT/s
  localparam int LAND_TO_STREAM_CYCLES = 10;

  task automatic run_bank_hold(int variant, int slow = 2, int fast = 5);
    int     received;
    longint span;
    longint delay;
    reg_write(REG_MERGE_IDLE, 32'd1);
    cfg.read_min = 100;
    cfg.read_max = 100;
    cfg.dat_gap_channel[fast] = 0;
    cfg.dat_gap_channel[slow] = variant == BANK_TRICKLE ? 95 : 0;
    if (variant != BANK_TRICKLE) begin
      cfg.dat_pause_beat[slow] = variant == BANK_PAUSE ? 258 : 511;
      cfg.dat_pause_cycles[slow] = 3000;
    end
    received = model.descriptors;
    send_command(60, '{address(slow, 1, 0, 12'h0D0, 7, 0)});
    if (variant == BANK_STREAM) begin
      while (model.descriptors == received)
        @(posedge core_clk);
      core_cycles(59);
    end
    send_command(61, '{address(fast, 2, 0, 12'h0D1, 8, 0)});

    // FAST CHANNEL
    while (cfg.landed_count[fast] == 0)
      @(posedge core_clk);
    span = cfg.unit_landed_cycle[fast] - cfg.unit_offered_cycle[fast];
    $display("cowbell_tb: ch%0d landed 512 beats in %0d cycles from the first offered, %0d cycles with a beat waiting",
             fast, span, cfg.unit_stalled_beats[fast]);
    if (variant != BANK_STREAM && span > 512 * CHANNEL_RATE_CYCLES)
      bench_error($sformatf("ch%0d landed its 512 beats in %0d cycles from the first offered, slower than the channel rate (%0d), while ch%0d's decoder was slow",
                            fast, span, 512 * CHANNEL_RATE_CYCLES, slow));
    if (cfg.landed_count[slow] != 0)
      bench_error($sformatf("testbench: ch%0d's unit landed before ch%0d's, so the slow decoder held nothing up",
                            slow, fast));
    wait_done();

    // LANDING TO STREAM WITHOUT CONTENTION
    if (variant == BANK_STREAM) begin
      delay = model.commands[61].started[0] - model.commands[61].landed[0];
      $display("cowbell_tb: ch%0d's unit streamed %0d cycles after its last landing beat", fast,
               delay);
      if (delay > LAND_TO_STREAM_CYCLES)
        bench_error($sformatf("ch%0d's unit streamed its first beat %0d cycles after its last landing beat, with no other unit waiting (at most %0d)",
                              fast, delay, LAND_TO_STREAM_CYCLES));
      else if (model.commands[60].landed[0] <= model.commands[61].started[0])
        bench_error($sformatf("testbench: ch%0d's unit landed before ch%0d's streamed, so the stream was contended",
                              slow, fast));
    end
    end_checks();
  endtask

  // SHORT UNITS
  // A unit that ends early at dat_last is streamed as zeros, and its first stream beat is due
  // within LAND_TO_STREAM_CYCLES of its last landing beat, as for a full unit. The sweep takes
  // lengths of every residue modulo 4, with and without dat_err on the last beat, first with
  // each unit alone and then as the second of three data-outs outstanding on one channel.
  string verdicts[$];   // failed checks of a sweep, reported once its last case has run

  // The first error ends the run 64 cycles later, so a sweep reports its failures at the end.
  task automatic report_verdicts();
    foreach (verdicts[i])
      bench_error(verdicts[i]);
    verdicts.delete();
  endtask

  function automatic void mark_unit(unit_address_t unit, int beats, bit err);
    unit_kind_t kind;
    if (beats < 512)
      kind = err ? UNIT_SHORT_DECODE_ERROR : UNIT_SHORT;
    else
      kind = err ? UNIT_DECODE_ERROR : UNIT_GOOD;
    if (kind != UNIT_GOOD)
      cfg.injected[unit] = kind;
    if (beats < 512)
      cfg.short_beats[unit] = beats;
  endfunction

  function automatic void check_land_to_stream(int tag, string what);
    command_record record;
    longint        delay;
    record = model.commands[tag];
    if (record.received != 1 || record.landed[0] < 0 || record.started[0] < 0) begin
      bench_error($sformatf("%s: the unit of tag %0d did not land and stream", what, tag));
      return;
    end
    delay = record.started[0] - record.landed[0];
    $display("cowbell_tb: %s streamed %0d cycles after its last landing beat", what, delay);
    if (delay > LAND_TO_STREAM_CYCLES)
      verdicts.push_back($sformatf("%s streamed its first beat %0d cycles after its last landing beat, without contention (at most %0d)",
                                   what, delay, LAND_TO_STREAM_CYCLES));
  endfunction

  function automatic string unit_text(int channel, int die, int beats, bit err);
    return $sformatf("ch%0d die%0d unit of %0d beats%s", channel, die, beats,
                     err ? " with dat_err" : "");
  endfunction

  // With nothing else in flight, the port takes a beat every other cycle.
  task automatic short_alone(int serial, int beats, bit err);
    int            channel;
    int            die;
    unit_address_t unit;
    channel = (7 * serial + serial / 8) % 8;
    die = (3 * (serial / 2) + serial % 2) % 8;
    unit = address(channel, die, serial % 4, INJECT_BLOCK_BASE + serial, 60 + serial, serial % 4);
    mark_unit(unit, beats, err);
    cfg.dat_gap_channel[channel] = 0;
    send_command(serial, '{unit});
    wait_done(20000);
    check_land_to_stream(serial, {unit_text(channel, die, beats, err), " alone"});
  endtask

  // Dies 0, 1 and 2 of the channel get a unit each in consecutive cycles, so that three
  // data-outs are outstanding and the port takes a beat every cycle. The second unit is the one
  // measured, and the first has streamed before it ends. The decoder starts the third only once
  // the second streams, because its beats would otherwise move while the second waits for the
  // stream.
  task automatic short_behind_full(int serial, int channel, int beats, bit err);
    unit_address_t units[3];
    int            tag;
    int            received;
    int            landed_before;
    int            peak;
    int            waited;
    command_record first;
    command_record second;
    command_record third;
    tag = 100 + 3 * serial;
    for (int d = 0; d < 3; d++)
      units[d] = address(channel, d, 0, INJECT_BLOCK_BASE + 64 + serial, 70 + d, 0);
    mark_unit(units[1], beats, err);
    cfg.dat_gap_channel[channel] = 0;
    received = model.descriptors;
    landed_before = cfg.landed_count[channel];
    for (int d = 0; d < 3; d++)
      send_command(tag + d, '{units[d]});
    while (model.descriptors < received + 3)
      @(posedge core_clk);

    // THIRD UNIT HELD
    peak = 0;
    waited = 0;
    while (model.commands[tag + 1].started[0] < 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
      if (cfg.landed_count[channel] == landed_before + 1)
        cfg.dat_hold[channel] = 1;
      if (cfg.landed_count[channel] < landed_before + 2 && cfg.dataout_outstanding[channel] > peak)
        peak = cfg.dataout_outstanding[channel];
    end
    cfg.dat_hold[channel] = 0;
    wait_done(20000);

    // CASE CHECKS
    first = model.commands[tag];
    second = model.commands[tag + 1];
    third = model.commands[tag + 2];
    if (!(first.landed[0] < second.landed[0] && second.landed[0] < third.landed[0]))
      bench_error($sformatf("ch%0d: the units of dies 0, 1 and 2 landed at cycles %0d, %0d and %0d, not in the order of their descriptors",
                            channel, first.landed[0], second.landed[0], third.landed[0]));
    else if (peak != 3)
      bench_error($sformatf("testbench: ch%0d had at most %0d data-outs outstanding before the second unit landed, not three",
                            channel, peak));
    else if (first.finished[0] >= second.landed[0])
      bench_error($sformatf("testbench: ch%0d's first unit streamed until cycle %0d, after the second landed at %0d",
                            channel, first.finished[0], second.landed[0]));
    else if (cfg.unit_offered_cycle[channel] <= second.started[0])
      bench_error($sformatf("testbench: ch%0d's third unit was offered at cycle %0d, before the second streamed at %0d",
                            channel, cfg.unit_offered_cycle[channel], second.started[0]));
    check_land_to_stream(tag + 1, {unit_text(channel, 1, beats, err), " behind a full unit"});
  endtask

  task automatic run_short_unit();
    int alone_beats[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 129, 255, 256, 257, 258, 259, 260, 509, 510,
                           511, 512};
    int behind_beats[$] = '{257, 258, 259, 260, 509, 510, 511, 512};

    // ALONE
    cfg.read_min = 40;
    cfg.read_max = 40;
    foreach (alone_beats[i])
      for (int err = 0; err < 2; err++)
        short_alone(2 * i + err, alone_beats[i], err);

    // BEHIND A FULL UNIT
    reg_write(REG_MERGE_IDLE, 32'd1);
    cfg.read_min = 50;
    cfg.read_max = 50;
    foreach (behind_beats[i])
      short_behind_full(i, (2 + 3 * i) % 8, behind_beats[i], i % 2);
    report_verdicts();
    end_checks();
  endtask

  // PICK OF AN OPERATION QUEUED BEHIND ITS DIE'S HEAD
  // With cache reads off and ch<c>_cmd_ready held low, die A gets three single-unit operations 40
  // cycles apart and die B one 40 cycles after A's third. The link then opens, A's first two
  // operations are read and sent out and B's read of 3,000 cycles starts, and the sequencer closes
  // the link again as it takes A's third array read. Die C then gets an operation, whose array
  // read waits on the link. When the link opens 50 cycles after B's completion, A's third
  // operation and B's are both in their cache registers, and A's arrived first, so its data-out
  // must go before B's. C's array read may go first, since it already waits on the link.
  bit          watch_link[8];
  logic [63:0] link_words[8][$];
  longint      link_cycles[8][$];

  always @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (watch_link[c] && cmd_valid[c] === 1'b1 && cmd_ready[c] === 1'b1) begin
        link_words[c].push_back(cmd_data[c]);
        link_cycles[c].push_back(core_cycle);
      end
    end
  end

  function automatic logic [63:0] link_command(int op, int die, int page);
    logic [63:0] word;
    word = '0;
    word[2:0] = 3'(op);
    word[5:3] = 3'(die);
    if (op == 0)
      word[31:23] = 9'(page);
    return word;
  endfunction

  // Op and die of every command, and the page of an array read
  function automatic logic [63:0] link_key(logic [63:0] word);
    return link_command(int'(word[2:0]), int'(word[5:3]), int'(word[31:23]));
  endfunction

  function automatic string link_text(logic [63:0] word);
    if (word[2:0] == 3'd0)
      return $sformatf("read/die%0d/page%0d", word[5:3], word[31:23]);
    if (word[2:0] == 3'd3)
      return $sformatf("out/die%0d", word[5:3]);
    return $sformatf("op%0d/die%0d", word[2:0], word[5:3]);
  endfunction

  task automatic pick_queued_case(int channel, int die_a, int die_b, int die_c, int tag);
    logic [63:0] due[$];
    logic [63:0] after[$];
    string       before_text;
    bit          before_same;
    string       after_text;
    int          received;
    int          waited;
    int          out_a;
    int          out_b;
    int          read_c;
    int          out_c;
    longint      start;
    longint      done_b;
    longint      released;
    cfg.read_min = 40;
    cfg.read_max = 40;
    cfg.read_once[channel][die_b] = 3000;
    cfg.cmd_hold[channel] = 1;
    link_words[channel].delete();
    link_cycles[channel].delete();
    watch_link[channel] = 1'b1;

    // ARRIVALS
    received = model.descriptors;
    send_command(tag, '{address(channel, die_a, 0, 12'h7C0 + tag, 1, 0)});
    while (model.descriptors == received)
      @(posedge core_clk);
    start = core_cycle;
    for (int page = 2; page <= 3; page++) begin
      while (core_cycle < start + 40 * (page - 1))
        @(posedge core_clk);
      send_command(tag + page - 1, '{address(channel, die_a, 0, 12'h7C0 + tag, page, 0)});
    end
    while (core_cycle < start + 120)
      @(posedge core_clk);
    send_command(tag + 3, '{address(channel, die_b, 0, 12'h7C0 + tag, 1, 0)});

    // LINK OPEN UNTIL A'S THIRD ARRAY READ
    while (core_cycle < start + 200)
      @(posedge core_clk);
    cfg.hold_after_read_die[channel] = die_a;
    cfg.hold_after_read_page[channel] = 3;
    cfg.cmd_hold[channel] = 0;
    waited = 0;
    while (!cfg.cmd_hold[channel] && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!cfg.cmd_hold[channel]) begin
      bench_error($sformatf("ch%0d: die %0d's third array read did not go out within 2,000 cycles of the link opening",
                            channel, die_a));
      cfg.hold_after_read_die[channel] = -1;
      cfg.cmd_hold[channel] = 1;
    end
    send_command(tag + 4, '{address(channel, die_c, 0, 12'h7C0 + tag, 1, 0)});

    // BOTH READS DONE
    waited = 0;
    while (cfg.done_taken_cycle[channel][die_b] < start && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    done_b = cfg.done_taken_cycle[channel][die_b];
    while (core_cycle < done_b + 50)
      @(posedge core_clk);
    if (done_b < start)
      bench_error($sformatf("ch%0d: no completion of die %0d's read within 6,000 cycles", channel,
                            die_b));
    if (!(cmd_valid[channel] === 1'b1 && cmd_data[channel][5:0] === 6'(die_c * 8)))
      bench_error($sformatf("testbench: ch%0d: die %0d's array read does not wait on the link",
                            channel, die_c));
    released = core_cycle;
    cfg.cmd_hold[channel] = 0;
    wait_done(20000);
    watch_link[channel] = 1'b0;

    // COMMANDS BEFORE THE LINK CLOSED
    due = '{link_command(0, die_a, 1), link_command(0, die_b, 1), link_command(3, die_a, 0),
            link_command(0, die_a, 2), link_command(3, die_a, 0), link_command(0, die_a, 3)};
    before_text = "";
    after_text = "";
    before_same = 1;
    for (int i = 0; i < link_words[channel].size(); i++) begin
      string text;
      text = $sformatf(" %s@%0d", link_text(link_words[channel][i]), link_cycles[channel][i] - start);
      if (link_cycles[channel][i] < released) begin
        before_text = {before_text, text};
        if (i >= due.size() || link_key(link_words[channel][i]) != due[i])
          before_same = 0;
      end else begin
        after_text = {after_text, text};
        after.push_back(link_key(link_words[channel][i]));
      end
    end
    $display("cowbell_tb: ch%0d commands, at cycles from die %0d's first arrival:%s", channel,
             die_a, before_text);
    $display("cowbell_tb: ch%0d commands after the link opened again at cycle %0d:%s", channel,
             released - start, after_text);
    if (!before_same || link_words[channel].size() != due.size() + after.size())
      bench_error($sformatf("ch%0d: commands before the link closed were%s; due: read/die%0d/page1 read/die%0d/page1 out/die%0d read/die%0d/page2 out/die%0d read/die%0d/page3",
                            channel, before_text, die_a, die_b, die_a, die_a, die_a, die_a));
    else if (!(cfg.done_taken_cycle[channel][die_a] > link_cycles[channel][due.size() - 1] &&
               cfg.done_taken_cycle[channel][die_a] < released))
      bench_error($sformatf("testbench: ch%0d: die %0d's third read had not completed when the link opened",
                            channel, die_a));

    // COMMANDS AFTER IT OPENED AGAIN
    out_a = -1;
    out_b = -1;
    read_c = -1;
    out_c = -1;
    foreach (after[i]) begin
      if (after[i] == link_command(3, die_a, 0))
        out_a = i;
      if (after[i] == link_command(3, die_b, 0))
        out_b = i;
      if (after[i] == link_command(0, die_c, 1))
        read_c = i;
      if (after[i] == link_command(3, die_c, 0))
        out_c = i;
    end
    if (after.size() != 4 || out_a < 0 || out_b < 0 || read_c < 0 || out_c < 0)
      verdicts.push_back($sformatf("ch%0d: commands after the link opened again were%s; due: read/die%0d/page1 and the data-outs of dies %0d, %0d and %0d",
                                   channel, after_text, die_c, die_a, die_b, die_c));
    else if (out_b < out_a)
      verdicts.push_back($sformatf("ch%0d: die %0d's data-out went out %0d cycles before die %0d's, although die %0d's operation arrived 40 cycles earlier and both reads had completed",
                                   channel, die_b, link_cycles[channel][due.size() + out_a] -
                                   link_cycles[channel][due.size() + out_b], die_a, die_a));
  endtask

  task automatic run_pick_queued();
    reg_write(REG_CTRL, 32'h6);
    reg_write(REG_MERGE_IDLE, 32'd1);
    pick_queued_case(3, 5, 2, 7, 10);
    pick_queued_case(6, 0, 6, 3, 20);
    pick_queued_case(0, 7, 4, 1, 30);
    report_verdicts();
    reg_write(REG_CTRL, 32'h7);
    end_checks();
  endtask

  // PICK AFTER A RETIREMENT OF THE OLDEST OPERATION
  // With cache reads off, dies 0 to 3 (A to D) of a channel get one single-unit operation each, ten
  // cycles apart, and die A then gets a second page. B and C read for 600 cycles, so they keep
  // their trackers, and A and D for 40. The sequencer closes the link as it takes D's array read,
  // so A's first data-out waits in the command register once A's read ends. Picking that data-out
  // retires A's first operation and leaves its second as the head of an idle die. The link opens
  // 30 cycles after D's completion, and D's data-out must then go before A's second array read,
  // since D's operation arrived first. A second round swaps the last two arrivals, so A's second
  // page comes before D's, and A's second array read must then go first.
  longint desc_taken_at[256];   // cycle of each tag's latest descriptor transfer

  always @(posedge core_clk)
    if (desc_valid === 1'b1 && desc_ready === 1'b1)
      desc_taken_at[desc_data[7:0]] <= core_cycle;

  // Two channels run at a time. With more, the later data-outs wait for landing slots, and the
  // order among them then follows which unit is granted the reserved slot.
  task automatic pick_retire_round(int channels[$], int tag, bit second_a_first);
    int          dies[5] = second_a_first ? '{0, 1, 2, 0, 3} : '{0, 1, 2, 3, 0};
    int          pages[5] = second_a_first ? '{1, 1, 1, 2, 1} : '{1, 1, 1, 1, 2};
    int          tag_a1 = tag + 8 * (second_a_first ? 3 : 4);
    int          tag_d = tag + 8 * (second_a_first ? 4 : 3);
    logic [63:0] due_before[$];
    logic [63:0] due_after[$];
    string       due_before_text;
    string       due_after_text;
    longint      start;
    longint      closed[8];
    longint      released[8];
    longint      done_a[8];
    longint      done_d[8];
    bit          waiting_out_a[8];

    foreach (channels[k]) begin
      int c = channels[k];
      cfg.read_once[c][1] = 600;
      cfg.read_once[c][2] = 600;
      cfg.hold_after_read_die[c] = 3;
      cfg.hold_after_read_page[c] = 1;
      closed[c] = -1;
      released[c] = -1;
      link_words[c].delete();
      link_cycles[c].delete();
      watch_link[c] = 1'b1;
    end
    start = core_cycle;

    fork
      // ARRIVALS
      for (int wave = 0; wave < 5; wave++) begin
        while (core_cycle < start + 10 * wave)
          @(posedge core_clk);
        foreach (channels[k])
          send_command(tag + 8 * wave + channels[k],
                       '{address(channels[k], dies[wave], 0, 12'h7E0 + channels[k], pages[wave], 0)});
      end

      // LINK CLOSED AND OPENED AGAIN
      begin
        int open_count = 0;
        while (open_count < channels.size() && core_cycle < start + 3000) begin
          @(posedge core_clk);
          foreach (channels[k]) begin
            int c = channels[k];
            if (closed[c] < 0 && cfg.cmd_hold[c])
              closed[c] = core_cycle;
            if (released[c] >= 0 || closed[c] < 0 || cfg.done_taken_cycle[c][3] <= closed[c] ||
                core_cycle < cfg.done_taken_cycle[c][3] + 30)
              continue;
            done_a[c] = cfg.done_taken_cycle[c][0];
            done_d[c] = cfg.done_taken_cycle[c][3];
            waiting_out_a[c] = cmd_valid[c] === 1'b1 && cmd_data[c][5:0] === 6'(0 * 8 + 3);
            released[c] = core_cycle;
            cfg.cmd_hold[c] = 0;
            open_count++;
          end
        end
      end
    join

    foreach (channels[k])
      if (released[channels[k]] < 0) begin
        bench_error($sformatf("ch%0d: the link did not close on die 3's array read, or die 3's read did not complete, within 3,000 cycles",
                              channels[k]));
        cfg.hold_after_read_die[channels[k]] = -1;
        cfg.cmd_hold[channels[k]] = 0;
      end
    wait_done(20000);

    // EXPECTED COMMANDS
    due_before = '{link_command(0, 0, 1), link_command(0, 1, 1), link_command(0, 2, 1),
                   link_command(0, 3, 1)};
    if (second_a_first)
      due_after = '{link_command(3, 0, 0), link_command(0, 0, 2), link_command(3, 3, 0),
                    link_command(3, 0, 0), link_command(3, 1, 0), link_command(3, 2, 0)};
    else
      due_after = '{link_command(3, 0, 0), link_command(3, 3, 0), link_command(0, 0, 2),
                    link_command(3, 0, 0), link_command(3, 1, 0), link_command(3, 2, 0)};
    due_before_text = "";
    due_after_text = "";
    foreach (due_before[i])
      due_before_text = {due_before_text, " ", link_text(due_before[i])};
    foreach (due_after[i])
      due_after_text = {due_after_text, " ", link_text(due_after[i])};

    foreach (channels[k]) begin
      int          c = channels[k];
      logic [63:0] before_release[$];
      logic [63:0] after_release[$];
      longint      after_cycles[$];
      string       before_text;
      string       after_text;
      int          out_d;
      int          read_a1;
      watch_link[c] = 1'b0;
      if (released[c] < 0)
        continue;

      // COMMANDS ON EITHER SIDE OF THE HOLD
      before_text = "";
      after_text = "";
      for (int i = 0; i < link_words[c].size(); i++) begin
        string text;
        text = $sformatf(" %s@%0d", link_text(link_words[c][i]), link_cycles[c][i] - start);
        if (link_cycles[c][i] < released[c]) begin
          before_text = {before_text, text};
          before_release.push_back(link_key(link_words[c][i]));
        end else begin
          after_text = {after_text, text};
          after_release.push_back(link_key(link_words[c][i]));
          after_cycles.push_back(link_cycles[c][i]);
        end
      end
      $display("cowbell_tb: ch%0d commands, at cycles from the first arrival:%s", c, before_text);
      $display("cowbell_tb: ch%0d commands after the link opened at cycle %0d:%s", c,
               released[c] - start, after_text);

      // CASE REACHED
      // D's data-out and A's second array read must both be waiting when the link opens, and A's
      // first data-out must be the command that the hold kept in the register.
      if (before_release != due_before) begin
        verdicts.push_back($sformatf("testbench: ch%0d: commands before the link opened were%s; due:%s",
                                     c, before_text, due_before_text));
        continue;
      end
      if (!(done_a[c] > link_cycles[c][3] && done_d[c] > link_cycles[c][3] &&
            done_d[c] < released[c] && waiting_out_a[c]))
        verdicts.push_back($sformatf("testbench: ch%0d: die 0's and die 3's reads had not both completed after the link closed, with die 0's data-out in the command register, when the link opened",
                                     c));
      if (!(desc_taken_at[tag + 32 + c] > desc_taken_at[tag + 24 + c] &&
            desc_taken_at[tag + 32 + c] < released[c]))
        verdicts.push_back($sformatf("testbench: ch%0d: %s was not taken after %s and before the link opened",
                                     c, second_a_first ? "die 3's page" : "die 0's second page",
                                     second_a_first ? "die 0's second page" : "die 3's page"));
      if (after_release.size() == 0 || after_release[0] != link_command(3, 0, 0)) begin
        verdicts.push_back($sformatf("ch%0d: the first command after the link opened was not die 0's data-out:%s",
                                     c, after_text));
        continue;
      end

      // ORDER AFTER THE RETIREMENT
      out_d = -1;
      read_a1 = -1;
      foreach (after_release[i]) begin
        if (after_release[i] == link_command(3, 3, 0) && out_d < 0)
          out_d = i;
        if (after_release[i] == link_command(0, 0, 2) && read_a1 < 0)
          read_a1 = i;
      end
      if (out_d < 0 || read_a1 < 0)
        verdicts.push_back($sformatf("ch%0d: die 3's data-out or die 0's second array read is missing after the link opened:%s",
                                     c, after_text));
      else if (!second_a_first && read_a1 < out_d)
        verdicts.push_back($sformatf("ch%0d: die 0's second array read went %0d cycles before die 3's data-out, although die 3's operation arrived %0d cycles earlier and both were waiting",
                                     c, after_cycles[out_d] - after_cycles[read_a1],
                                     desc_taken_at[tag_a1 + c] - desc_taken_at[tag_d + c]));
      else if (second_a_first && out_d < read_a1)
        verdicts.push_back($sformatf("ch%0d: die 3's data-out went %0d cycles before die 0's second array read, although die 0's operation arrived %0d cycles earlier and both were waiting",
                                     c, after_cycles[read_a1] - after_cycles[out_d],
                                     desc_taken_at[tag_d + c] - desc_taken_at[tag_a1 + c]));
      else if (after_release != due_after)
        verdicts.push_back($sformatf("ch%0d: commands after the link opened were%s; due:%s", c,
                                     after_text, due_after_text));
    end
  endtask

  task automatic run_pick_retire(int tag = 40);
    reg_write(REG_CTRL, 32'h6);
    reg_write(REG_MERGE_IDLE, 32'd1);
    cfg.read_min = 40;
    cfg.read_max = 40;
    for (int order = 0; order < 2; order++)
      for (int pair = 0; pair < 4; pair++)
        pick_retire_round('{2 * pair, 2 * pair + 1}, tag, order == 1);
    report_verdicts();
    reg_write(REG_CTRL, 32'h7);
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

  // REGISTER ACCESS MEETING A CORE RESET
  // A read of ID, then a write of 0 to CTRL, 48 times each. core_rst_n falls k/8 of a ring cycle
  // after the ring edge that puts the request's header on ring_in (k = 0 to 47) and stays low for
  // 2 to 20 core cycles. The ring node learns of the reset through a two-flop synchronizer and
  // registers its response header, so a reset that falls less than three ring cycles before the
  // edge that takes the response header cannot change the response. Any earlier one meets the
  // access, which must get an error response. A normal response must carry the right data, and an
  // error response to a read 0.
  localparam realtime RING_PERIOD = 10ns;
  localparam int RESET_SEEN_RING_CYCLES = 3;

  string reset_access_failures[$];

  task automatic reset_access_point(bit write, int k, ref string errors_at, ref string normal_at);
    logic [1:0]  kind;
    logic [31:0] value;
    bit          lost;
    bit          answered;
    realtime     header_at;
    realtime     fall_at;
    real         ahead;
    int          low_cycles;
    string       access;
    access = write ? "write of 0 to CTRL" : "read of ID";
    low_cycles = rng.range(2, 20);
    answered = 0;

    // The request goes out at the next rising edge, as nothing else is on the ring.
    @(negedge ring_clk);
    header_at = $realtime + RING_PERIOD / 2;
    fork
      begin
        u_ring.access(write, write ? REG_CTRL : REG_ID, 32'h0, kind, value, lost);
        answered = 1;
      end
    join_none
    #(header_at + k * RING_PERIOD / 8 - $realtime);
    fall_at = $realtime;
    core_reset_fall(1);
    core_cycles(low_cycles);
    core_reset_rise();
    while (!answered)
      @(posedge ring_clk);
    if (u_ring.own_header_time != header_at)
      bench_error($sformatf("testbench: the request's header went out at %0.3f ns, not at %0.3f ns",
                            u_ring.own_header_time / 1ns, header_at / 1ns));
    ahead = (u_ring.own_response_time - fall_at) / RING_PERIOD;
    if (kind == RING_ERROR)
      errors_at = {errors_at, $sformatf(" %0d", k)};
    else
      normal_at = {normal_at, $sformatf(" %0d", k)};
    if (lost)
      reset_access_failures.push_back($sformatf("k %0d: %s lost without a ring reset", k, access));
    else if (kind == RING_ERROR && !write && value !== 32'h0)
      reset_access_failures.push_back($sformatf("k %0d: error response to a %s carries 0x%08h", k,
                                                access, value));
    else if (kind == RING_RESPONSE && value !== (write ? 32'h0 : ID_VALUE))
      reset_access_failures.push_back($sformatf("k %0d: %s met by a core reset %0.3f ring cycles after its header got a normal response carrying 0x%08h",
                                                k, access, (fall_at - header_at) / RING_PERIOD,
                                                value));
    else if (kind == RING_RESPONSE && ahead >= RESET_SEEN_RING_CYCLES)
      reset_access_failures.push_back($sformatf("k %0d: %s met by a core reset %0.3f ring cycles after its header got a normal response, whose header came %0.3f ring cycles after the reset fell",
                                                k, access, (fall_at - header_at) / RING_PERIOD,
                                                ahead));
    wait_core_ready();
  endtask

  task automatic run_reset_access();
    for (int write = 0; write < 2; write++) begin
      string access;
      string errors_at = "";
      string normal_at = "";
      access = write ? "write of 0 to CTRL" : "read of ID";
      for (int k = 0; k < 48; k++)
        reset_access_point(write, k, errors_at, normal_at);
      $display("cowbell_tb: %s: error responses for k%s", access, errors_at);
      $display("cowbell_tb: %s: normal responses for k%s", access, normal_at);
    end
    foreach (reset_access_failures[i])
      bench_error(reset_access_failures[i]);
    reg_expect(REG_CTRL, 32'h7);
    reg_expect(REG_ID, ID_VALUE);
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

  // PAIRING BEHIND A JOIN
  // The splitter decides on a unit while the unit ahead of it is placed, against the operation as
  // that unit leaves it. Here a unit on the other plane of the page comes right behind a unit that
  // joins an open operation. Unpaired, the operation must take it as its partner half, so the die
  // gets one two-plane read. Already paired, the operation must close and the unit open one of its
  // own, so a single-plane read follows the two-plane one. Each case has zero to three operations of
  // other channels open ahead of it, so that it takes each place of the window in turn, and every
  // other place last held an operation paired the other way.
  bit     watch_descs;
  longint desc_cycles[$];

  always @(posedge core_clk) begin
    if (watch_descs && desc_valid === 1'b1 && desc_ready === 1'b1)
      desc_cycles.push_back(core_cycle);
  end

  task automatic pair_join_other(int channel, bit paired, int tag, int page);
    unit_address_t units[$];
    units.push_back(address(channel, 2, 0, 12'h7F0, page, 0));
    if (paired)
      units.push_back(address(channel, 2, 1, 12'h7F0, page, 0));
    send_command(tag, units);
  endtask

  task automatic pair_join_case(int place, bit paired, int tag);
    unit_address_t units[$];
    int            channel;
    int            count;
    int            reads;
    int            received;
    string         seen;
    string         state;
    string         due;
    string         cycles;
    bit            together;
    logic [63:0]   read_words[$];
    channel = 2 * place + int'(paired);

    // OTHER PLACES
    for (int i = 0; i < 4; i++)
      pair_join_other((channel + 1 + i) % 8, !paired, tag + i, 100 + channel);
    wait_done(20000);

    // CASE
    link_words[channel].delete();
    watch_link[channel] = 1'b1;
    desc_cycles.delete();
    watch_descs = 1'b1;
    received = model.descriptors;
    for (int i = 0; i < place; i++)
      pair_join_other((channel + 1 + i) % 8, !paired, tag + 4 + i, 110 + channel);
    while (model.descriptors < received + place * (paired ? 1 : 2))
      @(posedge core_clk);
    core_cycles(20);
    if (paired)
      units = '{address(channel, 1, 0, 12'h7E0 + channel, 20, 0),
                address(channel, 1, 1, 12'h7E0 + channel, 20, 0),
                address(channel, 1, 1, 12'h7E0 + channel, 20, 1),
                address(channel, 1, 0, 12'h7E0 + channel, 20, 1)};
    else
      units = '{address(channel, 1, 0, 12'h7E0 + channel, 20, 0),
                address(channel, 1, 0, 12'h7E0 + channel, 20, 1),
                address(channel, 1, 1, 12'h7E0 + channel, 20, 0)};
    send_command(tag + 7, units);
    wait_done(20000);
    watch_link[channel] = 1'b0;
    watch_descs = 1'b0;

    // The following unit must have met the join in the splitter.
    count = desc_cycles.size();
    together = count >= units.size();
    cycles = "";
    for (int i = count - units.size(); i < count; i++) begin
      if (i < 0)
        continue;
      cycles = {cycles, $sformatf(" %0d", desc_cycles[i])};
      if (i > count - units.size() && desc_cycles[i] != desc_cycles[i - 1] + 1)
        together = 0;
    end
    if (!together)
      bench_error($sformatf("ch%0d: the case's descriptors were taken at cycles%s, not in consecutive cycles",
                            channel, cycles));

    seen = "";
    for (int i = 0; i < link_words[channel].size(); i++) begin
      logic [63:0] word;
      word = link_words[channel][i];
      if (word[2:0] > 3'd1 || word[5:3] != 3'd1)
        continue;
      read_words.push_back(word);
      if (word[6])
        seen = {seen, $sformatf(" two-plane/%0d+%0d", word[8:7], word[10:9])};
      else
        seen = {seen, $sformatf(" plane%0d", word[8:7])};
    end
    reads = read_words.size();
    if (paired) begin
      state = "paired";
      due = "a two-plane read of planes 0 and 1, then a read of plane 0";
    end else begin
      state = "unpaired";
      due = "one two-plane read of planes 0 and 1";
    end
    $display("cowbell_tb: pair_join place %0d, %s: reads of die 1:%s", place, state, seen);
    if (reads != (paired ? 2 : 1) ||
        read_words[0][6] != 1'b1 || read_words[0][8:7] != 2'd0 || read_words[0][10:9] != 2'd1 ||
        (paired && (read_words[1][6] != 1'b0 || read_words[1][8:7] != 2'd0)))
      bench_error($sformatf("ch%0d, place %0d, %s: die 1 got reads%s, where the case gives %s",
                            channel, place, state, seen, due));
  endtask

  task automatic run_pair_join(int tag = 48);
    reg_write(REG_MERGE_IDLE, 32'd100);
    cfg.read_min = 40;
    cfg.read_max = 60;
    for (int place = 0; place < 4; place++)
      for (int paired = 0; paired < 2; paired++)
        pair_join_case(place, paired[0], tag + 8 * (2 * place + paired));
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
    run_attach(7);
    run_attach(5);
    run_attach(0);
    run_reserved(0);
    run_reserved(7);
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

  // DONE BIT WHILE THE COMMAND WAITS
  // With clock gating off, die 0 of the channel gets one unit while ch<c>_cmd_ready is held low.
  // While its array read waits on the link, a completion message reports die 0 done. The block
  // must ignore that bit and set EVENTS.rb_unexpected, and its data-out must wait for the read's
  // own completion, 400 cycles after the transfer. Three cycles after the message the ready rises.
  task automatic run_done_wait(int channel = 7);
    int     messages;
    longint taken;
    reg_write(REG_CTRL, 32'h3);
    cfg.read_once[channel][0] = 400;
    cfg.cmd_hold[channel] = 1;
    send_command(5, '{address(channel, 0, 0, 12'h0C0, 3, 0)});
    while (!(cmd_valid[channel] === 1'b1 && cmd_data[channel][5:0] == 6'd0))
      @(posedge core_clk);
    messages = cfg.rb_messages[channel];
    cfg.spurious_done[channel][0] = 1;
    cfg.spurious_pending = 1;
    while (cfg.rb_messages[channel] == messages)
      @(posedge core_clk);
    taken = core_cycle;
    if (cfg.rb_message_bits[channel] != 8'h01 || cfg.die_op_count[channel][0][0] != 0)
      bench_error($sformatf("testbench: message 0x%02h taken with %0d array reads sent to die 0",
                            cfg.rb_message_bits[channel], cfg.die_op_count[channel][0][0]));
    core_cycles(2);
    cfg.cmd_hold[channel] = 0;
    wait_done();
    $display("cowbell_tb: done bit taken at cycle %0d, array read sent at cycle %0d", taken,
             cfg.last_array_read_cycle[channel]);
    if (cfg.die_op_count[channel][0][0] != 1 || cfg.die_op_count[channel][0][3] != 1)
      bench_error($sformatf("ch%0d die 0 got %0d array reads and %0d data-outs for one unit", channel,
                            cfg.die_op_count[channel][0][0], cfg.die_op_count[channel][0][3]));
    reg_write(REG_CTRL, 32'h7);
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
  // A run may join several tests with '+'. Each later one starts from a core reset, a fresh
  // reference model and the models' default settings.
  task automatic next_test(string name);
    wait_done();
    core_reset_fall();
    cfg = new;
    model = new;
    core_cycles(4);
    core_reset_rise();
    wait_core_ready();
    $display("cowbell_tb: test %s", name);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":     run_workload();
      "idle":         run_idle();
      "latency":      run_latency();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "merge":        run_merge();
      "pair_join":    run_pair_join();
      "deadlock":     run_deadlock();
      "gated_reset":  run_gated_reset();
      "mix":          run_mix();
      "heldback":     run_heldback();
      "agehold":      run_agehold();
      "ageopen":      run_ageopen();
      "attach":       run_attach(channel_arg(7));
      "reserved":     run_reserved(channel_arg(0));
      "done_wait":    run_done_wait();
      "bank_trickle": run_bank_hold(BANK_TRICKLE);
      "bank_pause":   run_bank_hold(BANK_PAUSE);
      "bank_stream":  run_bank_hold(BANK_STREAM);
      "pick_order":   run_pick_order(channel_arg(2));
      "reset_access": run_reset_access();
      "trackers":     run_trackers();
      "pick_cache":   run_pick_cache();
      "cpl_hold":     run_cpl_hold();
      "short_unit":   run_short_unit();
      "pick_queued":  run_pick_queued();
      "pick_retire":  run_pick_retire();
      default:        end_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    string tests[$];
    int    from;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    rng = new(700);
`ifdef COWBELL_DIES
    $display("cowbell_tb: test %s, COWBELL_DIES %0d", test, `COWBELL_DIES);
`else
    $display("cowbell_tb: test %s", test);
`endif
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == "+") begin
        tests.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    start_up();
    foreach (tests[i]) begin
      if (i > 0)
        next_test(tests[i]);
      run_test(tests[i]);
    end
    summary();
    if (error_count > 0)
      end_fail(first_error);
    $display("BENCH PASS");
    $finish;
  end

endmodule
