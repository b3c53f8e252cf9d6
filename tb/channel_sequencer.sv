// Channel sequencer with eight dies, checking what the block sends on the command link.
module channel_sequencer
  import cowbell_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic          rst_n,
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,
  output logic          rb_valid,
  input  logic          rb_ready,
  output logic [15:0]   rb_data,
  output logic          dataout_push,
  output unit_address_t dataout_address
);

  random_stream rng = new(100 + CHANNEL);

  typedef struct packed {
    logic        valid;
    logic [11:0] block;
    logic [8:0]  page;
  } register_t;

  typedef enum int {
    EFFECT_NONE,
    EFFECT_ARRAY,
    EFFECT_CACHE,
    EFFECT_END
  } effect_t;

  // DIE STATE
  register_t   page_register[8][4];
  register_t   cache_register[8][4];
  bit          outstanding[8];     // read, cache read or cache end sent, done not yet taken
  longint      sent_at[8];
  int          sent_op[8];
  bit          finished[8];        // done bit posted
  bit          held[8];            // no done while the die is held busy
  longint      done_at[8];
  longint      array_ready_at[8];
  effect_t     effect[8];
  logic [1:0]  effect_plane[8];
  logic [1:0]  effect_plane2[8];
  bit          effect_multi[8];
  register_t   effect_page[8];

  logic [7:0]  pending_done;
  longint      bus_free_at;
  bit          recovering;
  bit          offer_flagged;
  bit          dumped = 0;

  function automatic string op_name(int op);
    case (op)
      0: return "array read";
      1: return "cache read";
      2: return "cache end";
      3: return "data-out";
      default: return $sformatf("op %0d", op);
    endcase
  endfunction

  function automatic int read_time(int die);
    int time_cycles;
    if (cfg.read_once[CHANNEL][die] > 0) begin
      time_cycles = cfg.read_once[CHANNEL][die];
      cfg.read_once[CHANNEL][die] = 0;
      return time_cycles;
    end
    return rng.range(cfg.read_min, cfg.read_max);
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // The die's own busy time runs on through a core reset, so only the bookkeeping is cleared.
  function automatic void reset_state();
    for (int d = 0; d < 8; d++) begin
      outstanding[d] = 0;
      finished[d] = 0;
      held[d] = 0;
      effect[d] = EFFECT_NONE;
      for (int p = 0; p < 4; p++) begin
        page_register[d][p].valid = 0;
        cache_register[d][p].valid = 0;
      end
    end
    pending_done = '0;
    bus_free_at = 0;
    recovering = 1;
    offer_flagged = 0;
  endfunction

  // The slot field is for tracing only, so it steers stimulus and is never checked.
  function automatic void count_injected(unit_address_t address, int slot);
    int length;
    if (!cfg.injected.exists(address))
      return;
    if (cfg.injected[address] == UNIT_DECODE_ERROR)
      cfg.decode_error_slots[slot]++;
    if (cfg.injected[address] == UNIT_SHORT) begin
      cfg.short_slots[slot]++;
      length = unit_beats(address, UNIT_SHORT);
      cfg.short_end_banks[((length - 1) / 4) % 8]++;
    end
  endfunction

  task automatic accept(logic [63:0] command, longint now);
    int        op;
    int        die;
    int        plane;
    int        plane2;
    bit        multi;
    longint    start;
    register_t cached;
    op = int'(command[2:0]);
    die = int'(command[5:3]);
    multi = command[6];
    plane = int'(command[8:7]);
    plane2 = int'(command[10:9]);
    note_progress();

    if (command[63:38] != '0)
      bench_error($sformatf("ch%0d_cmd_data 0x%016h has reserved bits set", CHANNEL, command));
    if (op > 3) begin
      bench_error($sformatf("ch%0d_cmd_data 0x%016h has op %0d", CHANNEL, command, op));
      return;
    end
    cfg.op_count[CHANNEL][op]++;
    cfg.die_op_count[CHANNEL][die][op]++;
    if (op == 0 && die == cfg.hold_after_read_die[CHANNEL] &&
        int'(command[31:23]) == cfg.hold_after_read_page[CHANNEL]) begin
      cfg.cmd_hold[CHANNEL] = 1;
      cfg.hold_after_read_die[CHANNEL] = -1;
    end
    if (outstanding[die])
      bench_error($sformatf("ch%0d: %s to die %0d before the completion of its previous read",
                            CHANNEL, op_name(op), die));

    if (op == 3) begin
      cached = cache_register[die][plane];
      if (!cached.valid)
        bench_error($sformatf("ch%0d: data-out of die %0d plane %0d, whose cache register holds no page that was read",
                              CHANNEL, die, plane));
      dataout_push <= 1;
      dataout_address <= '{channel: 3'(CHANNEL), die: 3'(die), plane: 2'(plane),
                           block: cached.block, page: cached.page, upos: command[33:32]};
      count_injected('{channel: 3'(CHANNEL), die: 3'(die), plane: 2'(plane), block: cached.block,
                       page: cached.page, upos: command[33:32]}, int'(command[37:34]));
      if (cfg.bus_hold_channel[CHANNEL] >= 0)
        bus_free_at = now + 1 + cfg.bus_hold_channel[CHANNEL];
      else
        bus_free_at = now + 1 + rng.range(cfg.bus_hold_min, cfg.bus_hold_max);
      return;
    end

    if (multi && op != 2) begin
      cfg.multi_count[CHANNEL]++;
      cfg.die_multi_count[CHANNEL][die]++;
      if (plane == plane2)
        bench_error($sformatf("ch%0d: two-plane %s of die %0d names plane %0d twice", CHANNEL,
                              op_name(op), die, plane));
    end
    outstanding[die] = 1;
    sent_at[die] = now;
    sent_op[die] = op;
    finished[die] = 0;
    held[die] = cfg.hang[CHANNEL][die] && cfg.hang_after[CHANNEL][die] == 0;
    if (cfg.hang[CHANNEL][die] && cfg.hang_after[CHANNEL][die] > 0)
      cfg.hang_after[CHANNEL][die]--;
    if (held[die])
      cfg.hang_start[CHANNEL][die] = now;
    effect[die] = op == 0 ? EFFECT_ARRAY : op == 1 ? EFFECT_CACHE : EFFECT_END;
    effect_plane[die] = 2'(plane);
    effect_plane2[die] = 2'(plane2);
    effect_multi[die] = multi && op != 2;
    effect_page[die] = '{valid: 1'b1, block: command[22:11], page: command[31:23]};

    // Cache reads and cache ends wait for the array, as 31h and 3Fh do.
    start = later(now, array_ready_at[die]);
    if (op == 0) begin
      done_at[die] = start + read_time(die);
      array_ready_at[die] = done_at[die];
      cfg.last_array_read_cycle[CHANNEL] = now;
    end else if (op == 1) begin
      done_at[die] = start + rng.range(cfg.cache_min, cfg.cache_max);
      array_ready_at[die] = start + read_time(die);
    end else begin
      done_at[die] = start + rng.range(cfg.cache_min, cfg.cache_max);
    end
  endtask

  function automatic void finish(int die);
    case (effect[die])
      EFFECT_ARRAY: begin
        page_register[die][effect_plane[die]] = effect_page[die];
        cache_register[die][effect_plane[die]] = effect_page[die];
        if (effect_multi[die]) begin
          page_register[die][effect_plane2[die]] = effect_page[die];
          cache_register[die][effect_plane2[die]] = effect_page[die];
        end
      end
      EFFECT_CACHE: begin
        for (int p = 0; p < 4; p++)
          cache_register[die][p] = page_register[die][p];
        page_register[die][effect_plane[die]] = effect_page[die];
        if (effect_multi[die])
          page_register[die][effect_plane2[die]] = effect_page[die];
      end
      EFFECT_END: begin
        for (int p = 0; p < 4; p++)
          cache_register[die][p] = page_register[die][p];
      end
      default: ;
    endcase
    effect[die] = EFFECT_NONE;
    finished[die] = 1;
    pending_done[die] = 1'b1;
  endfunction

  function automatic bit dies_quiet(longint now);
    for (int d = 0; d < 8; d++)
      if (done_at[d] > now || array_ready_at[d] > now)
        return 0;
    return 1;
  endfunction

  function automatic void dump();
    string text = "";
    for (int d = 0; d < 8; d++) begin
      if (!outstanding[d])
        continue;
      if (held[d])
        text = {text, $sformatf(" die%0d:held", d)};
      else if (finished[d])
        text = {text, $sformatf(" die%0d:done", d)};
      else
        text = {text, $sformatf(" die%0d:busy", d)};
    end
    $display("  ch%0d sequencer: cmd_valid %b cmd_ready %b rb_valid %b pending 0x%02h%s", CHANNEL,
             cmd_valid, cmd_ready, rb_valid, pending_done, text);
  endfunction

  // One core clock edge, stepped by the testbench
  task automatic step();
    longint     now;
    bit         message;
    logic [7:0] bits;
    now = core_cycle;
    dataout_push <= 0;
    if (cfg.dump_state && !dumped) begin
      dump();
      dumped = 1;
    end

    if (!rst_n) begin
      reset_state();
      cmd_ready <= 0;
      rb_valid <= 0;
      rb_data <= '0;
      return;
    end

    // COMMAND OFFERED
    // Valid stays high until the transfer, so a command offered to a die whose read has not
    // completed could be taken before that completion.
    if (cmd_valid === 1'b1 && cmd_data[2:0] <= 3'd3 && outstanding[cmd_data[5:3]]) begin
      if (!offer_flagged)
        bench_error($sformatf("ch%0d: %s for die %0d offered %0d cycles after its %s was sent, before that command's completion message",
                              CHANNEL, op_name(int'(cmd_data[2:0])), cmd_data[5:3],
                              now - sent_at[cmd_data[5:3]], op_name(sent_op[cmd_data[5:3]])));
      offer_flagged = 1;
    end else begin
      offer_flagged = 0;
    end

    // COMMAND
    if (cmd_valid === 1'b1 && cmd_ready)
      accept(cmd_data, now);

    // COMPLETION MESSAGE TAKEN
    message = rb_valid;
    if (rb_valid && rb_ready === 1'b1) begin
      note_progress();
      cfg.rb_messages[CHANNEL]++;
      cfg.rb_message_bits[CHANNEL] = rb_data[7:0];
      for (int d = 0; d < 8; d++)
        if (rb_data[d] && outstanding[d] && finished[d]) begin
          outstanding[d] = 0;
          cfg.done_taken_cycle[CHANNEL][d] = now;
        end
      message = 0;
    end

    // HELD DIES
    for (int d = 0; d < 8; d++) begin
      if (!held[d])
        continue;
      if (cfg.drop_held[CHANNEL][d]) begin
        cfg.drop_held[CHANNEL][d] = 0;
        outstanding[d] = 0;
        held[d] = 0;
        effect[d] = EFFECT_NONE;
        done_at[d] = now;
        array_ready_at[d] = now;
        for (int p = 0; p < 4; p++) begin
          page_register[d][p].valid = 0;
          cache_register[d][p].valid = 0;
        end
      end else if (!cfg.hang[CHANNEL][d]) begin
        held[d] = 0;
        done_at[d] = later(done_at[d], now + 1);
        array_ready_at[d] = later(array_ready_at[d], done_at[d]);
      end
    end

    // FINISHED OPERATIONS
    for (int d = 0; d < 8; d++)
      if (outstanding[d] && !finished[d] && !held[d] && done_at[d] <= now)
        finish(d);

    for (int d = 0; d < 8 && cfg.spurious_pending; d++)
      if (cfg.spurious_done[CHANNEL][d] && !outstanding[d]) begin
        cfg.spurious_done[CHANNEL][d] = 0;
        cfg.expected_events[EVENT_RB_UNEXPECTED] = 1'b1;
        pending_done[d] = 1'b1;
      end

    // NEXT COMPLETION MESSAGE
    if (!message && pending_done != '0 && !rng.chance(cfg.rb_gap_percent)) begin
      bits = pending_done;
      if (rng.chance(50)) begin
        bits = pending_done & 8'(rng.word());
        if (bits == '0)
          bits = pending_done;
      end
      pending_done = pending_done & ~bits;
      rb_valid <= 1;
      rb_data <= {8'h00, bits};
    end else if (!message) begin
      rb_valid <= 0;
      if (cfg.idle_noise)
        rb_data <= 16'(rng.word());
    end

    // COMMAND READY
    if (recovering && dies_quiet(now))
      recovering = 0;
    cmd_ready <= !recovering && !cfg.cmd_hold[CHANNEL] && now + 1 >= bus_free_at &&
                 rng.chance(cfg.cmd_ready_percent);
  endtask

  initial begin
    cmd_ready = 0;
    rb_valid = 0;
    rb_data = '0;
    dataout_push = 0;
    dataout_address = '0;
    for (int d = 0; d < 8; d++) begin
      done_at[d] = 0;
      array_ready_at[d] = 0;
    end
    reset_state();
  end

endmodule
