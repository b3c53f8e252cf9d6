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

  // WORD REQUEST
  output logic              wd_valid,
  output logic [3:0]        wd_slot,
  output logic [6:0]        wd_word,
  input  logic              wd_grant,

  // BEATS TO THE BANKS
  output logic              bt_valid,
  output logic [63:0]       bt_data,
  output logic              bt_last,
  output logic              bt_end,
  output logic              bt_error,
  output logic              bt_zero,

  // UNITS STREAMED AS ZEROS
  output logic              zu_valid,
  output logic [3:0]        zu_slot,

  // EVENTS
  output logic              dat_err_event,
  output logic              length_event,

  output logic              busy
);

  // Six beats keep one beat a cycle: a beat waits in the buffer for the rest of its word, for the
  // grant and for the beats ahead of it, and ready is decided two cycles before a beat reaches the
  // buffer, when the grant of the next word is not yet known.
  localparam int BUFFER_BEATS = 6;
  localparam logic [8:0] LAST_BEAT = 9'(UNIT_BEATS - 1);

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
  logic        in_full;
  logic        in_end;
  logic        in_word_end;
  logic        in_length_error;
  logic        in_error;

  // SLOT ORDER
  logic [SLOTS-1:0][3:0] order_slot;
  logic [3:0]  order_write;
  logic [3:0]  order_read;    // unit of the next word to be granted
  logic [3:0]  order_in;      // unit of the beat in the input register

  // BEAT BUFFER
  logic [BUFFER_BEATS-1:0][63:0] buffer_data;
  logic [BUFFER_BEATS-1:0]       buffer_last;
  logic [BUFFER_BEATS-1:0]       buffer_end;
  logic [BUFFER_BEATS-1:0]       buffer_error;
  logic [BUFFER_BEATS-1:0]       buffer_zero;
  logic [BUFFER_BEATS-1:0]       buffer_write;   // one-hot
  logic [BUFFER_BEATS-1:0]       buffer_read;    // one-hot
  logic [BUFFER_BEATS-1:0]       word_first;     // one-hot, first beat of the word in the input register
  logic [2:0]                    buffer_count;
  logic [2:0]                    words_held;     // whole words in the buffer, not yet granted
  logic                          flags_write;

  // WORD DRAIN
  logic        draining;      // beats of a granted word still to go
  logic        pop;
  logic        head_last;
  logic        head_end;
  logic [6:0]  next_word;     // word index of the next word to be granted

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
  // ready stays high only while a data-out would still be owed beats after that beat. Only the
  // pop of this cycle is counted.
  assign room = ({1'b0, buffer_count} + {3'b0, in_valid} + {3'b0, ready_q} - {3'b0, pop})
                < 4'(BUFFER_BEATS);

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

  // UNIT END AND LENGTH CHECK
  assign in_full = beat_count == LAST_BEAT;
  assign in_end = in_last | in_full;
  assign in_word_end = in_last | (beat_count[1:0] == 2'd3);
  assign in_length_error = in_last ^ in_full;
  assign in_error = in_length_error | (in_end & in_err);

  // SLOT ORDER
  always_ff @(posedge clk) begin
    if (lp_push)
      order_slot[order_write] <= lp_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_in <= '0;
    end else begin
      if (lp_push)
        order_write <= order_write + 4'd1;
      if (wd_grant && head_end)
        order_read <= order_read + 4'd1;
      if (in_valid && in_end)
        order_in <= order_in + 4'd1;
    end
  end

  // A unit of the wrong length is streamed as zeros and never read, so it is landed as soon as
  // its last beat is in. Its words still drain to the banks, well before the stream of 128 beats
  // frees the slot.
  always_ff @(posedge clk) begin
    if (rst)
      zu_valid <= 1'b0;
    else
      zu_valid <= in_valid & in_length_error;
  end

  always_ff @(posedge clk) begin
    zu_slot <= order_slot[order_in];
  end

  // BEAT BUFFER
  always_comb begin
    case (beat_count[1:0])
      2'd0:    word_first = buffer_write;
      2'd1:    word_first = {buffer_write[0], buffer_write[5:1]};
      2'd2:    word_first = {buffer_write[1:0], buffer_write[5:2]};
      default: word_first = {buffer_write[2:0], buffer_write[5:3]};
    endcase
  end

  // A word's end, error and zero flags are kept at its first beat. That beat sets them, and a beat
  // that ends the unit later in the word sets them again there.
  assign flags_write = in_valid & ((beat_count[1:0] == 2'd0) | in_end);

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_BEATS; i++) begin
      if (in_valid && buffer_write[i]) begin
        buffer_data[i] <= in_data;
        buffer_last[i] <= in_word_end;
      end
      if (flags_write && word_first[i]) begin
        buffer_end[i] <= in_end;
        buffer_error[i] <= in_error;
        buffer_zero[i] <= in_length_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= BUFFER_BEATS'(1);
      buffer_read <= BUFFER_BEATS'(1);
      buffer_count <= '0;
      words_held <= '0;
    end else begin
      if (in_valid)
        buffer_write <= {buffer_write[BUFFER_BEATS-2:0], buffer_write[BUFFER_BEATS-1]};
      if (pop)
        buffer_read <= {buffer_read[BUFFER_BEATS-2:0], buffer_read[BUFFER_BEATS-1]};
      buffer_count <= buffer_count + {2'b0, in_valid} - {2'b0, pop};
      words_held <= words_held + {2'b0, in_valid & in_word_end} - {2'b0, wd_grant};
    end
  end

  // HEAD
  always_comb begin
    bt_data = '0;
    head_last = 1'b0;
    head_end = 1'b0;
    bt_error = 1'b0;
    bt_zero = 1'b0;
    for (int i = 0; i < BUFFER_BEATS; i++) begin
      bt_data = bt_data | ({64{buffer_read[i]}} & buffer_data[i]);
      head_last = head_last | (buffer_read[i] & buffer_last[i]);
      head_end = head_end | (buffer_read[i] & buffer_end[i]);
      bt_error = bt_error | (buffer_read[i] & buffer_error[i]);
      bt_zero = bt_zero | (buffer_read[i] & buffer_zero[i]);
    end
  end

  // WORD DRAIN
  // A granted word leaves one beat a cycle from the cycle after its grant, and the bank takes
  // every one, so nothing here waits on the banks.
  assign pop = wd_grant | draining;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      next_word <= '0;
    end else begin
      draining <= pop & ~head_last;
      if (wd_grant)
        next_word <= head_end ? 7'd0 : next_word + 7'd1;
    end
  end

  assign bt_valid = pop;
  assign bt_last = head_last;
  assign bt_end = head_end;

  // WORD REQUEST
  // A word is asked for once all its beats are in, counting the one in the input register, and
  // not before the last beat of the word ahead leaves. A grant is seen a cycle late, so no request
  // goes out in that cycle; this costs a cycle only after a one-beat word.
  assign wd_valid = ~wd_grant & (~draining | head_last)
                    & ((words_held != 3'd0) | (in_valid & in_word_end));
  assign wd_word = next_word;
  assign wd_slot = order_slot[order_read];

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
