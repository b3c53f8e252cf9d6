// Cowbell-FRS read scheduler and page reassembly block.
`ifndef COWBELL_DIES
`define COWBELL_DIES 4
`endif

module cowbell
  import cowbell_pkg::*;
#(
  parameter int         DIES = `COWBELL_DIES,
  parameter logic [5:0] RING_NODE = 6'd1
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // CHANNEL 0
  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic [63:0]  ch0_cmd_data,
  input  logic         ch0_rb_valid,
  output logic         ch0_rb_ready,
  input  logic [15:0]  ch0_rb_data,
  input  logic         ch0_dat_valid,
  output logic         ch0_dat_ready,
  input  logic [63:0]  ch0_dat_data,
  input  logic         ch0_dat_last,
  input  logic         ch0_dat_err,

  // CHANNEL 1
  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic [63:0]  ch1_cmd_data,
  input  logic         ch1_rb_valid,
  output logic         ch1_rb_ready,
  input  logic [15:0]  ch1_rb_data,
  input  logic         ch1_dat_valid,
  output logic         ch1_dat_ready,
  input  logic [63:0]  ch1_dat_data,
  input  logic         ch1_dat_last,
  input  logic         ch1_dat_err,

  // CHANNEL 2
  output logic         ch2_cmd_valid,
  input  logic         ch2_cmd_ready,
  output logic [63:0]  ch2_cmd_data,
  input  logic         ch2_rb_valid,
  output logic         ch2_rb_ready,
  input  logic [15:0]  ch2_rb_data,
  input  logic         ch2_dat_valid,
  output logic         ch2_dat_ready,
  input  logic [63:0]  ch2_dat_data,
  input  logic         ch2_dat_last,
  input  logic         ch2_dat_err,

  // CHANNEL 3
  output logic         ch3_cmd_valid,
  input  logic         ch3_cmd_ready,
  output logic [63:0]  ch3_cmd_data,
  input  logic         ch3_rb_valid,
  output logic         ch3_rb_ready,
  input  logic [15:0]  ch3_rb_data,
  input  logic         ch3_dat_valid,
  output logic         ch3_dat_ready,
  input  logic [63:0]  ch3_dat_data,
  input  logic         ch3_dat_last,
  input  logic         ch3_dat_err,

  // CHANNEL 4
  output logic         ch4_cmd_valid,
  input  logic         ch4_cmd_ready,
  output logic [63:0]  ch4_cmd_data,
  input  logic         ch4_rb_valid,
  output logic         ch4_rb_ready,
  input  logic [15:0]  ch4_rb_data,
  input  logic         ch4_dat_valid,
  output logic         ch4_dat_ready,
  input  logic [63:0]  ch4_dat_data,
  input  logic         ch4_dat_last,
  input  logic         ch4_dat_err,

  // CHANNEL 5
  output logic         ch5_cmd_valid,
  input  logic         ch5_cmd_ready,
  output logic [63:0]  ch5_cmd_data,
  input  logic         ch5_rb_valid,
  output logic         ch5_rb_ready,
  input  logic [15:0]  ch5_rb_data,
  input  logic         ch5_dat_valid,
  output logic         ch5_dat_ready,
  input  logic [63:0]  ch5_dat_data,
  input  logic         ch5_dat_last,
  input  logic         ch5_dat_err,

  // CHANNEL 6
  output logic         ch6_cmd_valid,
  input  logic         ch6_cmd_ready,
  output logic [63:0]  ch6_cmd_data,
  input  logic         ch6_rb_valid,
  output logic         ch6_rb_ready,
  input  logic [15:0]  ch6_rb_data,
  input  logic         ch6_dat_valid,
  output logic         ch6_dat_ready,
  input  logic [63:0]  ch6_dat_data,
  input  logic         ch6_dat_last,
  input  logic         ch6_dat_err,

  // CHANNEL 7
  output logic         ch7_cmd_valid,
  input  logic         ch7_cmd_ready,
  output logic [63:0]  ch7_cmd_data,
  input  logic         ch7_rb_valid,
  output logic         ch7_rb_ready,
  input  logic [15:0]  ch7_rb_data,
  input  logic         ch7_dat_valid,
  output logic         ch7_dat_ready,
  input  logic [63:0]  ch7_dat_data,
  input  logic         ch7_dat_last,
  input  logic         ch7_dat_err,

  // STREAM
  output logic         strm_tvalid,
  input  logic         strm_tready,
  output logic [255:0] strm_tdata,
  output logic         strm_tlast,
  output logic [7:0]   strm_tid,

  // COMPLETIONS
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic               rst;
  logic               ring_rst;
  logic [REGIONS-1:0] gclk;
  logic [REGIONS-1:0] clk_run;
  logic [REGIONS-1:0] busy;
  logic [REGIONS-1:0] wake;
  logic [REGIONS-1:0] port_wake;

  // CONFIGURATION
  logic               cache_en;
  logic               pair_en;
  logic               gate_en;
  logic [15:0]        merge_idle;
  logic [11:0]        ready_timeout;
  logic               tick;
  logic [63:0]        die_failed;

  // CHANNEL PINS
  logic [7:0]         ch_cmd_valid;
  logic [7:0]         ch_cmd_ready;
  logic [7:0][63:0]   ch_cmd_data;
  logic [7:0]         ch_rb_valid;
  logic [7:0]         ch_rb_ready;
  logic [7:0][15:0]   ch_rb_data;
  logic [7:0]         ch_dat_valid;
  logic [7:0]         ch_dat_ready;
  logic [7:0][63:0]   ch_dat_data;
  logic [7:0]         ch_dat_last;
  logic [7:0]         ch_dat_err;

  assign ch0_cmd_valid = ch_cmd_valid[0];
  assign ch_cmd_ready[0] = ch0_cmd_ready;
  assign ch0_cmd_data = ch_cmd_data[0];
  assign ch_rb_valid[0] = ch0_rb_valid;
  assign ch0_rb_ready = ch_rb_ready[0];
  assign ch_rb_data[0] = ch0_rb_data;
  assign ch_dat_valid[0] = ch0_dat_valid;
  assign ch0_dat_ready = ch_dat_ready[0];
  assign ch_dat_data[0] = ch0_dat_data;
  assign ch_dat_last[0] = ch0_dat_last;
  assign ch_dat_err[0] = ch0_dat_err;

  assign ch1_cmd_valid = ch_cmd_valid[1];
  assign ch_cmd_ready[1] = ch1_cmd_ready;
  assign ch1_cmd_data = ch_cmd_data[1];
  assign ch_rb_valid[1] = ch1_rb_valid;
  assign ch1_rb_ready = ch_rb_ready[1];
  assign ch_rb_data[1] = ch1_rb_data;
  assign ch_dat_valid[1] = ch1_dat_valid;
  assign ch1_dat_ready = ch_dat_ready[1];
  assign ch_dat_data[1] = ch1_dat_data;
  assign ch_dat_last[1] = ch1_dat_last;
  assign ch_dat_err[1] = ch1_dat_err;

  assign ch2_cmd_valid = ch_cmd_valid[2];
  assign ch_cmd_ready[2] = ch2_cmd_ready;
  assign ch2_cmd_data = ch_cmd_data[2];
  assign ch_rb_valid[2] = ch2_rb_valid;
  assign ch2_rb_ready = ch_rb_ready[2];
  assign ch_rb_data[2] = ch2_rb_data;
  assign ch_dat_valid[2] = ch2_dat_valid;
  assign ch2_dat_ready = ch_dat_ready[2];
  assign ch_dat_data[2] = ch2_dat_data;
  assign ch_dat_last[2] = ch2_dat_last;
  assign ch_dat_err[2] = ch2_dat_err;

  assign ch3_cmd_valid = ch_cmd_valid[3];
  assign ch_cmd_ready[3] = ch3_cmd_ready;
  assign ch3_cmd_data = ch_cmd_data[3];
  assign ch_rb_valid[3] = ch3_rb_valid;
  assign ch3_rb_ready = ch_rb_ready[3];
  assign ch_rb_data[3] = ch3_rb_data;
  assign ch_dat_valid[3] = ch3_dat_valid;
  assign ch3_dat_ready = ch_dat_ready[3];
  assign ch_dat_data[3] = ch3_dat_data;
  assign ch_dat_last[3] = ch3_dat_last;
  assign ch_dat_err[3] = ch3_dat_err;

  assign ch4_cmd_valid = ch_cmd_valid[4];
  assign ch_cmd_ready[4] = ch4_cmd_ready;
  assign ch4_cmd_data = ch_cmd_data[4];
  assign ch_rb_valid[4] = ch4_rb_valid;
  assign ch4_rb_ready = ch_rb_ready[4];
  assign ch_rb_data[4] = ch4_rb_data;
  assign ch_dat_valid[4] = ch4_dat_valid;
  assign ch4_dat_ready = ch_dat_ready[4];
  assign ch_dat_data[4] = ch4_dat_data;
  assign ch_dat_last[4] = ch4_dat_last;
  assign ch_dat_err[4] = ch4_dat_err;

  assign ch5_cmd_valid = ch_cmd_valid[5];
  assign ch_cmd_ready[5] = ch5_cmd_ready;
  assign ch5_cmd_data = ch_cmd_data[5];
  assign ch_rb_valid[5] = ch5_rb_valid;
  assign ch5_rb_ready = ch_rb_ready[5];
  assign ch_rb_data[5] = ch5_rb_data;
  assign ch_dat_valid[5] = ch5_dat_valid;
  assign ch5_dat_ready = ch_dat_ready[5];
  assign ch_dat_data[5] = ch5_dat_data;
  assign ch_dat_last[5] = ch5_dat_last;
  assign ch_dat_err[5] = ch5_dat_err;

  assign ch6_cmd_valid = ch_cmd_valid[6];
  assign ch_cmd_ready[6] = ch6_cmd_ready;
  assign ch6_cmd_data = ch_cmd_data[6];
  assign ch_rb_valid[6] = ch6_rb_valid;
  assign ch6_rb_ready = ch_rb_ready[6];
  assign ch_rb_data[6] = ch6_rb_data;
  assign ch_dat_valid[6] = ch6_dat_valid;
  assign ch6_dat_ready = ch_dat_ready[6];
  assign ch_dat_data[6] = ch6_dat_data;
  assign ch_dat_last[6] = ch6_dat_last;
  assign ch_dat_err[6] = ch6_dat_err;

  assign ch7_cmd_valid = ch_cmd_valid[7];
  assign ch_cmd_ready[7] = ch7_cmd_ready;
  assign ch7_cmd_data = ch_cmd_data[7];
  assign ch_rb_valid[7] = ch7_rb_valid;
  assign ch7_rb_ready = ch_rb_ready[7];
  assign ch_rb_data[7] = ch7_rb_data;
  assign ch_dat_valid[7] = ch7_dat_valid;
  assign ch7_dat_ready = ch_dat_ready[7];
  assign ch_dat_data[7] = ch7_dat_data;
  assign ch_dat_last[7] = ch7_dat_last;
  assign ch_dat_err[7] = ch7_dat_err;

  // QUEUE WRITES, BY DIE QUEUE
  logic [3:0]         wr_valid;
  logic [3:0]         wr_ready;
  logic [3:0][3:0]    wr_die;
  entry_t [3:0]       wr_entry;
  logic [3:0][15:0]   full;

  // TABLE WRITES
  logic               tbl_valid;
  logic               tbl_ready;
  logic [7:0]         tbl_tag;
  logic [7:0]         tbl_count_m1;

  // REFILL, BY CHANNEL
  logic [7:0][7:0]    nonempty;
  logic [7:0][7:0]    ref_req;
  logic [7:0]         ref_valid;
  logic [7:0]         ref_ready;
  logic [7:0][2:0]    ref_die;
  entry_t [7:0]       ref_entry;

  // ARRIVAL ORDER, BY CHANNEL
  logic [7:0][5:0]    stamp_next;
  logic [7:0][7:0]    pending_valid;
  logic [7:0][2:0]    pending_die;
  logic [7:0][5:0]    pending_stamp;
  logic [7:0][7:0][5:0] head_stamp;
  logic [7:0][7:0]    head_known;
  logic [7:0]         stamp_hold;

  // LANDING SLOTS, BY CHANNEL
  logic [7:0]         pg_valid;
  logic [7:0][3:0]    pg_slot;
  logic [7:0]         rs_req;
  logic [7:0][7:0]    rs_tag;
  logic [7:0][7:0]    rs_unit;
  logic [7:0]         rs_done;
  logic [7:0]         rs_grant;
  logic [7:0]         do_valid;
  logic [7:0]         do_ready;
  logic [7:0][3:0]    do_slot;
  logic [7:0][7:0]    do_tag;
  logic [7:0][7:0]    do_unit;
  logic [7:0]         do_error;
  logic [7:0]         lp_push;
  logic [7:0][3:0]    lp_slot;

  // WORDS AND BEATS, BY CHANNEL
  logic [7:0]         wd_valid;
  logic [7:0][3:0]    wd_slot;
  logic [7:0][6:0]    wd_word;
  logic [7:0]         wd_grant;
  logic [7:0]         bt_valid;
  logic [7:0][63:0]   bt_data;
  logic [7:0]         bt_last;
  logic [7:0]         bt_end;
  logic [7:0]         bt_error;
  logic [7:0]         bt_zero;
  logic [7:0]         zu_valid;
  logic [7:0][3:0]    zu_slot;

  // LANDING AND DELIVERY
  logic               al_valid;
  logic               al_ready;
  logic [3:0]         al_slot;
  logic [7:0]         al_tag;
  logic [7:0]         al_unit;
  logic               ld_valid;
  logic               ld_ready;
  logic [3:0]         ld_slot;
  logic               ld_error;
  logic               ld_zero;
  logic               nx_req;
  logic [7:0]         nx_tag;
  logic               nx_done;
  logic [7:0]         nx_unit;
  logic               rd_valid;
  logic [2:0]         rd_bank;
  logic [7:0]         rd_row;
  logic [255:0]       rd_data;
  logic               fr_valid;
  logic [3:0]         fr_slot;

  // STATUS AND EVENTS
  logic [7:0]         fail_valid;
  logic [7:0][2:0]    fail_die;
  logic [7:0]         rb_unexpected;
  logic [7:0]         dat_err_event;
  logic [7:0]         length_event;
  logic               unit_event;
  logic               error_unit_event;
  logic               command_event;

  // REGION ACTIVITY
  logic               splitter_busy;
  logic [3:0]         queue_busy;
  logic [7:0]         arb_busy;
  logic [7:0]         port_busy;
  logic               landing_busy;
  logic               delivery_busy;

  // REGISTER HANDSHAKE
  logic               req;
  logic               write;
  logic [9:0]         addr;
  logic [31:0]        wdata;
  logic               ack;
  logic [31:0]        rdata;
  logic               error;

  // CLOCK CONTROL
  clk_ctrl u_clk_ctrl (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .gate_en    (gate_en),
    .busy       (busy),
    .wake       (wake),
    .port_wake  (port_wake),
    .rst        (rst),
    .gclk       (gclk),
    .clk_run    (clk_run)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst       (ring_rst)
  );

  // REGION ENABLES
  // A queued operation also wakes its channel, so that a free tracker can bind to the die.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      wake[c] = ch_rb_valid[c] | ch_dat_valid[c] | ref_valid[c] | rs_done[c] | (|nonempty[c]);
    end
    wake[REGION_FRONT] = |ref_req;
    wake[REGION_LAND] = (|do_valid) | (|wd_valid) | (|bt_valid) | (|rs_req) | rd_valid | fr_valid | nx_done;
    wake[REGION_DELIVER] = tbl_valid | al_valid | ld_valid | nx_req;
  end

  always_comb begin
    port_wake = '0;
    port_wake[REGION_FRONT] = desc_valid;
  end

  assign busy[7:0] = arb_busy | port_busy;
  assign busy[REGION_FRONT] = splitter_busy | (|queue_busy);
  assign busy[REGION_LAND] = landing_busy;
  assign busy[REGION_DELIVER] = delivery_busy;

  // FRONT
  splitter u_splitter (
    .clk           (gclk[REGION_FRONT]),
    .rst           (rst),
    .clk_run       (clk_run[REGION_FRONT]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .pair_en       (pair_en),
    .merge_idle    (merge_idle),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_die        (wr_die),
    .wr_entry      (wr_entry),
    .full          (full),
    .tbl_valid     (tbl_valid),
    .tbl_ready     (tbl_ready),
    .tbl_tag       (tbl_tag),
    .tbl_count_m1  (tbl_count_m1),
    .stamp_next    (stamp_next),
    .pending_valid (pending_valid),
    .pending_die   (pending_die),
    .pending_stamp (pending_stamp),
    .stamp_hold    (stamp_hold),
    .busy          (splitter_busy)
  );

  // Queue q serves channels 2q and 2q+1, so the refill signals split by channel pair.
  die_queue u_die_queue [3:0] (
    .clk        (gclk[REGION_FRONT]),
    .rst        (rst),
    .clk_run    (clk_run[REGION_FRONT]),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_die     (wr_die),
    .wr_entry   (wr_entry),
    .full       (full),
    .nonempty   (nonempty),
    .ref_req    (ref_req),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_die    (ref_die),
    .ref_entry  (ref_entry),
    .head_stamp (head_stamp),
    .head_known (head_known),
    .busy       (queue_busy)
  );

  // CHANNELS
  chan_arb #(
    .DIES (DIES)
  ) u_chan_arb [7:0] (
    .clk           (gclk[7:0]),
    .rst           (rst),
    .clk_run       (clk_run[7:0]),
    .cmd_valid     (ch_cmd_valid),
    .cmd_ready     (ch_cmd_ready),
    .cmd_data      (ch_cmd_data),
    .rb_valid      (ch_rb_valid),
    .rb_ready      (ch_rb_ready),
    .rb_data       (ch_rb_data),
    .nonempty      (nonempty),
    .ref_req       (ref_req),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_die       (ref_die),
    .ref_entry     (ref_entry),
    .stamp_next    (stamp_next),
    .pending_valid (pending_valid),
    .pending_die   (pending_die),
    .pending_stamp (pending_stamp),
    .head_stamp    (head_stamp),
    .head_known    (head_known),
    .stamp_hold    (stamp_hold),
    .pg_valid      (pg_valid),
    .pg_slot       (pg_slot),
    .rs_req        (rs_req),
    .rs_tag        (rs_tag),
    .rs_unit       (rs_unit),
    .rs_done       (rs_done),
    .rs_grant      (rs_grant),
    .do_valid      (do_valid),
    .do_ready      (do_ready),
    .do_slot       (do_slot),
    .do_tag        (do_tag),
    .do_unit       (do_unit),
    .do_error      (do_error),
    .lp_push       (lp_push),
    .lp_slot       (lp_slot),
    .cache_en      (cache_en),
    .ready_timeout (ready_timeout),
    .tick          (tick),
    .die_failed    (die_failed),
    .fail_valid    (fail_valid),
    .fail_die      (fail_die),
    .rb_unexpected (rb_unexpected),
    .busy          (arb_busy)
  );

  landing_port u_landing_port [7:0] (
    .clk           (gclk[7:0]),
    .rst           (rst),
    .clk_run       (clk_run[7:0]),
    .dat_valid     (ch_dat_valid),
    .dat_ready     (ch_dat_ready),
    .dat_data      (ch_dat_data),
    .dat_last      (ch_dat_last),
    .dat_err       (ch_dat_err),
    .lp_push       (lp_push),
    .lp_slot       (lp_slot),
    .wd_valid      (wd_valid),
    .wd_slot       (wd_slot),
    .wd_word       (wd_word),
    .wd_grant      (wd_grant),
    .bt_valid      (bt_valid),
    .bt_data       (bt_data),
    .bt_last       (bt_last),
    .bt_end        (bt_end),
    .bt_error      (bt_error),
    .bt_zero       (bt_zero),
    .zu_valid      (zu_valid),
    .zu_slot       (zu_slot),
    .dat_err_event (dat_err_event),
    .length_event  (length_event),
    .busy          (port_busy)
  );

  // LANDING
  landing u_landing (
    .clk      (gclk[REGION_LAND]),
    .rst      (rst),
    .clk_run  (clk_run[REGION_LAND]),
    .pg_valid (pg_valid),
    .pg_slot  (pg_slot),
    .rs_req   (rs_req),
    .rs_tag   (rs_tag),
    .rs_unit  (rs_unit),
    .rs_done  (rs_done),
    .rs_grant (rs_grant),
    .do_valid (do_valid),
    .do_ready (do_ready),
    .do_slot  (do_slot),
    .do_tag   (do_tag),
    .do_unit  (do_unit),
    .do_error (do_error),
    .wd_valid (wd_valid),
    .wd_slot  (wd_slot),
    .wd_word  (wd_word),
    .wd_grant (wd_grant),
    .bt_valid (bt_valid),
    .bt_data  (bt_data),
    .bt_last  (bt_last),
    .bt_end   (bt_end),
    .bt_error (bt_error),
    .bt_zero  (bt_zero),
    .zu_valid (zu_valid),
    .zu_slot  (zu_slot),
    .al_valid (al_valid),
    .al_ready (al_ready),
    .al_slot  (al_slot),
    .al_tag   (al_tag),
    .al_unit  (al_unit),
    .ld_valid (ld_valid),
    .ld_ready (ld_ready),
    .ld_slot  (ld_slot),
    .ld_error (ld_error),
    .ld_zero  (ld_zero),
    .nx_req   (nx_req),
    .nx_tag   (nx_tag),
    .nx_done  (nx_done),
    .nx_unit  (nx_unit),
    .rd_valid (rd_valid),
    .rd_bank  (rd_bank),
    .rd_row   (rd_row),
    .rd_data  (rd_data),
    .fr_valid (fr_valid),
    .fr_slot  (fr_slot),
    .busy     (landing_busy)
  );

  // DELIVERY
  delivery u_delivery (
    .clk              (gclk[REGION_DELIVER]),
    .rst              (rst),
    .clk_run          (clk_run[REGION_DELIVER]),
    .tbl_valid        (tbl_valid),
    .tbl_ready        (tbl_ready),
    .tbl_tag          (tbl_tag),
    .tbl_count_m1     (tbl_count_m1),
    .al_valid         (al_valid),
    .al_ready         (al_ready),
    .al_slot          (al_slot),
    .al_tag           (al_tag),
    .al_unit          (al_unit),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_slot          (ld_slot),
    .ld_error         (ld_error),
    .ld_zero          (ld_zero),
    .nx_req           (nx_req),
    .nx_tag           (nx_tag),
    .nx_done          (nx_done),
    .nx_unit          (nx_unit),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_data          (rd_data),
    .fr_valid         (fr_valid),
    .fr_slot          (fr_slot),
    .strm_tvalid      (strm_tvalid),
    .strm_tready      (strm_tready),
    .strm_tdata       (strm_tdata),
    .strm_tlast       (strm_tlast),
    .strm_tid         (strm_tid),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .unit_event       (unit_event),
    .error_unit_event (error_unit_event),
    .command_event    (command_event),
    .busy             (delivery_busy)
  );

  // REGISTERS
  regs u_regs (
    .clk              (core_clk),
    .rst              (rst),
    .req              (req),
    .write            (write),
    .addr             (addr),
    .wdata            (wdata),
    .ack              (ack),
    .rdata            (rdata),
    .error            (error),
    .ring_reset       (ring_rst),
    .cache_en         (cache_en),
    .pair_en          (pair_en),
    .gate_en          (gate_en),
    .merge_idle       (merge_idle),
    .ready_timeout    (ready_timeout),
    .tick             (tick),
    .die_failed       (die_failed),
    .fail_valid       (fail_valid),
    .fail_die         (fail_die),
    .rb_unexpected    (rb_unexpected),
    .dat_err_event    (dat_err_event),
    .length_event     (length_event),
    .unit_event       (unit_event),
    .error_unit_event (error_unit_event),
    .command_event    (command_event)
  );

  // REGISTER RING
  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .write          (write),
    .addr           (addr),
    .wdata          (wdata),
    .ack            (ack),
    .rdata          (rdata),
    .error          (error),
    .core_reset     (rst)
  );

  // SCAN
  // The chains are stitched in the layout, so scan_en and scan_in have no load here.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
