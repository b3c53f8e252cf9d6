// Landing slots, bank gather registers and the eight landing banks.
module landing
  import cowbell_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clk_run,

  // PRE-GRANTS
  output logic [7:0]        pg_valid,
  output logic [7:0][3:0]   pg_slot,

  // RESERVED SLOT
  input  logic [7:0]        rs_req,
  input  logic [7:0][7:0]   rs_tag,
  input  logic [7:0][7:0]   rs_unit,
  output logic [7:0]        rs_done,
  output logic [7:0]        rs_grant,

  // PICKED DATA-OUTS
  input  logic [7:0]        do_valid,
  output logic [7:0]        do_ready,
  input  logic [7:0][3:0]   do_slot,
  input  logic [7:0][7:0]   do_tag,
  input  logic [7:0][7:0]   do_unit,
  input  logic [7:0]        do_error,

  // WORDS FROM THE PORTS
  input  logic [7:0]        wd_valid,
  input  logic [7:0][3:0]   wd_slot,
  input  logic [7:0][6:0]   wd_word,
  output logic [7:0]        wd_grant,
  input  logic [7:0]        bt_valid,
  input  logic [7:0][63:0]  bt_data,
  input  logic [7:0]        bt_last,
  input  logic [7:0]        bt_end,
  input  logic [7:0]        bt_error,
  input  logic [7:0]        bt_zero,
  input  logic [7:0]        zu_valid,
  input  logic [7:0][3:0]   zu_slot,

  // TO DELIVERY
  output logic              al_valid,
  input  logic              al_ready,
  output logic [3:0]        al_slot,
  output logic [7:0]        al_tag,
  output logic [7:0]        al_unit,
  output logic              ld_valid,
  input  logic              ld_ready,
  output logic [3:0]        ld_slot,
  output logic              ld_error,
  output logic              ld_zero,
  output logic              nx_req,
  output logic [7:0]        nx_tag,
  input  logic              nx_done,
  input  logic [7:0]        nx_unit,

  // STREAM READS
  input  logic              rd_valid,
  input  logic [2:0]        rd_bank,
  input  logic [7:0]        rd_row,
  output logic [255:0]      rd_data,
  input  logic              fr_valid,
  input  logic [3:0]        fr_slot,

  output logic              busy
);

  localparam int CHANNELS = 8;
  localparam int BANKS = 8;
  localparam int POOL_SLOTS = SLOTS - 1;
  localparam logic [3:0] RESERVED = 4'(RESERVED_SLOT);

  // ROUND ROBIN

  // One-hot of the first request at or after start, wrapping around
  function automatic logic [7:0] rotate_pick(input logic [7:0] request, input logic [2:0] start);
    logic [7:0] upper;
    upper = request & ~((8'd1 << start) - 8'd1);
    if (upper != 8'd0)
      return upper & (~upper + 8'd1);
    return request & (~request + 8'd1);
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++)
      index = index | ({3{onehot[i]}} & 3'(i));
    return index;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      index = index | ({4{onehot[i]}} & 4'(i));
    return index;
  endfunction

  // SLOT STATE
  logic [POOL_SLOTS-1:0] pool;               // free and not pre-granted
  logic                  reserved_busy;      // slot 15 granted, held or in use
  logic [SLOTS-1:0]      owned;              // data-out taken, slot not yet freed
  logic [SLOTS-1:0]      announced;          // al taken by delivery
  logic [SLOTS-1:0]      landed_pending;
  logic [SLOTS-1:0]      landed_error;
  logic [SLOTS-1:0]      landed_zero;
  logic [SLOTS-1:0]      free_mask;
  logic [SLOTS-1:0]      landed_set;
  logic [SLOTS-1:0]      landed_set_error;
  logic [SLOTS-1:0]      landed_set_zero;
  logic [SLOTS-1:0]      landed_clear;
  logic [SLOTS-1:0]      owned_set;
  logic [SLOTS-1:0]      announced_set;
  logic [SLOTS-1:0]      eligible;
  logic [SLOTS-1:0]      eligible_first;

  // PRE-GRANT STATE
  logic [CHANNELS-1:0]      granted;
  logic [CHANNELS-1:0][3:0] granted_slot;
  logic [2:0]               grant_pointer;
  logic [CHANNELS-1:0]      grant_channel;
  logic [POOL_SLOTS-1:0]    grant_slot_onehot;
  logic [3:0]               grant_slot;
  logic                     grant_now;

  // DATA-OUT STATE
  logic [CHANNELS-1:0] offer;                // do_ready before clk_run
  logic [2:0]          offer_pointer;
  logic [CHANNELS-1:0] taken;
  logic                take_any;
  logic [3:0]          take_slot;
  logic [7:0]          take_tag;
  logic [7:0]          take_unit;
  logic                take_error;
  logic                al_taken;
  logic                al_free_next;
  logic [CHANNELS-1:0] offer_next;

  // RESERVED SLOT STATE
  logic [CHANNELS-1:0] answer;               // rs_done before clk_run
  logic [CHANNELS-1:0] answer_grant;
  logic [2:0]          ask_pointer;
  logic [2:0]          ask_channel;
  logic [CHANNELS-1:0] ask_choice;
  logic                ask_idle;
  logic                ask_match;

  // GATHER REGISTERS
  logic [BANKS-1:0]            gather_active;
  logic [BANKS-1:0]            gather_full;
  logic [BANKS-1:0][1:0]       gather_count;
  logic [BANKS-1:0][2:0]       gather_owner;
  logic [BANKS-1:0][7:0]       gather_row;
  logic [BANKS-1:0][3:0][63:0] gather_data;
  logic [BANKS-1:0][2:0]       bank_pointer;
  logic [BANKS-1:0]            ended;                // first beat of a unit's last word taken last cycle
  logic [BANKS-1:0]            ended_error;
  logic [BANKS-1:0]            ended_zero;

  // BANK ARBITRATION
  logic [BANKS-1:0][CHANNELS-1:0] word_request;
  logic [BANKS-1:0][CHANNELS-1:0] word_grant;
  logic [CHANNELS-1:0]            port_grant;
  logic [BANKS-1:0]               bank_load;
  logic [BANKS-1:0]               bank_read;
  logic [BANKS-1:0]               bank_write;
  logic [BANKS-1:0][63:0]         incoming_data;
  logic [BANKS-1:0]               incoming_last;
  logic [BANKS-1:0]               incoming_end;

  // BANKS
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0][7:0]   bank_addr;
  logic [BANKS-1:0][255:0] bank_rdata;
  logic [1:0][2:0]         read_bank_delay;

  // SLOT RELEASE
  always_comb begin
    free_mask = '0;
    if (fr_valid)
      free_mask[fr_slot] = 1'b1;
  end

  // PRE-GRANTS
  assign grant_now = |pool & ~&granted;
  assign grant_channel = rotate_pick(~granted, grant_pointer) & {CHANNELS{grant_now}};
  assign grant_slot_onehot = pool & (~pool + 15'd1);
  assign grant_slot = encode16({1'b0, grant_slot_onehot});

  always_ff @(posedge clk) begin
    if (rst) begin
      pool <= '1;
      granted <= '0;
      grant_pointer <= '0;
    end else begin
      pool <= (pool & ~(grant_slot_onehot & {POOL_SLOTS{grant_now}})) | free_mask[POOL_SLOTS-1:0];
      if (grant_now)
        grant_pointer <= encode8(grant_channel) + 3'd1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant_channel[c])
          granted[c] <= 1'b1;
        else if (taken[c] && do_slot[c] != RESERVED)
          granted[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant_channel[c])
        granted_slot[c] <= grant_slot;
    end
  end

  assign pg_valid = granted;
  assign pg_slot = granted_slot;

  // PICKED DATA-OUTS

  // do_ready is registered and offered to one channel at a time. It is offered only when
  // the allocation register is sure to be empty in the next cycle.
  assign do_ready = offer & {CHANNELS{clk_run}};
  assign taken = do_valid & do_ready;
  assign take_any = |taken;

  always_comb begin
    take_slot = '0;
    take_tag = '0;
    take_unit = '0;
    take_error = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      take_slot = take_slot | ({4{offer[c]}} & do_slot[c]);
      take_tag = take_tag | ({8{offer[c]}} & do_tag[c]);
      take_unit = take_unit | ({8{offer[c]}} & do_unit[c]);
      take_error = take_error | (offer[c] & do_error[c]);
    end
  end

  assign al_taken = al_valid & al_ready;
  assign al_free_next = (~al_valid | al_ready) & ~take_any;
  assign offer_next = rotate_pick(do_valid & ~taken, offer_pointer) & {CHANNELS{al_free_next}};

  always_ff @(posedge clk) begin
    if (rst) begin
      offer <= '0;
      offer_pointer <= '0;
      al_valid <= 1'b0;
    end else begin
      offer <= offer_next;
      if (|offer_next)
        offer_pointer <= encode8(offer_next) + 3'd1;
      if (take_any)
        al_valid <= 1'b1;
      else if (al_ready)
        al_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      al_slot <= take_slot;
      al_tag <= take_tag;
      al_unit <= take_unit;
    end
  end

  // RESERVED SLOT
  assign ask_idle = ~nx_req & ~|answer;
  assign ask_choice = rotate_pick(rs_req, ask_pointer);
  assign ask_match = nx_unit == rs_unit[ask_channel];
  assign rs_done = answer & {CHANNELS{clk_run}};
  assign rs_grant = answer_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      nx_req <= 1'b0;
      answer <= '0;
      answer_grant <= '0;
      ask_pointer <= '0;
      reserved_busy <= 1'b0;
    end else begin
      answer <= '0;
      answer_grant <= '0;
      if (ask_idle && |rs_req) begin
        ask_pointer <= encode8(ask_choice) + 3'd1;
        if (reserved_busy)
          answer <= ask_choice;
        else
          nx_req <= 1'b1;
      end
      if (nx_req && nx_done) begin
        nx_req <= 1'b0;
        answer[ask_channel] <= 1'b1;
        answer_grant[ask_channel] <= ask_match;
      end
      if (nx_req && nx_done && ask_match)
        reserved_busy <= 1'b1;
      else if (fr_valid && fr_slot == RESERVED)
        reserved_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ask_idle && |rs_req) begin
      ask_channel <= encode8(ask_choice);
      nx_tag <= rs_tag[encode8(ask_choice)];
    end
  end

  // BANK ARBITRATION

  // A bank is granted to one port for one whole word and registered as its owner. The port sends the
  // word's beats one a cycle from the next cycle, and they are taken and multiplexed by the registered
  // owner alone.
  always_comb begin
    port_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = rd_valid & (rd_bank == 3'(b));
      bank_write[b] = gather_full[b] & ~bank_read[b];
      for (int p = 0; p < CHANNELS; p++) begin
        word_request[b][p] = wd_valid[p] & (wd_word[p][2:0] == 3'(b));
      end
      word_grant[b] = rotate_pick(word_request[b], bank_pointer[b]) & {CHANNELS{~gather_active[b]}};
      port_grant = port_grant | word_grant[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      wd_grant <= '0;
    else
      wd_grant <= port_grant;
  end

  // WRITE MULTIPLEXERS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      incoming_data[b] = bt_data[gather_owner[b]];
      incoming_last[b] = bt_last[gather_owner[b]];
      incoming_end[b] = bt_end[gather_owner[b]];
      bank_load[b] = gather_active[b] & ~gather_full[b] & bt_valid[gather_owner[b]];
    end
  end

  // GATHER REGISTERS
  // The unit's end and error kinds, its slot and the word's row come with the word's first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_active <= '0;
      gather_full <= '0;
      gather_count <= '0;
      bank_pointer <= '0;
      ended <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        ended[b] <= bank_load[b] & (gather_count[b] == 2'd0) & incoming_end[b];
        if (bank_write[b]) begin
          gather_active[b] <= 1'b0;
          gather_full[b] <= 1'b0;
        end
        if (|word_grant[b]) begin
          gather_active[b] <= 1'b1;
          gather_count[b] <= 2'd0;
          bank_pointer[b] <= encode8(word_grant[b]) + 3'd1;
        end
        if (bank_load[b]) begin
          if (incoming_last[b]) begin
            gather_full[b] <= 1'b1;
            gather_count[b] <= 2'd0;
          end else begin
            gather_count[b] <= gather_count[b] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (|word_grant[b])
        gather_owner[b] <= encode8(word_grant[b]);
      if (bank_load[b])
        gather_data[b][gather_count[b]] <= incoming_data[b];
      if (bank_load[b] && gather_count[b] == 2'd0) begin
        gather_row[b] <= {wd_slot[gather_owner[b]], wd_word[gather_owner[b]][6:3]};
        ended_error[b] <= bt_error[gather_owner[b]];
        ended_zero[b] <= bt_zero[gather_owner[b]];
      end
    end
  end

  // BANKS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = bank_read[b] | bank_write[b];
      bank_addr[b] = bank_read[b] ? rd_row : gather_row[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x256 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (gather_data[b]),
      .rdata (bank_rdata[b])
    );
  end

  // READ MULTIPLEXER
  always_ff @(posedge clk) begin
    read_bank_delay[0] <= rd_bank;
    read_bank_delay[1] <= read_bank_delay[0];
  end

  // The four banks of a pair have their pins in one channel, and their words meet there first. Then one
  // word a pair crosses the banks towards delivery, where four had filled M6 over bank 5.
  (* keep *) logic [1:0][255:0] pair_rdata;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_rdata[p] = bank_rdata[{read_bank_delay[1][2], 1'(p), read_bank_delay[1][0]}];
    end
  end

  assign rd_data = pair_rdata[read_bank_delay[1][1]];

  // LANDED UNITS

  // A unit is landed once the first beat of its last word is in a gather register. The rest of that
  // word follows within three cycles, and the stream reads it last of the unit's 128 words. The slot
  // is read from the gather register's row in the next cycle. A unit streamed as zeros is never read
  // and is landed by its port instead.
  always_comb begin
    landed_set = '0;
    landed_set_error = '0;
    landed_set_zero = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (ended[b] && !ended_zero[b]) begin
        landed_set[gather_row[b][7:4]] = 1'b1;
        landed_set_error[gather_row[b][7:4]] = ended_error[b];
      end
    end
    for (int p = 0; p < CHANNELS; p++) begin
      if (zu_valid[p]) begin
        landed_set[zu_slot[p]] = 1'b1;
        landed_set_error[zu_slot[p]] = 1'b1;
        landed_set_zero[zu_slot[p]] = 1'b1;
      end
    end
    if (take_any && take_error) begin
      landed_set[take_slot] = 1'b1;
      landed_set_error[take_slot] = 1'b1;
      landed_set_zero[take_slot] = 1'b1;
    end
  end

  // An error unit is landed at once, but its ld waits until delivery has taken its al. A new
  // landed slot goes straight to the ld register when that is free.
  assign eligible = (landed_pending | landed_set) & announced;
  assign eligible_first = eligible & (~eligible + 16'd1);

  always_comb begin
    landed_clear = '0;
    if ((~ld_valid | ld_ready) && |eligible)
      landed_clear = eligible_first;
  end

  always_comb begin
    owned_set = '0;
    announced_set = '0;
    if (take_any)
      owned_set[take_slot] = 1'b1;
    if (al_taken)
      announced_set[al_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owned <= '0;
      announced <= '0;
      landed_pending <= '0;
      ld_valid <= 1'b0;
    end else begin
      owned <= (owned & ~free_mask) | owned_set;
      announced <= (announced & ~free_mask) | announced_set;
      landed_pending <= (landed_pending | landed_set) & ~landed_clear;
      if (|landed_clear)
        ld_valid <= 1'b1;
      else if (ld_ready)
        ld_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (landed_set[s]) begin
        landed_error[s] <= landed_set_error[s];
        landed_zero[s] <= landed_set_zero[s];
      end
    end
    if (|landed_clear) begin
      ld_slot <= encode16(landed_clear);
      ld_error <= |(landed_clear & ((landed_set & landed_set_error) | (~landed_set & landed_error)));
      ld_zero <= |(landed_clear & ((landed_set & landed_set_zero) | (~landed_set & landed_zero)));
    end
  end

  // Allocation and landed messages belong to owned slots, and reads in flight are covered by
  // rd_valid waking the region.
  assign busy = |owned | grant_now | |gather_active | nx_req;

endmodule
