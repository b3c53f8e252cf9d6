// Descriptor window that merges units into page operations for the die queues.
module splitter
  import cowbell_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clk_run,

  // DESCRIPTOR PORT
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [127:0]      desc_data,

  // CONFIGURATION
  input  logic              pair_en,
  input  logic [15:0]       merge_idle,

  // DIE QUEUE WRITES
  output logic [3:0]        wr_valid,
  input  logic [3:0]        wr_ready,
  output logic [3:0][3:0]   wr_die,
  output entry_t [3:0]      wr_entry,
  input  logic [3:0][15:0]  full,

  // TABLE WRITES
  output logic              tbl_valid,
  input  logic              tbl_ready,
  output logic [7:0]        tbl_tag,
  output logic [7:0]        tbl_count_m1,

  // ARRIVAL ORDER, SLOTS 0 TO 3 OPEN OPERATIONS, 4 TO 7 QUEUE WRITES
  output logic [7:0][5:0]   stamp_next,
  output logic [7:0][7:0]   pending_valid,
  output logic [7:0][2:0]   pending_die,
  output logic [7:0][5:0]   pending_stamp,
  input  logic [7:0]        stamp_hold,

  output logic              busy
);

  localparam int WINDOW = 4;

  // Descriptor bits 54:0, the reserved bits are not kept
  typedef struct packed {
    logic [1:0]  upos;
    logic [8:0]  page;
    logic [11:0] block;
    logic [1:0]  plane;
    logic [2:0]  die;
    logic [2:0]  channel;
    logic [7:0]  count_m1;
    logic [7:0]  unit;
    logic [7:0]  tag;
  } unit_t;

  // Open page operation
  typedef struct packed {
    logic [2:0]  channel;
    logic [2:0]  die;
    logic [7:0]  tag;
    logic [7:0]  first;
    logic [3:0]  mask;
    logic [1:0]  plane;
    logic [11:0] block;
    logic [8:0]  page;
    logic        pair;
    logic [1:0]  plane2;
    logic [7:0]  first2;
    logic [3:0]  mask2;
    logic [7:0]  last;       // unit index of the newest unit
    logic [1:0]  last_upos;  // upos of the newest unit
  } operation_t;

  // Queue entry without its reserved bits
  localparam int ENTRY_BITS = $bits(entry_t) - 6;

  // INPUT BOUNDARY
  logic                 ready_q;
  logic                 head_valid;
  logic                 skid_valid;
  unit_t                head;
  unit_t                skid;
  logic                 accept;
  logic                 head_free;
  logic                 take_head;
  logic                 skid_valid_next;

  assign desc_ready = ready_q & clk_run;
  assign accept = desc_valid & desc_ready;
  assign head_free = !head_valid | take_head;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  // The skid register fills only while the head is held, so ready_q never lets a third one in.
  always_ff @(posedge clk) begin
    if (head_free & skid_valid) begin
      head <= skid;
    end else if (head_free & accept) begin
      head <= unit_t'(desc_data[$bits(unit_t)-1:0]);
    end
    if (!head_free & accept) begin
      skid <= unit_t'(desc_data[$bits(unit_t)-1:0]);
    end
  end

  // WINDOW STATE
  logic [WINDOW-1:0]        open_valid;
  operation_t [WINDOW-1:0]  open_op;
  logic [15:0]              now;        // free-running cycle count
  logic                     low_wraps;  // low byte of now wraps at the next edge
  logic [WINDOW-1:0][15:0]  deadline;   // cycle at which an operation has been idle for merge_idle
  logic [15:0]              idle_limit;     // local copy of merge_idle
  logic [15:0]              idle_deadline;  // now + idle_limit, formed a cycle ahead
  logic [WINDOW-1:0]        expired;
  logic [5:0]               order;      // one bit for each pair i < j, set when i is older
  logic [WINDOW-1:0][WINDOW-1:0] older;

  // DECISION STAGE REGISTERS
  logic                     current_valid;
  unit_t                    current;
  logic [WINDOW-1:0]        current_same;
  logic [WINDOW-1:0]        current_join;
  logic [WINDOW-1:0]        current_pair;
  logic                     forward_same;
  logic                     forward_join;
  logic                     forward_pair;
  logic [WINDOW-1:0]        previous_target;

  // HEAD AGAINST WINDOW
  // An operation keeps the unit index and upos of its newest unit, so the head compares
  // one less than its own.
  logic [7:0]               head_unit_before;
  logic [1:0]               head_upos_before;
  logic                     head_upos_later;
  logic [WINDOW-1:0]        head_same;
  logic [WINDOW-1:0]        head_join;
  logic [WINDOW-1:0]        head_pair;
  logic                     head_forward_same;
  logic                     head_forward_join;
  logic                     head_forward_pair;
  logic                     pair_after;

  assign head_unit_before = head.unit - 8'd1;
  assign head_upos_before = head.upos - 2'd1;
  assign head_upos_later = head.upos != 2'd0;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      logic same;
      logic tag_equal;
      logic page_equal;
      logic [1:0] grow_plane;
      same = {head.channel, head.die} == {open_op[i].channel, open_op[i].die};
      tag_equal = head.tag == open_op[i].tag;
      page_equal = {head.block, head.page} == {open_op[i].block, open_op[i].page};
      grow_plane = open_op[i].pair ? open_op[i].plane2 : open_op[i].plane;
      head_same[i] = same;
      head_join[i] = same & tag_equal & page_equal
                   & (head.plane == grow_plane)
                   & (head_unit_before == open_op[i].last)
                   & (head_upos_before == open_op[i].last_upos)
                   & head_upos_later;
      head_pair[i] = same & tag_equal & page_equal & pair_en
                   & !open_op[i].pair
                   & (head.plane != open_op[i].plane);
    end
  end

  // Head against the operation of the current unit's die as it stands once that unit is placed
  always_comb begin
    logic tag_equal;
    logic page_equal;
    tag_equal = head.tag == current.tag;
    page_equal = {head.block, head.page} == {current.block, current.page};
    head_forward_same = {head.channel, head.die} == {current.channel, current.die};
    head_forward_join = head_forward_same & tag_equal & page_equal
                      & (head.plane == current.plane)
                      & (head_unit_before == current.unit)
                      & (head_upos_before == current.upos)
                      & head_upos_later;
    head_forward_pair = head_forward_same & tag_equal & page_equal & pair_en
                      & !pair_after
                      & (head.plane != current.plane);
  end

  // DECISION
  logic [WINDOW-1:0]        match;
  logic [WINDOW-1:0]        join_match;
  logic [WINDOW-1:0]        pair_match;
  logic                     hit;
  logic                     joins;
  logic                     pairs;
  logic                     opens;
  logic                     window_full;
  logic [WINDOW-1:0]        free_entry;
  logic [WINDOW-1:0]        oldest;
  logic [WINDOW-1:0]        target;
  logic                     needs_close;
  logic                     table_clear;
  logic                     table_ok;
  logic [3:0]               queue_free;
  logic [WINDOW-1:0][1:0]   entry_queue;
  logic [WINDOW-1:0]        entry_blocked;
  logic                     current_blocked;
  logic [3:0]               loaded;     // write register loaded at the last edge
  logic                     descriptor_wants;
  logic [1:0]               close_queue;
  logic                     close_free;
  logic                     go;
  logic                     idle_close;
  logic                     close_go;
  logic [WINDOW-1:0]        idle_candidate;
  logic [WINDOW-1:0]        idle_pick;
  logic [WINDOW-1:0]        close_select;
  logic [3:0]               queue_load;
  logic [3:0]               upos_bit;
  logic                     stamp_wait;

  // Stale compares of the entry the previous unit changed are replaced by the forwarded ones
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      match[i] = current_valid & open_valid[i]
               & (previous_target[i] ? forward_same : current_same[i]);
      join_match[i] = current_valid & open_valid[i]
                    & (previous_target[i] ? forward_join : current_join[i]);
      pair_match[i] = current_valid & open_valid[i]
                    & (previous_target[i] ? forward_pair : current_pair[i]);
    end
  end

  assign hit = |match;
  assign joins = |join_match;
  assign pairs = |pair_match;
  assign opens = !(joins | pairs);
  assign pair_after = pairs | (joins & |(match & {open_op[3].pair, open_op[2].pair,
                                                  open_op[1].pair, open_op[0].pair}));
  assign window_full = &open_valid;

  // Age order
  always_comb begin
    int index;
    index = 0;
    older = '0;
    for (int i = 0; i < WINDOW; i++) begin
      for (int j = i + 1; j < WINDOW; j++) begin
        older[i][j] = order[index];
        older[j][i] = !order[index];
        index++;
      end
    end
  end

  // Free and oldest entries
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      free_entry[i] = !open_valid[i];
      oldest[i] = 1'b1;
      for (int j = 0; j < WINDOW; j++) begin
        if (j < i) begin
          free_entry[i] = free_entry[i] & open_valid[j];
        end
        if (j != i) begin
          oldest[i] = oldest[i] & older[i][j];
        end
      end
    end
  end

  assign target = hit ? match : window_full ? oldest : free_entry;
  assign needs_close = current_valid & (hit ? opens : window_full);

  // A queue entry is offered only after the table write of its command has been taken,
  // so the delivery table always knows a tag before any of its units can land.
  assign table_clear = !tbl_valid | tbl_ready;
  assign table_ok = (current.unit != 8'd0) | table_clear;

  // full is one cycle old. It covers every write that was on the port in the previous
  // cycle, so the only write it misses is one this unit loaded at the last edge. A close to
  // that same die waits one cycle. Only a descriptor that replaces the operation of its die
  // can close for that die again right away, so only the current unit's die is checked.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_free[q] = !wr_valid[q] | wr_ready[q];
    end
    for (int i = 0; i < WINDOW; i++) begin
      entry_queue[i] = open_op[i].channel[2:1];
      entry_blocked[i] = full[entry_queue[i]][{open_op[i].channel[0], open_op[i].die}];
    end
    current_blocked = full[current.channel[2:1]][{current.channel[0], current.die}]
                    | (loaded[current.channel[2:1]]
                       & (wr_die[current.channel[2:1]] == {current.channel[0], current.die}));
  end

  // A descriptor whose close would find its die full stalls without claiming the close, so
  // an idle operation of another die can still leave the window. Without this a die whose
  // queue waits for a unit held in the window would never drain.
  assign descriptor_wants = needs_close & !stamp_wait & !(hit ? current_blocked : |(oldest & entry_blocked));

  // Idle close, oldest expired first. A unit that waits for a stamp lets its die's operation
  // close, because that operation may be the oldest one the channel waits for.
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      idle_candidate[i] = open_valid[i] & expired[i] & !entry_blocked[i] & !(match[i] & !stamp_wait);
    end
    for (int i = 0; i < WINDOW; i++) begin
      idle_pick[i] = idle_candidate[i];
      for (int j = 0; j < WINDOW; j++) begin
        if (j != i) begin
          idle_pick[i] = idle_pick[i] & (!idle_candidate[j] | older[i][j]);
        end
      end
    end
  end

  // Which operation closes depends on flops alone. The readies from the die queues and the
  // table only decide whether that close happens this cycle, so they reach the load
  // enables and nothing else.
  assign close_select = descriptor_wants ? target : idle_pick;

  always_comb begin
    close_queue = '0;
    for (int i = 0; i < WINDOW; i++) begin
      close_queue = close_queue | (close_select[i] ? entry_queue[i] : 2'd0);
    end
  end

  assign close_free = table_clear & queue_free[close_queue];
  assign go = current_valid & table_ok & !stamp_wait & (!needs_close | (descriptor_wants & close_free));
  assign idle_close = !descriptor_wants & |idle_pick & close_free;
  assign close_go = descriptor_wants ? go : idle_close;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_load[q] = close_go & (close_queue == q[1:0]);
    end
  end

  assign take_head = !current_valid | go;

  // DECISION STAGE LOAD
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      previous_target <= '0;
    end else if (take_head) begin
      current_valid <= head_valid;
      previous_target <= go ? target : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head & head_valid) begin
      current <= head;
      current_same <= head_same;
      current_join <= head_join;
      current_pair <= head_pair;
      forward_same <= head_forward_same;
      forward_join <= head_forward_join;
      forward_pair <= head_forward_pair;
    end
  end

  // WINDOW UPDATE
  logic [5:0]               order_next;

  assign upos_bit = 4'b0001 << current.upos;

  always_comb begin
    int index;
    index = 0;
    order_next = order;
    for (int i = 0; i < WINDOW; i++) begin
      for (int j = i + 1; j < WINDOW; j++) begin
        if (target[i]) begin
          order_next[index] = 1'b0;
        end else if (target[j]) begin
          order_next[index] = 1'b1;
        end
        index++;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= '0;
      order <= 6'b111111;
      expired <= '0;
      now <= '0;
      low_wraps <= 1'b0;
    end else begin
      // The high byte takes a registered carry to keep the increment short
      now[7:0] <= now[7:0] + 8'd1;
      low_wraps <= now[7:0] == 8'hfe;
      if (low_wraps) begin
        now[15:8] <= now[15:8] + 8'd1;
      end
      for (int i = 0; i < WINDOW; i++) begin
        if (go & target[i]) begin
          open_valid[i] <= 1'b1;
          expired[i] <= 1'b0;
        end else begin
          if (idle_close & idle_pick[i]) begin
            open_valid[i] <= 1'b0;
          end
          if (now == deadline[i]) begin
            expired[i] <= 1'b1;
          end
        end
      end
      // A new operation becomes the youngest
      if (go & opens) begin
        order <= order_next;
      end
    end
  end

  // MERGE_IDLE comes from the register block at the west edge, so it is copied here and the
  // deadline is summed a cycle ahead. The count advances by one every cycle, so the sum formed
  // from the last cycle's count plus one is this cycle's count plus the limit.
  always_ff @(posedge clk) begin
    idle_limit <= merge_idle;
    idle_deadline <= now + idle_limit + 16'd1;
  end

  // The deadline is met once, merge_idle cycles after the last unit, so expired stays set
  // until the operation takes another unit or reopens.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (go & target[i]) begin
        deadline[i] <= idle_deadline;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (go & target[i]) begin
        open_op[i].channel <= current.channel;
        open_op[i].die <= current.die;
        open_op[i].tag <= current.tag;
        open_op[i].block <= current.block;
        open_op[i].page <= current.page;
        open_op[i].last <= current.unit;
        open_op[i].last_upos <= current.upos;
        if (opens) begin
          open_op[i].first <= current.unit;
          open_op[i].mask <= upos_bit;
          open_op[i].plane <= current.plane;
          open_op[i].pair <= 1'b0;
          open_op[i].plane2 <= 2'd0;
          open_op[i].first2 <= 8'd0;
          open_op[i].mask2 <= 4'd0;
        end else if (pairs) begin
          open_op[i].pair <= 1'b1;
          open_op[i].plane2 <= current.plane;
          open_op[i].first2 <= current.unit;
          open_op[i].mask2 <= upos_bit;
        end else if (open_op[i].pair) begin
          open_op[i].mask2 <= open_op[i].mask2 | upos_bit;
        end else begin
          open_op[i].mask <= open_op[i].mask | upos_bit;
        end
      end
    end
  end

  // QUEUE WRITES
  operation_t               closing;
  logic [3:0][ENTRY_BITS-1:0] write_data;
  logic [3:0][5:0]          write_stamp;

  always_comb begin
    closing = '0;
    for (int i = 0; i < WINDOW; i++) begin
      closing = closing | (close_select[i] ? open_op[i] : '0);
    end
  end

  // wr_die is reset because the die queue looks up its room before any write is offered
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= '0;
      wr_die <= '0;
      loaded <= '0;
    end else begin
      loaded <= queue_load;
      for (int q = 0; q < 4; q++) begin
        if (queue_load[q]) begin
          wr_valid[q] <= 1'b1;
          wr_die[q] <= {closing.channel[0], closing.die};
        end else if (wr_ready[q]) begin
          wr_valid[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (queue_load[q]) begin
        write_data[q] <= {closing.mask2, closing.first2, closing.plane2, closing.pair,
                          closing.page, closing.block, closing.plane, closing.mask,
                          closing.first, closing.tag};
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      wr_entry[q] = entry_t'({write_stamp[q], write_data[q]});
    end
  end

  // TABLE WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_valid <= 1'b0;
    end else if (go & (current.unit == 8'd0)) begin
      tbl_valid <= 1'b1;
    end else if (tbl_ready) begin
      tbl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go & (current.unit == 8'd0)) begin
      tbl_tag <= current.tag;
      tbl_count_m1 <= current.count_m1;
    end
  end

  // ARRIVAL STAMPS
  // Every operation takes a stamp from its channel's count when it opens. The arbiters compare
  // stamps as ages behind stamp_next, which stays exact while the oldest operation not yet taken
  // from a queue is less than 64 openings old. A unit that would open an operation waits while its
  // channel's arbiter reports that operation near the limit.
  logic [7:0][5:0]        next;
  logic [WINDOW-1:0][5:0] open_stamp;
  logic [7:0]             hold;
  logic [5:0]             closing_stamp;

  assign stamp_wait = current_valid & opens & hold[current.channel];

  always_ff @(posedge clk) begin
    if (rst) begin
      next <= '0;
      hold <= '0;
    end else begin
      hold <= stamp_hold;
      if (go & opens) begin
        next[current.channel] <= next[current.channel] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (go & opens & target[i]) begin
        open_stamp[i] <= next[current.channel];
      end
    end
  end

  always_comb begin
    closing_stamp = '0;
    for (int i = 0; i < WINDOW; i++) begin
      closing_stamp = closing_stamp | (close_select[i] ? open_stamp[i] : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (queue_load[q]) begin
        write_stamp[q] <= closing_stamp;
      end
    end
  end

  // Slots of each channel
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < WINDOW; i++) begin
        pending_valid[c][i] = open_valid[i] & (open_op[i].channel == 3'(c));
      end
      for (int q = 0; q < 4; q++) begin
        pending_valid[c][WINDOW + q] = wr_valid[q] & ({2'(q), wr_die[q][3]} == 3'(c));
      end
    end
    for (int i = 0; i < WINDOW; i++) begin
      pending_die[i] = open_op[i].die;
      pending_stamp[i] = open_stamp[i];
    end
    for (int q = 0; q < 4; q++) begin
      pending_die[WINDOW + q] = wr_die[q][2:0];
      pending_stamp[WINDOW + q] = write_stamp[q];
    end
  end

  assign stamp_next = next;

  assign busy = head_valid | current_valid | |open_valid | |wr_valid | tbl_valid;

endmodule
