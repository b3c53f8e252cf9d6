// Host side of the stream and completion ports, feeding the reference model.
module stream_monitor
  import cowbell_tb_pkg::*;
(
  input  logic         rst_n,
  input  logic         strm_tvalid,
  output logic         strm_tready,
  input  logic [255:0] strm_tdata,
  input  logic         strm_tlast,
  input  logic [7:0]   strm_tid,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data
);

  random_stream rng = new(400);

  longint first_valid = -1;
  int     cpl_stretch = 0;        // cycles left in the current stretch of cpl_ready

  // One core clock edge, stepped by the testbench
  task automatic step();
    longint now;
    now = core_cycle;

    // Transfers while the core reset pin is low belong to work that the reset drops.
    if (rst_n) begin
      if (cpl_valid === 1'b1 && cpl_ready) begin
        note_progress();
        model.completion(cpl_data);
      end
      if (strm_tvalid === 1'b1 && !model.in_unit && first_valid < 0)
        first_valid = now;
      if (strm_tvalid === 1'b1 && strm_tready) begin
        note_progress();
        model.stream_beat(int'(strm_tid), strm_tdata, strm_tlast, now, first_valid);
        first_valid = -1;
      end
    end else begin
      first_valid = -1;
    end

    case (cfg.strm_ready_mode)
      READY_ALWAYS: strm_tready <= 1;
      READY_RANDOM: strm_tready <= rng.chance(cfg.strm_ready_percent);
      default:      strm_tready <= !strm_tready;
    endcase
    if (cfg.cpl_low_max > 0)
      cpl_ready <= stretch(cpl_ready, cpl_stretch);
    else
      cpl_ready <= rng.chance(cfg.cpl_ready_percent);
  endtask

  // Next value of a ready that alternates between low and high stretches of random length
  function automatic bit stretch(bit ready, ref int left);
    if (left > 0) begin
      left--;
      return ready;
    end
    left = ready ? rng.range(cfg.cpl_low_min, cfg.cpl_low_max) :
                   rng.range(cfg.cpl_high_min, cfg.cpl_high_max);
    return !ready;
  endfunction

  initial begin
    strm_tready = 0;
    cpl_ready = 0;
  end

endmodule
