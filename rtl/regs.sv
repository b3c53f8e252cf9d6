// Configuration and status registers on the always-on core clock.
module regs (
  input  logic              clk,
  input  logic              rst,

  // HANDSHAKE, RING SIGNALS ARRIVE UNSYNCHRONIZED
  input  logic              req,
  input  logic              write,
  input  logic [9:0]        addr,
  input  logic [31:0]       wdata,
  output logic              ack,
  output logic [31:0]       rdata,
  output logic              error,
  input  logic              ring_reset,

  // CONFIGURATION
  output logic              cache_en,
  output logic              pair_en,
  output logic              gate_en,
  output logic [15:0]       merge_idle,
  output logic [11:0]       ready_timeout,
  output logic              tick,
  output logic [63:0]       die_failed,

  // EVENTS
  input  logic [7:0]        fail_valid,
  input  logic [7:0][2:0]   fail_die,
  input  logic [7:0]        rb_unexpected,
  input  logic [7:0]        dat_err_event,
  input  logic [7:0]        length_event,
  input  logic              unit_event,
  input  logic              error_unit_event,
  input  logic              command_event
);

  // REGISTER WORD ADDRESSES
  localparam logic [9:0] ADDR_ID            = 10'd0;
  localparam logic [9:0] ADDR_CTRL          = 10'd1;
  localparam logic [9:0] ADDR_MERGE_IDLE    = 10'd2;
  localparam logic [9:0] ADDR_READY_TIMEOUT = 10'd3;
  localparam logic [9:0] ADDR_DIE_FAILED_LO = 10'd4;
  localparam logic [9:0] ADDR_DIE_FAILED_HI = 10'd5;
  localparam logic [9:0] ADDR_LAST_FAIL     = 10'd6;
  localparam logic [9:0] ADDR_EVENTS        = 10'd7;
  localparam logic [9:0] ADDR_UNITS         = 10'd8;
  localparam logic [9:0] ADDR_COMMANDS      = 10'd9;
  localparam logic [9:0] ADDR_ERROR_UNITS   = 10'd10;

  localparam logic [31:0] BLOCK_ID = 32'h4342_4631;

  logic        req_sync;
  logic        ring_reset_sync;
  logic        armed;            // request seen low since the last reset
  logic        access;
  logic        write_access;
  logic        mapped;
  logic [31:0] read_value;

  logic [7:0]  tick_count;
  logic [63:0] fail_set;
  logic        fail_any;
  logic [5:0]  fail_where;
  logic [6:0]  last_fail;        // sticky flag and {channel, die}
  logic [2:0]  events;
  logic [2:0]  event_set;
  logic [31:0] units;
  logic [31:0] commands;
  logic [31:0] error_units;

  // SYNCHRONIZERS
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_sync)
  );

  // HANDSHAKE
  // A request still high when a reset ends is never taken, because it may have been performed already.
  assign access = armed & req_sync & !ack & !rst & !ring_reset_sync;
  assign write_access = access & write;

  always_ff @(posedge clk) begin
    if (rst || ring_reset_sync) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // A core reset leaves ack, rdata and error as they are, because the ring node may be taking them.
  // ack falls only once req is seen low, and the ring node answers with an error when its own
  // synchronizer shows the core reset before that fall.
  always_ff @(posedge clk) begin
    if (ring_reset_sync || !req_sync) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= read_value;
      error <= !mapped;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (addr)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_value[2:0] = {gate_en, pair_en, cache_en};
      end
      ADDR_MERGE_IDLE: begin
        read_value[15:0] = merge_idle;
      end
      ADDR_READY_TIMEOUT: begin
        read_value[11:0] = ready_timeout;
      end
      ADDR_DIE_FAILED_LO: begin
        read_value = die_failed[31:0];
      end
      ADDR_DIE_FAILED_HI: begin
        read_value = die_failed[63:32];
      end
      ADDR_LAST_FAIL: begin
        read_value[31] = last_fail[6];
        read_value[5:0] = last_fail[5:0];
      end
      ADDR_EVENTS: begin
        read_value[2:0] = events;
      end
      ADDR_UNITS: begin
        read_value = units;
      end
      ADDR_COMMANDS: begin
        read_value = commands;
      end
      ADDR_ERROR_UNITS: begin
        read_value = error_units;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_en <= 1'b1;
      pair_en <= 1'b1;
      gate_en <= 1'b1;
      merge_idle <= 16'h0020;
      ready_timeout <= 12'h400;
    end else if (write_access) begin
      case (addr)
        ADDR_CTRL: begin
          cache_en <= wdata[0];
          pair_en <= wdata[1];
          gate_en <= wdata[2];
        end
        ADDR_MERGE_IDLE: begin
          merge_idle <= wdata[15:0];
        end
        ADDR_READY_TIMEOUT: begin
          ready_timeout <= wdata[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // TICK
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 8'd1;
      tick <= tick_count == 8'hff;
    end
  end

  // DIE FAILURES
  always_comb begin
    fail_set = '0;
    fail_any = 1'b0;
    fail_where = '0;
    for (int c = 0; c < 8; c++) begin
      if (fail_valid[c]) begin
        fail_set[8 * c + int'(fail_die[c])] = 1'b1;
        fail_any = 1'b1;
        fail_where = {3'(c), fail_die[c]};
      end
    end
  end

  // A clearing write and a new failure in the same cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      die_failed <= '0;
    end else begin
      if (write_access && addr == ADDR_DIE_FAILED_LO) begin
        die_failed[31:0] <= die_failed[31:0] & ~wdata | fail_set[31:0];
      end else begin
        die_failed[31:0] <= die_failed[31:0] | fail_set[31:0];
      end
      if (write_access && addr == ADDR_DIE_FAILED_HI) begin
        die_failed[63:32] <= die_failed[63:32] & ~wdata | fail_set[63:32];
      end else begin
        die_failed[63:32] <= die_failed[63:32] | fail_set[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_fail <= '0;
    end else if (fail_any) begin
      last_fail <= {1'b1, fail_where};
    end
  end

  // EVENTS
  assign event_set = {|length_event, |dat_err_event, |rb_unexpected};

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else if (write_access && addr == ADDR_EVENTS) begin
      events <= events & ~wdata[2:0] | event_set;
    end else begin
      events <= events | event_set;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      units <= '0;
      commands <= '0;
      error_units <= '0;
    end else begin
      if (unit_event) begin
        units <= units + 32'd1;
      end
      if (command_event) begin
        commands <= commands + 32'd1;
      end
      if (error_unit_event) begin
        error_units <= error_units + 32'd1;
      end
    end
  end

endmodule
