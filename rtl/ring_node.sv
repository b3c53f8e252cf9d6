// Register ring node on ring_clk with a four-phase handshake into the core.
module ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic              clk,
  input  logic              rst,

  // RING
  input  logic              ring_in_valid,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [31:0]       ring_out_data,

  // HANDSHAKE, CORE SIGNALS ARRIVE UNSYNCHRONIZED
  output logic              req,
  output logic              write,
  output logic [9:0]        addr,
  output logic [31:0]       wdata,
  input  logic              ack,
  input  logic [31:0]       rdata,
  input  logic              error,
  input  logic              core_reset
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT_ACK,
    WAIT_RELEASE,
    RESPOND,
    SEND_DATA
  } state_t;

  localparam logic [1:0] TYPE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_ERROR = 2'd3;

  logic        ack_sync;
  logic        core_reset_sync;

  logic        in_valid;
  logic [31:0] in_data;
  logic        header_seen;      // the word before was a header
  logic        in_header;
  logic        in_second;
  logic        for_this_node;
  logic        pass_data;
  logic        take_data;
  logic        pass_word;
  logic        take;

  state_t      state;
  logic        response_error;
  logic [31:0] read_data;
  logic [31:0] response_header;
  logic [31:0] response_data;
  logic        response_start;

  logic        held_valid;
  logic [31:0] held_data;

  // SYNCHRONIZERS
  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // INPUT REGISTERS
  // Word alignment is followed in reset too, so that a packet cut by the end of a reset is dropped
  // whole and its data word is never taken for a header.
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    header_seen <= in_header;
  end

  assign in_header = in_valid & !header_seen;
  assign in_second = in_valid & header_seen;
  assign for_this_node = !in_data[31] && in_data[29:24] == RING_NODE;

  // PACKET ROUTING
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_data <= 1'b0;
      take_data <= 1'b0;
    end else begin
      pass_data <= in_header & !for_this_node;
      take_data <= in_header & for_this_node & (state == IDLE);
    end
  end

  assign pass_word = !rst & (in_header & !for_this_node | in_second & pass_data);
  assign take = !rst & in_second & take_data;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst && in_header && for_this_node && state == IDLE) begin
      write <= in_data[30];
      addr <= in_data[11:2];
    end
    if (take) begin
      wdata <= in_data;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
      response_error <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= core_reset_sync ? RESPOND : START;
            response_error <= core_reset_sync;
            read_data <= '0;
          end
        end
        START: begin
          if (core_reset_sync) begin
            state <= RESPOND;
            response_error <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (core_reset_sync) begin
            state <= RESPOND;
            req <= 1'b0;
            response_error <= 1'b1;
          end else if (ack_sync) begin
            state <= WAIT_RELEASE;
            req <= 1'b0;
            response_error <= error;
            read_data <= rdata;
          end
        end
        // The response's type is settled only once ack has fallen. ack falls two core cycles or more
        // after req, and the core reset reaches its synchronizer within one, so a core reset that came
        // before the response word was taken is seen here by then.
        WAIT_RELEASE: begin
          if (core_reset_sync) begin
            response_error <= 1'b1;
            read_data <= '0;
          end
          if (!ack_sync) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_start) begin
            state <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE
  assign response_header = {response_error ? TYPE_ERROR : TYPE_RESPONSE, RING_NODE, 12'd0, addr, 2'd0};
  assign response_data = write ? wdata : read_data;

  // A response starts only in a cycle that no passing word needs. A passing word that arrives with
  // the response's data word is held for one cycle, and the words behind it follow one cycle late
  // until the ring has a gap.
  assign response_start = state == RESPOND && !held_valid && !pass_word;

  // OUTPUT
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ring_out_valid <= held_valid | pass_word | response_start | (state == SEND_DATA);
      held_valid <= pass_word & (held_valid | state == SEND_DATA);
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      ring_out_data <= held_data;
    end else if (state == SEND_DATA) begin
      ring_out_data <= response_data;
    end else if (response_start) begin
      ring_out_data <= response_header;
    end else begin
      ring_out_data <= in_data;
    end
    if (pass_word) begin
      held_data <= in_data;
    end
  end

endmodule
