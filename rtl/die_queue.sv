// Sixteen per-die operation rings of one channel pair in one SRAM.
module die_queue
  import cowbell_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clk_run,

  // WRITES FROM THE SPLITTER
  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [3:0]        wr_die,
  input  entry_t            wr_entry,
  output logic [15:0]       full,

  // REFILL, INDEX 0 IS THE EVEN CHANNEL
  output logic [1:0][7:0]   nonempty,
  input  logic [1:0][7:0]   ref_req,
  output logic [1:0]        ref_valid,
  input  logic [1:0]        ref_ready,
  output logic [1:0][2:0]   ref_die,
  output entry_t [1:0]      ref_entry,

  // ARRIVAL STAMPS OF THE HEAD ENTRIES
  output logic [1:0][7:0][5:0] head_stamp,
  output logic [1:0][7:0]   head_known,

  output logic              busy
);

  localparam int DIES = 16;

  // Round robin pick of one of eight requests, starting after the last one served
  function automatic logic [7:0] round_robin(logic [7:0] asking, logic [2:0] last);
    logic [7:0] after;
    logic [7:0] pick;
    logic       found;
    after = asking & ~((8'd2 << last) - 8'd1);
    pick = '0;
    found = 1'b0;
    for (int d = 0; d < 8; d++) begin
      if (after[d] & !found) begin
        pick[d] = 1'b1;
        found = 1'b1;
      end
    end
    for (int d = 0; d < 8; d++) begin
      if (asking[d] & !found) begin
        pick[d] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] die_index(logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int d = 0; d < 8; d++) begin
      index = index | (one_hot[d] ? 3'(d) : 3'd0);
    end
    return index;
  endfunction

  // RING STATE
  logic                     live;       // low in reset, for wr_ready
  logic [DIES-1:0][3:0]     head;
  logic [DIES-1:0][4:0]     count;
  logic [DIES-1:0]          stored;

  // REFILL STATE
  logic [1:0][7:0]          request;
  logic [1:0][7:0]          taken;      // die whose entry was taken in the previous cycle
  logic [1:0]               chosen;     // die picked into ref_die, read not yet issued
  logic [1:0]               serving;    // read issued, entry not yet taken
  logic                     prefer_read;
  logic                     prefer_odd;
  logic                     read1_valid;
  logic                     read1_channel;
  logic                     read2_valid;
  logic                     read2_channel;

  // HEAD STAMP LOOKUP
  logic                     peek_want;
  logic [3:0]               peek_die;
  logic [3:0]               peek_head;
  logic                     peek_busy;

  // SRAM PORT
  logic                     sram_ce;
  logic                     sram_we;
  logic [7:0]               sram_addr;
  logic [63:0]              sram_rdata;

  sram_256x64 ring_memory (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (wr_entry),
    .rdata (sram_rdata)
  );

  // REFILL REQUESTS
  // ref_req is registered, and a request may still show in the two cycles after its entry
  // was taken. Both are masked as they enter the register, which costs nothing because a
  // new request can reach the register no earlier than the third cycle.
  logic [1:0][7:0]          eligible;
  logic [1:0][7:0]          pick;
  logic [1:0]               choose;
  logic                     read_any;
  logic                     read_channel;
  logic [2:0]               read_die;
  logic [3:0]               read_head;

  // Each channel picks one die into ref_die a cycle ahead of its read, so the round robin
  // and the read grant sit in different cycles. ref_die also serves as the round robin
  // pointer.
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      for (int d = 0; d < 8; d++) begin
        eligible[ch][d] = request[ch][d] & stored[8 * ch + d];
      end
      choose[ch] = !chosen[ch] & !serving[ch] & |eligible[ch];
      pick[ch] = round_robin(eligible[ch], ref_die[ch]);
    end
  end

  assign read_any = |chosen;
  assign read_channel = chosen[1] & (!chosen[0] | prefer_odd);
  assign read_die = ref_die[read_channel];
  assign read_head = head[{read_channel, read_die}];

  // SRAM ARBITRATION
  // The read grant looks at wr_valid alone, so the room lookup of the addressed die stays
  // off the read path. The turn changes whenever both wait, so a write that finds its die
  // full still lets the reads through.
  // A head stamp lookup takes a read turn ahead of a refill.
  logic                     write_room;
  logic                     write_turn;
  logic                     read_turn;
  logic                     grant_write;
  logic                     grant_read;
  logic                     grant_peek;
  logic [3:0]               write_slot;

  assign write_room = !count[wr_die][4];
  assign write_turn = !(read_any | peek_want) | !prefer_read;
  assign read_turn = !wr_valid | prefer_read;
  assign wr_ready = clk_run & live & write_room & write_turn;
  assign grant_write = wr_valid & write_room & write_turn;
  assign grant_peek = peek_want & read_turn;
  assign grant_read = read_any & read_turn & !peek_want;
  assign write_slot = head[wr_die] + count[wr_die][3:0];

  assign sram_ce = grant_write | grant_read | grant_peek;
  assign sram_we = grant_write;
  assign sram_addr = grant_write ? {wr_die, write_slot}
                   : grant_peek ? {peek_die, peek_head}
                   : {read_channel, read_die, read_head};

  // RING POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      head <= '0;
      count <= '0;
      stored <= '0;
    end else begin
      live <= 1'b1;
      // Each ring checks its own room, which keeps the room lookup of wr_die off this path
      for (int l = 0; l < DIES; l++) begin
        if (wr_valid & write_turn & (wr_die == 4'(l)) & !count[l][4]) begin
          count[l] <= count[l] + 5'd1;
          stored[l] <= 1'b1;
        end else if (grant_read & ({read_channel, read_die} == 4'(l))) begin
          count[l] <= count[l] - 5'd1;
          head[l] <= head[l] + 4'd1;
          stored[l] <= count[l] != 5'd1;
        end
      end
    end
  end

  // The write on the port counts as in flight. full is registered, so it tells the
  // splitter that die l had no room for another write in the previous cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
    end else begin
      for (int l = 0; l < DIES; l++) begin
        full[l] <= count[l][4] | ((count[l] == 5'd15) & wr_valid & (wr_die == 4'(l)));
      end
    end
  end

  assign nonempty = stored;

  // REFILL PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
      chosen <= '0;
      serving <= '0;
      taken <= '0;
      ref_die <= '0;
      prefer_read <= 1'b0;
      prefer_odd <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      ref_valid <= '0;
    end else begin
      if (wr_valid & (read_any | peek_want)) begin
        prefer_read <= !prefer_read;
      end
      if (grant_read) begin
        prefer_odd <= !read_channel;
      end
      read1_valid <= grant_read;
      read2_valid <= read1_valid;
      for (int ch = 0; ch < 2; ch++) begin
        for (int d = 0; d < 8; d++) begin
          logic take;
          take = ref_valid[ch] & ref_ready[ch] & (ref_die[ch] == 3'(d));
          taken[ch][d] <= take;
          request[ch][d] <= ref_req[ch][d] & !take & !taken[ch][d];
        end
        if (choose[ch]) begin
          chosen[ch] <= 1'b1;
          ref_die[ch] <= die_index(pick[ch]);
        end else if (grant_read & (read_channel == ch[0])) begin
          chosen[ch] <= 1'b0;
        end
        if (grant_read & (read_channel == ch[0])) begin
          serving[ch] <= 1'b1;
        end else if (ref_valid[ch] & ref_ready[ch]) begin
          serving[ch] <= 1'b0;
        end
        if (read2_valid & (read2_channel == ch[0])) begin
          ref_valid[ch] <= 1'b1;
        end else if (ref_ready[ch]) begin
          ref_valid[ch] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read1_channel <= read_channel;
    read2_channel <= read1_channel;
    for (int ch = 0; ch < 2; ch++) begin
      if (read2_valid & (read2_channel == ch[0])) begin
        ref_entry[ch] <= entry_t'(sram_rdata);
      end
    end
  end

  // HEAD STAMPS
  // A ring keeps the stamp of its head entry, for the arbiters' age limit. A write into an empty
  // ring gives it at once. After a refill read the next entry's stamp is read from the SRAM, and
  // until it arrives the ring shows the stamp of the entry read, which is older, and head_known is
  // low.
  logic [DIES-1:0][5:0]   stamp;
  logic [DIES-1:0]        known;
  logic [DIES-1:0]        lookup;
  logic                   chosen_peek;
  logic                   peek_active;
  logic                   peek1_valid;
  logic                   peek2_valid;
  logic [3:0]             peek1_die;
  logic [3:0]             peek2_die;
  logic [3:0]             next_peek;
  logic [5:0]             peek_stamp;

  always_comb begin
    next_peek = '0;
    for (int l = DIES - 1; l >= 0; l--) begin
      lookup[l] = stored[l] & !known[l];
      if (lookup[l]) begin
        next_peek = 4'(l);
      end
    end
  end

  // One lookup at a time, picked a cycle ahead of its read
  assign peek_active = chosen_peek | peek1_valid | peek2_valid;
  assign peek_busy = peek_active | |lookup;
  assign peek_want = chosen_peek;
  assign peek_stamp = sram_rdata[63:58];
  assign peek_head = head[peek_die];

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_peek <= 1'b0;
      peek1_valid <= 1'b0;
      peek2_valid <= 1'b0;
      known <= '0;
    end else begin
      if (!peek_active & |lookup) begin
        chosen_peek <= 1'b1;
      end else if (grant_peek) begin
        chosen_peek <= 1'b0;
      end
      peek1_valid <= grant_peek;
      peek2_valid <= peek1_valid;
      for (int l = 0; l < DIES; l++) begin
        if (wr_valid & write_turn & (wr_die == 4'(l)) & (count[l] == 5'd0)) begin
          known[l] <= 1'b1;
        end else if (grant_read & ({read_channel, read_die} == 4'(l))) begin
          known[l] <= 1'b0;
        end else if (peek2_valid & (peek2_die == 4'(l))) begin
          known[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!peek_active & |lookup) begin
      peek_die <= next_peek;
    end
    peek1_die <= peek_die;
    peek2_die <= peek1_die;
    for (int l = 0; l < DIES; l++) begin
      if (wr_valid & write_turn & (wr_die == 4'(l)) & (count[l] == 5'd0)) begin
        stamp[l] <= wr_entry.stamp;
      end else if (peek2_valid & (peek2_die == 4'(l))) begin
        stamp[l] <= peek_stamp;
      end
    end
  end

  assign head_stamp = stamp;
  assign head_known = known;

  assign busy = wr_valid | |eligible | |serving | peek_busy;

endmodule
