// Landing link input of one channel, beat buffer and data-out slot order.
module landing_port
  import cowbell_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clk_run,

  // LANDING LINK
  input  logic              dat_valid,
  output logic              dat_ready,
  input  logic [63:0]       dat_data,
  input  logic              dat_last,
  input  logic              dat_err,

  // DATA-OUT ORDER
  input  logic              lp_push,
  input  logic [3:0]        lp_slot,

  // BEATS TO THE BANKS
  output logic              bt_valid,
  input  logic              bt_ready,
  output logic [63:0]       bt_data,
  output logic [3:0]        bt_slot,
  output logic [8:0]        bt_beat,
  output logic              bt_end,
  output logic              bt_error,
  output logic              bt_zero,

  // EVENTS
  output logic              dat_err_event,
  output logic              length_event,

  output logic              busy
);

  localparam int BUFFER_BEATS = 4;
  localparam logic [8:0] LAST_BEAT = 9'(UNIT_BEATS - 1);

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  slot;
    logic [8:0]  beat;
    logic        last;
    logic        error;
    logic        zero;
  } beat_t;

  // LINK STATE
  logic        ready_q;
  logic [8:0]  beat_count;    // index of the beat in the input register
  logic [4:0]  open_units;    // data-outs still owed beats
  logic        take;
  logic [4:0]  open_next;
  logic        room;

  // INPUT REGISTER
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_err;
  logic [8:0]  in_beat;
  logic        in_full;
  logic        in_end;
  logic        in_length_error;

  // SLOT ORDER
  logic [SLOTS-1:0][3:0] order_slot;
  logic [3:0]  order_write;
  logic [3:0]  order_read;

  // BEAT BUFFER
  beat_t [BUFFER_BEATS-1:0] buffer;
  logic  [1:0]              buffer_write;
  logic  [1:0]              buffer_read;
  logic  [2:0]              buffer_count;
  beat_t                    head;
  beat_t                    arriving;
  logic                     pop;

  // LINK
  assign dat_ready = ready_q & clk_run;
  assign take = dat_valid & dat_ready;

  always_comb begin
    open_next = open_units;
    if (lp_push)
      open_next = open_next + 5'd1;
    if (in_valid && in_end)
      open_next = open_next - 5'd1;
  end

  // The pins reach only the input register. A beat taken in this cycle may end its unit, so
  // ready stays high only while a data-out would still be owed beats after that beat.
  assign room = (buffer_count + {2'b0, in_valid} + {2'b0, ready_q}) < 3'(BUFFER_BEATS);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      open_units <= '0;
    end else begin
      ready_q <= (open_next > {4'b0, ready_q}) && room;
      open_units <= open_next;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= take;
  end

  always_ff @(posedge clk) begin
    in_data <= dat_data;
    in_last <= dat_last;
    in_err <= dat_err;
  end

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (rst)
      beat_count <= '0;
    else if (in_valid)
      beat_count <= in_end ? 9'd0 : beat_count + 9'd1;
  end

  assign in_beat = beat_count;

  // UNIT END AND LENGTH CHECK
  assign in_full = in_beat == LAST_BEAT;
  assign in_end = in_last | in_full;
  assign in_length_error = in_last ^ in_full;

  assign arriving.data = in_data;
  assign arriving.slot = order_slot[order_read];
  assign arriving.beat = in_beat;
  assign arriving.last = in_end;
  assign arriving.error = in_length_error | (in_end & in_err);
  assign arriving.zero = in_length_error;

  // SLOT ORDER
  always_ff @(posedge clk) begin
    if (lp_push)
      order_slot[order_write] <= lp_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
    end else begin
      if (lp_push)
        order_write <= order_write + 4'd1;
      if (in_valid && in_end)
        order_read <= order_read + 4'd1;
    end
  end

  // BEAT BUFFER

  // bt_ready moves only the read pointer and the count. The head is read through a
  // multiplexer, so the bank arbitration in landing does not reach the buffer's data.
  assign pop = (buffer_count != 3'd0) & bt_ready;
  assign head = buffer[buffer_read];

  always_ff @(posedge clk) begin
    if (in_valid)
      buffer[buffer_write] <= arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (in_valid)
        buffer_write <= buffer_write + 2'd1;
      if (pop)
        buffer_read <= buffer_read + 2'd1;
      buffer_count <= buffer_count + {2'b0, in_valid} - {2'b0, pop};
    end
  end

  assign bt_valid = buffer_count != 3'd0;
  assign bt_data = head.data;
  assign bt_slot = head.slot;
  assign bt_beat = head.beat;
  assign bt_end = head.last;
  assign bt_error = head.error;
  assign bt_zero = head.zero;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      dat_err_event <= 1'b0;
      length_event <= 1'b0;
    end else begin
      dat_err_event <= in_valid & in_end & in_err;
      length_event <= in_valid & in_length_error;
    end
  end

  assign busy = (open_units != 5'd0) | in_valid | (buffer_count != 3'd0);

endmodule
