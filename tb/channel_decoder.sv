// Decoder of one channel, returning each data-out as beats on the landing link.
module channel_decoder
  import cowbell_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic          rst_n,
  input  logic          dataout_push,
  input  unit_address_t dataout_address,
  output logic          dat_valid,
  input  logic          dat_ready,
  output logic [63:0]   dat_data,
  output logic          dat_last,
  output logic          dat_err
);

  random_stream rng = new(200 + CHANNEL);

  unit_address_t queue_address[$];
  longint        queue_start[$];

  bit            active;
  unit_address_t address;
  unit_kind_t    kind;
  int            length;
  int            beat;
  int            since_reset = 1000;
  bit            paused;              // this unit's held-back beat has started its pause
  longint        resume_at;
  bit            dumped = 0;

  // The block drops its readies within five edges of a core reset, which a short pulse outlasts.
  localparam int DROP_EDGES = 5;

  function automatic int gap_percent();
    if (cfg.dat_gap_channel[CHANNEL] >= 0)
      return cfg.dat_gap_channel[CHANNEL];
    return cfg.dat_gap_percent;
  endfunction

  // One core clock edge, stepped by the testbench
  task automatic step();
    longint now;
    bit     presented;
    int     waiting;
    now = core_cycle;
    if (cfg.dump_state && !dumped) begin
      $display("  ch%0d decoder: %0d data-outs waiting, unit active %b at beat %0d, dat_ready %b",
               CHANNEL, queue_address.size(), active, beat, dat_ready);
      dumped = 1;
    end

    if (since_reset < 1000)
      since_reset++;
    if (!rst_n) begin
      since_reset = 0;
      queue_address.delete();
      queue_start.delete();
      active = 0;
      cfg.dataout_outstanding[CHANNEL] = 0;
      dat_valid <= 0;
      dat_last <= 0;
      dat_err <= 0;
      return;
    end

    // DATA-OUT SENT AT THE LAST EDGE
    if (dataout_push) begin
      queue_address.push_back(dataout_address);
      queue_start.push_back(now + rng.range(cfg.dat_start_min, cfg.dat_start_max));
    end
    waiting = queue_address.size() + (active ? 1 : 0);
    cfg.dataout_outstanding[CHANNEL] = waiting;

    if (dat_ready === 1'b1 && waiting == 0 && since_reset >= DROP_EDGES)
      bench_error($sformatf("ch%0d_dat_ready is high with no data-out outstanding", CHANNEL));

    // BEAT TAKEN
    presented = dat_valid;
    if (dat_valid && dat_ready !== 1'b1)
      cfg.unit_stalled_beats[CHANNEL]++;
    if (dat_valid && dat_ready === 1'b1) begin
      note_progress();
      presented = 0;
      beat++;
      if (beat == length) begin
        active = 0;
        cfg.landed_count[CHANNEL]++;
        cfg.unit_landed_cycle[CHANNEL] = now;
        model.unit_landed(address, now);
        if (kind == UNIT_DECODE_ERROR || kind == UNIT_SHORT_DECODE_ERROR)
          cfg.expected_events[EVENT_DAT_ERR] = 1'b1;
        if (kind == UNIT_SHORT || kind == UNIT_SHORT_DECODE_ERROR)
          cfg.expected_events[EVENT_DAT_LENGTH] = 1'b1;
        if (cfg.injected.exists(address))
          cfg.injected.delete(address);
      end
    end

    // NEXT UNIT
    if (!active && queue_address.size() > 0 && queue_start[0] <= now && !cfg.dat_hold[CHANNEL]) begin
      address = queue_address.pop_front();
      void'(queue_start.pop_front());
      active = 1;
      beat = 0;
      paused = 0;
      kind = cfg.injected.exists(address) ? cfg.injected[address] : UNIT_GOOD;
      length = unit_beats(address, kind);
    end

    // NEXT BEAT
    if (!presented && active && beat == cfg.dat_pause_beat[CHANNEL] && !paused) begin
      paused = 1;
      resume_at = now + cfg.dat_pause_cycles[CHANNEL];
    end
    if (!presented) begin
      if (active && !(paused && now < resume_at) && !rng.chance(gap_percent())) begin
        if (beat == 0) begin
          cfg.unit_offered_cycle[CHANNEL] = now;
          cfg.unit_stalled_beats[CHANNEL] = 0;
        end
        dat_valid <= 1;
        dat_data <= decoder_beat(address, kind, beat);
        dat_last <= beat == length - 1;
        dat_err <= (kind == UNIT_DECODE_ERROR || kind == UNIT_SHORT_DECODE_ERROR) && beat == length - 1;
      end else begin
        dat_valid <= 0;
        dat_last <= cfg.idle_noise ? 1'(rng.word()) : 1'b0;
        dat_err <= cfg.idle_noise ? 1'(rng.word()) : 1'b0;
        if (cfg.idle_noise)
          dat_data <= {rng.word(), rng.word()};
      end
    end
  endtask

  initial begin
    dat_valid = 0;
    dat_data = '0;
    dat_last = 0;
    dat_err = 0;
    active = 0;
  end

endmodule
