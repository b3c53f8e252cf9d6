// Die trackers and one-cycle command pick of one channel.
module chan_arb
  import cowbell_pkg::*;
#(
  parameter int DIES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              clk_run,

  // COMMAND LINK
  output logic              cmd_valid,
  input  logic              cmd_ready,
  output logic [63:0]       cmd_data,

  // COMPLETION LINK
  input  logic              rb_valid,
  output logic              rb_ready,
  input  logic [15:0]       rb_data,

  // DIE QUEUE REFILL
  input  logic [7:0]        nonempty,
  output logic [7:0]        ref_req,
  input  logic              ref_valid,
  output logic              ref_ready,
  input  logic [2:0]        ref_die,
  input  entry_t            ref_entry,

  // ARRIVAL ORDER
  input  logic [5:0]        stamp_next,
  input  logic [7:0]        pending_valid,
  input  logic [7:0][2:0]   pending_die,
  input  logic [7:0][5:0]   pending_stamp,
  input  logic [7:0][5:0]   head_stamp,
  input  logic [7:0]        head_known,
  output logic              stamp_hold,

  // LANDING SLOTS
  input  logic              pg_valid,
  input  logic [3:0]        pg_slot,
  output logic              rs_req,
  output logic [7:0]        rs_tag,
  output logic [7:0]        rs_unit,
  input  logic              rs_done,
  input  logic              rs_grant,
  output logic              do_valid,
  input  logic              do_ready,
  output logic [3:0]        do_slot,
  output logic [7:0]        do_tag,
  output logic [7:0]        do_unit,
  output logic              do_error,

  // LANDING PORT ORDER
  output logic              lp_push,
  output logic [3:0]        lp_slot,

  // CONFIGURATION AND STATUS
  input  logic              cache_en,
  input  logic [11:0]       ready_timeout,
  input  logic              tick,
  input  logic [7:0]        die_failed,
  output logic              fail_valid,
  output logic [2:0]        fail_die,
  output logic              rb_unexpected,

  output logic              busy
);

  localparam int PAIRS = DIES * (DIES - 1) / 2;

  // Tracker states, one-hot
  localparam int IDLE = 0;
  localparam int ARRAY_BUSY = 1;
  localparam int PAGE_READY = 2;
  localparam int CACHE_BUSY = 3;
  localparam int CACHE_READY = 4;
  localparam int FAILED = 5;
  localparam int STATES = 6;

  typedef logic [STATES-1:0] state_t;

  // Operation in the page register
  typedef struct packed {
    logic [3:0] mask2;
    logic [7:0] first2;
    logic [1:0] plane2;
    logic       pair;
    logic [1:0] plane;
    logic [3:0] mask;
    logic [7:0] first;
    logic [7:0] tag;
  } page_record_t;

  // Operation in the cache register, with the position of its next unit
  typedef struct packed {
    logic [7:0] unit;
    logic       second;
    logic [3:0] rest;
    logic [3:0] mask2;
    logic [7:0] first2;
    logic [1:0] plane2;
    logic       pair;
    logic [1:0] plane;
    logic [7:0] tag;
  } cache_record_t;

  function automatic logic [DIES-1:0] lowest(input logic [DIES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DIES; i++) begin
      lowest[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
  endfunction

  function automatic state_t enter(input int target);
    enter = state_t'(1) << target;
  endfunction

  function automatic int pair_index(input int i, input int j);
    pair_index = i * DIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // TRACKER REGISTERS
  state_t          state [DIES];
  logic [DIES-1:0] head_valid;
  entry_t          head [DIES];
  logic [DIES-1:0] page_valid;
  page_record_t    page [DIES];
  logic [DIES-1:0] cache_valid;
  cache_record_t   cache [DIES];
  logic [11:0]     timer [DIES];      // ticks left before the ready timeout
  logic [DIES-1:0] asked;             // refill requested, entry not taken yet
  logic [DIES-1:0] armed;             // busy command transferred before the last cycle
  logic [DIES-1:0] timed_out;         // held until the DIE_FAILED bit is seen
  logic [DIES-1:0] move_page;         // head to page record, a cycle after the pick
  logic [DIES-1:0] move_cache;        // page record to cache record, a cycle after the pick

  // CHANNEL REGISTERS
  logic [1:0]       preceding [PAIRS][3]; // of pair i < j: j's operations older than each of i's
  logic [7:0]       rb_done;          // done bits of the last message, zero without one
  logic             sent_valid;       // a busy command was transferred in the last cycle
  logic [2:0]       sent_die;
  logic             pg_spent;
  logic             rs_granted;
  logic [DIES-1:0]  rs_owner;
  logic [2:0]       ask_pointer;      // first tracker to ask for slot 15

  // TRACKER VIEWS
  logic [DIES-1:0] bound;
  logic [2:0]      die_of [DIES];
  logic [DIES-1:0] detach;
  logic [DIES-1:0] queue_nonempty;
  logic [DIES-1:0] failed;
  logic [DIES-1:0] done;
  logic [DIES-1:0] refill;
  logic [DIES-1:0] waiting;
  logic [DIES-1:0] wants_refill;
  logic [DIES-1:0] head_allowed;
  logic [DIES-1:0] head_blocked;
  logic [7:0]      covered;
  logic [7:0]      expected;

  assign ref_ready = clk_run & !rst;

  always_comb begin
    covered = '0;
    expected = '0;
    ref_req = '0;
    for (int t = 0; t < DIES; t++) begin
      queue_nonempty[t] = nonempty[die_of[t]];
      failed[t] = die_failed[die_of[t]] | timed_out[t];
      done[t] = bound[t] & rb_done[die_of[t]] & armed[t];
      refill[t] = bound[t] & ref_valid & ref_ready & (ref_die == die_of[t]);
      waiting[t] = state[t][ARRAY_BUSY] | state[t][CACHE_BUSY];
      wants_refill[t] = bound[t] & !head_valid[t] & queue_nonempty[t] & head_allowed[t];
      covered[die_of[t]] = covered[die_of[t]] | bound[t];
      expected[die_of[t]] = expected[die_of[t]] | (bound[t] & waiting[t] & armed[t]);
      ref_req[die_of[t]] = ref_req[die_of[t]] | (wants_refill[t] & !rst);
    end
  end

  // AGE OF EACH DIE'S OLDEST WAITING OPERATION
  // A die's oldest operation is its queue head, else its operation waiting for the queue write,
  // else its open operation. Its age is the number of openings since, 1 to 63.
  logic [7:0]      write_hit;
  logic [7:0]      open_hit;
  logic [5:0]      write_stamp [8];
  logic [5:0]      open_stamp [8];
  logic [5:0]      stamp [8];
  logic [7:0]      live;
  logic [5:0]      age [8];
  logic [7:0]      near_limit;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      write_hit[d] = 1'b0;
      open_hit[d] = 1'b0;
      write_stamp[d] = '0;
      open_stamp[d] = '0;
      for (int s = 0; s < 4; s++) begin
        logic open_here;
        logic write_here;
        open_here = pending_valid[s] & (pending_die[s] == 3'(d));
        write_here = pending_valid[4 + s] & (pending_die[4 + s] == 3'(d));
        open_hit[d] = open_hit[d] | open_here;
        write_hit[d] = write_hit[d] | write_here;
        open_stamp[d] = open_stamp[d] | (pending_stamp[s] & {6{open_here}});
        write_stamp[d] = write_stamp[d] | (pending_stamp[4 + s] & {6{write_here}});
      end
      stamp[d] = nonempty[d] ? head_stamp[d] : write_hit[d] ? write_stamp[d] : open_stamp[d];
      live[d] = nonempty[d] | write_hit[d] | open_hit[d];
      age[d] = stamp_next - stamp[d];
      near_limit[d] = live[d] & (age[d][5:2] == 4'b1111);
    end
  end

  // The splitter registers this at once, so it is formed from its inputs alone and holds while
  // this region's clock is stopped.
  assign stamp_hold = |near_limit;

  // TRACKER BINDING
  if (DIES == 8) begin : fixed_binding
    always_comb begin
      for (int t = 0; t < DIES; t++) begin
        bound[t] = 1'b1;
        die_of[t] = 3'(t);
      end
    end

    assign detach = '0;
    assign head_allowed = '1;
    assign head_blocked = '0;
  end else begin : dynamic_binding
    logic [DIES-1:0] bound_reg;
    logic [2:0]      die_reg [DIES];
    logic [DIES-1:0] attach;
    logic [2:0]      attach_die;

    // The ages are registered, and the order decisions use them a cycle later. An operation
    // opened since is younger than all of them, and an untracked die keeps its oldest operation,
    // so a late decision is still a correct one.
    logic [7:0]      live_reg;
    logic [7:0]      known_reg;
    logic [5:0]      age_reg [8];

    always_ff @(posedge clk) begin
      if (rst) begin
        live_reg <= '0;
        known_reg <= '0;
      end else begin
        live_reg <= live;
        known_reg <= ~nonempty | head_known;
      end
    end

    always_ff @(posedge clk) begin
      for (int d = 0; d < 8; d++) begin
        age_reg[d] <= age[d];
      end
    end

    // ORDER AGAINST UNTRACKED DIES
    // Two live dies never have the same age, so one comparison serves each pair.
    logic            older [8][8];
    logic [7:0]      untracked;
    logic            settled;
    logic [7:0]      ahead;           // an untracked die's operation is older than this die's
    logic [7:0]      oldest;

    always_comb begin
      for (int x = 0; x < 8; x++) begin
        for (int d = 0; d < 8; d++) begin
          if (x < d) begin
            older[x][d] = age_reg[x] > age_reg[d];
          end else if (x > d) begin
            older[x][d] = !older[d][x];
          end else begin
            older[x][d] = 1'b0;
          end
        end
      end
    end

    assign untracked = live_reg & ~covered;
    assign settled = !(|(untracked & ~known_reg));

    always_comb begin
      for (int d = 0; d < 8; d++) begin
        ahead[d] = 1'b0;
        for (int x = 0; x < 8; x++) begin
          ahead[d] = ahead[d] | (untracked[x] & older[x][d]);
        end
        oldest[d] = untracked[d] & !ahead[d];
      end
    end

    always_comb begin
      attach_die = '0;
      for (int d = 0; d < 8; d++) begin
        attach_die = attach_die | (3'(d) & {3{oldest[d]}});
      end
    end

    assign attach = lowest(~bound_reg) & {DIES{settled & |untracked}};

    // A tracker takes no head younger than an untracked die's oldest operation. Once drained it
    // gives its die up for that operation, and with a page record left it ends the cache read
    // sequence instead of waiting for its head. The cache end sees the block a cycle late to keep
    // it out of the pick's cycle, and then at worst costs a cache read.
    logic [DIES-1:0] yields;

    always_comb begin
      for (int t = 0; t < DIES; t++) begin
        logic ordered;
        ordered = settled & known_reg[die_reg[t]];
        head_allowed[t] = ordered & !ahead[die_reg[t]];
        yields[t] = ordered & ahead[die_reg[t]];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_blocked <= '0;
      end else begin
        head_blocked <= yields & bound_reg;
      end
    end

    // A tracker lets its die go only when nothing of the die is left in it or in flight
    always_comb begin
      for (int t = 0; t < DIES; t++) begin
        bound[t] = bound_reg[t];
        die_of[t] = die_reg[t];
        detach[t] = bound_reg[t] & (state[t][IDLE] | state[t][FAILED])
                    & !head_valid[t] & !page_valid[t] & !cache_valid[t]
                    & !asked[t] & !timed_out[t] & !refill[t]
                    & (!live[die_reg[t]] | yields[t]);
      end
    end

    always_ff @(posedge clk) begin
      for (int t = 0; t < DIES; t++) begin
        if (rst) begin
          bound_reg[t] <= 1'b0;
          die_reg[t] <= '0;
        end else if (attach[t]) begin
          bound_reg[t] <= 1'b1;
          die_reg[t] <= attach_die;
        end else if (detach[t]) begin
          bound_reg[t] <= 1'b0;
        end
      end
    end
  end

  // CANDIDATES
  logic [DIES-1:0] rs_lock;
  logic [DIES-1:0] cache_first;
  logic [DIES-1:0] candidate_array;
  logic [DIES-1:0] candidate_cache;
  logic [DIES-1:0] candidate_end;
  logic [DIES-1:0] candidate_data;
  logic [DIES-1:0] candidate_error;
  logic [DIES-1:0] candidate_unit;
  logic [DIES-1:0] candidate_read;

  // CTRL.cache_en comes from the register block at the west edge, too far for the pick's cycle, so
  // each channel takes its own copy a cycle later.
  logic cache_enabled;

  always_ff @(posedge clk) begin
    if (rst)
      cache_enabled <= 1'b1;
    else
      cache_enabled <= cache_en;
  end

  // A tracker whose unit holds or awaits slot 15 sends that unit before any cache read
  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      rs_lock[t] = (rs_req | rs_granted) & rs_owner[t];
      cache_first[t] = cache_enabled & head_valid[t] & !rs_lock[t];
      candidate_array[t] = state[t][IDLE] & head_valid[t];
      candidate_cache[t] = (state[t][PAGE_READY] & cache_first[t])
                           | (state[t][CACHE_READY] & !cache_valid[t] & page_valid[t] & head_valid[t]);
      candidate_end[t] = state[t][CACHE_READY] & !cache_valid[t] & page_valid[t]
                         & !head_valid[t] & (!queue_nonempty[t] | head_blocked[t]) & !asked[t];
      candidate_data[t] = cache_valid[t] & ((state[t][PAGE_READY] & !cache_first[t]) | state[t][CACHE_READY]);
      candidate_error[t] = cache_valid[t] & state[t][FAILED];
      candidate_unit[t] = candidate_data[t] | candidate_error[t];
      candidate_read[t] = candidate_array[t] | candidate_cache[t];
    end
  end

  // NEXT UNIT OF EACH CACHE RECORD
  logic [3:0]      unit_bit [DIES];
  logic [1:0]      unit_upos [DIES];
  logic [1:0]      unit_plane [DIES];
  logic [DIES-1:0] unit_last;
  cache_record_t   cache_step [DIES];

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      unit_bit[t] = cache[t].rest & (~cache[t].rest + 4'd1);
      unit_upos[t] = {unit_bit[t][3] | unit_bit[t][2], unit_bit[t][3] | unit_bit[t][1]};
      unit_plane[t] = cache[t].second ? cache[t].plane2 : cache[t].plane;
      cache_step[t] = cache[t];
      cache_step[t].rest = cache[t].rest & ~unit_bit[t];
      cache_step[t].unit = cache[t].unit + 8'd1;
      unit_last[t] = 1'b0;
      if (cache_step[t].rest == '0) begin
        if (cache[t].pair & !cache[t].second & (cache[t].mask2 != '0)) begin
          cache_step[t].second = 1'b1;
          cache_step[t].rest = cache[t].mask2;
          cache_step[t].unit = cache[t].first2;
        end else begin
          unit_last[t] = 1'b1;
        end
      end
    end
  end

  // SLOTS
  logic            pg_usable;
  logic [DIES-1:0] slot_ok;
  logic [DIES-1:0] eligible;

  assign pg_usable = pg_valid & !pg_spent;

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      slot_ok[t] = (rs_granted & rs_owner[t]) | (pg_usable & !rs_lock[t]);
      eligible[t] = candidate_read[t] | candidate_end[t] | (candidate_unit[t] & !do_valid & slot_ok[t]);
    end
  end

  // PICK
  // A tracker ranks by the arrival of its oldest operation: cache record, else page record, else head
  logic            older [DIES][DIES];
  logic [DIES-1:0] grant;
  logic [DIES-1:0] take;
  logic            cmd_free;
  logic            win_command;

  always_comb begin
    for (int i = 0; i < DIES; i++) begin
      for (int j = 0; j < DIES; j++) begin
        if (i < j) begin
          older[i][j] = preceding[pair_index(i, j)][0] == 2'd0;
        end else if (i > j) begin
          older[i][j] = preceding[pair_index(j, i)][0] != 2'd0;
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DIES; i++) begin
      grant[i] = eligible[i];
      for (int j = 0; j < DIES; j++) begin
        grant[i] = grant[i] & !(eligible[j] & older[j][i]);
      end
    end
  end

  // The pin's ready arrives late, so it only gates take and the command register load
  assign cmd_free = !cmd_valid | cmd_ready;
  assign win_command = |(grant & ~candidate_error);

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      take[t] = grant[t] & (cmd_free | candidate_error[t]);
    end
  end

  // ARRIVAL ORDER
  // An operation enters its tracker's order with its refill and leaves with the last unit of its
  // cache record, so a tracker holds up to three, oldest first. The refill ranks it by its stamp
  // against the operations that the other trackers hold. A held operation 63 openings old is
  // marked old and stays older than any refill, whose age the splitter's hold keeps below 63.
  // One refill and one take happen in a cycle at most, and take selects the next counts last.
  logic [1:0]      operations [DIES];
  logic [DIES-1:0] last_unit;
  logic [DIES-1:0] retire;
  logic [5:0]      order_stamp [DIES][3];
  logic [2:0]      order_old [DIES];
  logic [5:0]      refill_age;
  logic [5:0]      stamp_wrap;         // stamp of an operation now 63 openings old
  logic [2:0]      before_refill [DIES];
  logic [1:0]      refill_rank [DIES]; // operations older than the refill

  assign refill_age = stamp_next - ref_entry.stamp;
  assign stamp_wrap = stamp_next + 6'd1;

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      operations[t] = 2'(cache_valid[t]) + 2'(page_valid[t]) + 2'(head_valid[t]);
      last_unit[t] = candidate_unit[t] & unit_last[t];
      retire[t] = take[t] & last_unit[t];
      refill_rank[t] = '0;
      for (int k = 0; k < 3; k++) begin
        before_refill[t][k] = (operations[t] > 2'(k))
                              & (order_old[t][k] | ((stamp_next - order_stamp[t][k]) > refill_age));
        refill_rank[t] = refill_rank[t] + 2'(before_refill[t][k]);
      end
    end
  end

  logic [5:0] stamp_inserted [DIES][3];
  logic [2:0] old_inserted [DIES];

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      for (int k = 0; k < 3; k++) begin
        stamp_inserted[t][k] = order_stamp[t][k];
        old_inserted[t][k] = order_old[t][k] | (order_stamp[t][k] == stamp_wrap);
        if (refill[t] & (operations[t] == 2'(k))) begin
          stamp_inserted[t][k] = ref_entry.stamp;
          old_inserted[t][k] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < DIES; t++) begin
      for (int k = 0; k < 3; k++) begin
        order_stamp[t][k] <= stamp_inserted[t][(retire[t] && k < 2) ? k + 1 : k];
        order_old[t][k] <= old_inserted[t][(retire[t] && k < 2) ? k + 1 : k];
      end
    end
  end

  logic [1:0] inserted [PAIRS][3];
  logic [1:0] shifted [PAIRS][3];    // i retires its oldest
  logic [1:0] lowered [PAIRS][3];    // j retires its oldest
  logic [1:0] preceding_next [PAIRS][3];

  always_comb begin
    for (int i = 0; i < DIES; i++) begin
      for (int j = i + 1; j < DIES; j++) begin
        for (int k = 0; k < 3; k++) begin
          inserted[pair_index(i, j)][k] = preceding[pair_index(i, j)][k];
          if (refill[i] & (operations[i] == 2'(k))) begin
            inserted[pair_index(i, j)][k] = refill_rank[j];
          end
          if (refill[j] & (operations[i] > 2'(k)) & !before_refill[i][k]) begin
            inserted[pair_index(i, j)][k] = preceding[pair_index(i, j)][k] + 2'd1;
          end
        end
        for (int k = 0; k < 3; k++) begin
          shifted[pair_index(i, j)][k] = inserted[pair_index(i, j)][k < 2 ? k + 1 : k];
          lowered[pair_index(i, j)][k] = inserted[pair_index(i, j)][k]
                                         - 2'(inserted[pair_index(i, j)][k] != 2'd0);
          if (retire[i]) begin
            preceding_next[pair_index(i, j)][k] = shifted[pair_index(i, j)][k];
          end else if (retire[j]) begin
            preceding_next[pair_index(i, j)][k] = lowered[pair_index(i, j)][k];
          end else begin
            preceding_next[pair_index(i, j)][k] = inserted[pair_index(i, j)][k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < 3; k++) begin
        if (rst) begin
          preceding[p][k] <= '0;
        end else begin
          preceding[p][k] <= preceding_next[p][k];
        end
      end
    end
  end

  // WINNER FIELDS
  logic        win_read;
  logic        win_cache;
  logic        win_end;
  logic        win_data;
  logic        win_error;
  logic        win_slot15;
  logic [2:0]  win_die;
  logic        win_pair;
  logic [1:0]  win_head_plane;
  logic [1:0]  win_head_plane2;
  logic [11:0] win_block;
  logic [8:0]  win_page;
  logic [1:0]  win_unit_plane;
  logic [1:0]  win_upos;
  logic [7:0]  win_tag;
  logic [7:0]  win_unit;
  logic [3:0]  pick_slot;

  always_comb begin
    win_die = '0;
    win_pair = 1'b0;
    win_head_plane = '0;
    win_head_plane2 = '0;
    win_block = '0;
    win_page = '0;
    win_unit_plane = '0;
    win_upos = '0;
    win_tag = '0;
    win_unit = '0;
    for (int t = 0; t < DIES; t++) begin
      win_die = win_die | (die_of[t] & {3{grant[t]}});
      win_pair = win_pair | (head[t].pair & grant[t]);
      win_head_plane = win_head_plane | (head[t].plane & {2{grant[t]}});
      win_head_plane2 = win_head_plane2 | (head[t].plane2 & {2{grant[t]}});
      win_block = win_block | (head[t].block & {12{grant[t]}});
      win_page = win_page | (head[t].page & {9{grant[t]}});
      win_unit_plane = win_unit_plane | (unit_plane[t] & {2{grant[t]}});
      win_upos = win_upos | (unit_upos[t] & {2{grant[t]}});
      win_tag = win_tag | (cache[t].tag & {8{grant[t]}});
      win_unit = win_unit | (cache[t].unit & {8{grant[t]}});
    end
  end

  assign win_read = |(grant & candidate_read);
  assign win_cache = |(grant & candidate_cache);
  assign win_end = |(grant & candidate_end);
  assign win_data = |(grant & candidate_data);
  assign win_error = |(grant & candidate_error);
  assign win_slot15 = rs_granted & |(grant & rs_owner);
  assign pick_slot = win_slot15 ? 4'(RESERVED_SLOT) : pg_slot;

  // COMMAND REGISTER
  logic [1:0]  command_op;
  logic [2:0]  command_die;
  logic        command_multi;
  logic [1:0]  command_plane;
  logic [1:0]  command_plane2;
  logic [11:0] command_block;
  logic [8:0]  command_page;
  logic [1:0]  command_upos;
  logic [3:0]  command_slot;
  command_t    command_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= win_command | (cmd_valid & !cmd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_free & win_command) begin
      command_op <= {win_end | win_data, win_cache | win_data};
      command_die <= win_die;
      command_multi <= win_read & win_pair;
      command_plane <= (win_head_plane & {2{win_read}}) | (win_unit_plane & {2{win_data}});
      command_plane2 <= win_head_plane2 & {2{win_read & win_pair}};
      command_block <= win_block & {12{win_read}};
      command_page <= win_page & {9{win_read}};
      command_upos <= win_upos & {2{win_data}};
      command_slot <= pick_slot & {4{win_data}};
    end
  end

  always_comb begin
    command_out = '0;
    command_out.op = op_t'({1'b0, command_op});
    command_out.die = command_die;
    command_out.multi = command_multi;
    command_out.plane = command_plane;
    command_out.plane2 = command_plane2;
    command_out.block = command_block;
    command_out.page = command_page;
    command_out.upos = command_upos;
    command_out.slot = command_slot;
  end

  assign cmd_data = command_out;

  // DATA-OUT REGISTER
  // The landing port learns of a data-out only once the sequencer has taken it, so no beat is
  // accepted for a command still waiting in the command register.
  logic take_unit;

  assign take_unit = |(take & candidate_unit);

  always_ff @(posedge clk) begin
    if (rst) begin
      do_valid <= 1'b0;
      lp_push <= 1'b0;
    end else begin
      do_valid <= take_unit | (do_valid & !do_ready);
      lp_push <= cmd_valid & cmd_ready & (command_op == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (take_unit) begin
      do_slot <= pick_slot;
      do_tag <= win_tag;
      do_unit <= win_unit;
      do_error <= win_error;
    end
    if (cmd_valid & cmd_ready) begin
      lp_slot <= command_slot;
    end
  end

  // PRE-GRANTED SLOT
  // After its use the pre-grant is ignored until it has been seen low, because landing may take
  // a few cycles to withdraw it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pg_spent <= 1'b0;
    end else if (take_unit & !win_slot15) begin
      pg_spent <= 1'b1;
    end else if (!pg_valid) begin
      pg_spent <= 1'b0;
    end
  end

  // RESERVED SLOT REQUEST
  logic [DIES-1:0] asking;
  logic            rs_start;
  logic [7:0]      ask_tag;
  logic [7:0]      ask_unit;

  logic [DIES-1:0] ask_upper;
  logic [2:0]      owner_index;

  assign ask_upper = candidate_unit & ~DIES'((1 << ask_pointer) - 1);
  assign asking = (ask_upper != '0) ? lowest(ask_upper) : lowest(candidate_unit);

  always_comb begin
    owner_index = '0;
    for (int t = 0; t < DIES; t++) begin
      if (rs_owner[t])
        owner_index = 3'(t);
    end
  end
  assign rs_start = !rs_req & !rs_granted & !pg_usable & (|asking);

  always_comb begin
    ask_tag = '0;
    ask_unit = '0;
    for (int t = 0; t < DIES; t++) begin
      ask_tag = ask_tag | (cache[t].tag & {8{asking[t]}});
      ask_unit = ask_unit | (cache[t].unit & {8{asking[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_req <= 1'b0;
      rs_granted <= 1'b0;
      rs_owner <= '0;
    end else if (rs_start) begin
      rs_req <= 1'b1;
      rs_owner <= asking;
    end else if (rs_req & rs_done) begin
      rs_req <= 1'b0;
      rs_granted <= rs_grant;
    end else if (take_unit & win_slot15) begin
      rs_granted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rs_start) begin
      rs_tag <= ask_tag;
      rs_unit <= ask_unit;
    end
  end

  // After a refusal the search starts behind the refused tracker. Asking again from the lowest
  // tracker can name the same units forever while the unit that is next waits further up.
  always_ff @(posedge clk) begin
    if (rst) begin
      ask_pointer <= '0;
    end else if (rs_req & rs_done & !rs_grant) begin
      ask_pointer <= owner_index + 3'd1;
    end
  end

  // COMPLETION LINK
  assign rb_ready = clk_run & !rst;

  always_ff @(posedge clk) begin
    if (rb_valid & rb_ready) begin
      rb_done <= rb_data[7:0];
    end else begin
      rb_done <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_unexpected <= 1'b0;
    end else begin
      rb_unexpected <= |(rb_done & ~expected);
    end
  end

  // DONE BITS
  // rb_done shows a bit a cycle after it was taken, so a tracker is armed only from the second
  // cycle after its command's transfer. A bit taken in or before the transfer cycle ends nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= cmd_valid & cmd_ready & (command_op != 2'd3);
    end
    sent_die <= command_die;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < DIES; t++) begin
      if (rst) begin
        armed[t] <= 1'b0;
      end else begin
        armed[t] <= waiting[t] & (armed[t] | (sent_valid & (sent_die == die_of[t])));
      end
    end
  end

  // READY TIMEOUT
  logic [DIES-1:0] expired;           // held until reported
  logic [DIES-1:0] first_expired;
  logic [DIES-1:0] report;
  logic [2:0]      report_die;

  // Two trackers that time out together are reported on successive cycles
  assign first_expired = lowest(expired & waiting);
  assign report = first_expired & ~done;

  // The timer loads with the record move, and a count left from the last wait never fires
  always_ff @(posedge clk) begin
    for (int t = 0; t < DIES; t++) begin
      if (rst) begin
        expired[t] <= 1'b0;
      end else begin
        expired[t] <= waiting[t] & !move_page[t] & !move_cache[t] & !report[t]
                      & (expired[t] | (tick & (timer[t] == 12'd1)));
      end
    end
  end

  always_comb begin
    report_die = '0;
    for (int t = 0; t < DIES; t++) begin
      report_die = report_die | (die_of[t] & {3{report[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid <= 1'b0;
    end else begin
      fail_valid <= |report;
    end
  end

  always_ff @(posedge clk) begin
    if (|report) begin
      fail_die <= report_die;
    end
  end

  // TRACKER UPDATE
  // Each control register of a tracker has one next value for a taken candidate and one for the
  // other case, and take selects between them last. The record moves of an array read, cache read
  // or cache end are applied a cycle after the pick. Nothing reads the records while the die is
  // busy, and the pin's ready then reaches a few dozen registers instead of every record bit.
  state_t          state_take [DIES];
  state_t          state_hold [DIES];
  logic [DIES-1:0] head_valid_take;
  logic [DIES-1:0] head_valid_hold;
  logic [DIES-1:0] page_valid_take;
  logic [DIES-1:0] page_valid_hold;
  logic [DIES-1:0] cache_valid_take;
  logic [DIES-1:0] cache_valid_hold;
  logic [DIES-1:0] move_page_take;
  logic [DIES-1:0] move_cache_take;
  logic [DIES-1:0] page_load_hold;
  logic [DIES-1:0] cache_load_hold;
  logic [DIES-1:0] shift;

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      state_take[t] = state[t];
      head_valid_take[t] = head_valid[t];
      page_valid_take[t] = page_valid[t];
      cache_valid_take[t] = cache_valid[t];
      move_page_take[t] = candidate_read[t];
      move_cache_take[t] = candidate_end[t] | (candidate_cache[t] & state[t][CACHE_READY]);

      if (candidate_array[t]) begin
        state_take[t] = enter(ARRAY_BUSY);
      end
      if (candidate_cache[t] | candidate_end[t]) begin
        state_take[t] = enter(CACHE_BUSY);
      end
      if (candidate_read[t]) begin
        head_valid_take[t] = 1'b0;
        page_valid_take[t] = 1'b1;
      end
      if (candidate_end[t]) begin
        page_valid_take[t] = 1'b0;
      end
      if (move_cache_take[t]) begin
        cache_valid_take[t] = page_valid[t];
      end
      if (candidate_unit[t]) begin
        cache_valid_take[t] = !unit_last[t];
      end
      if (candidate_unit[t] & unit_last[t] & !page_valid[t] & !state[t][FAILED]) begin
        state_take[t] = enter(IDLE);
      end
    end
  end

  // Retire order is cache record, page record, then the head while the die stays failed
  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      state_hold[t] = state[t];
      head_valid_hold[t] = head_valid[t];
      page_valid_hold[t] = page_valid[t];
      cache_valid_hold[t] = cache_valid[t];
      page_load_hold[t] = 1'b0;
      cache_load_hold[t] = 1'b0;
      shift[t] = state[t][FAILED] & !cache_valid[t] & (page_valid[t] | (head_valid[t] & failed[t]));

      if (done[t] & state[t][ARRAY_BUSY]) begin
        state_hold[t] = enter(PAGE_READY);
        cache_load_hold[t] = 1'b1;
        cache_valid_hold[t] = page_valid[t];
        page_valid_hold[t] = 1'b0;
      end
      if (done[t] & state[t][CACHE_BUSY]) begin
        state_hold[t] = enter(CACHE_READY);
      end
      if (!(done[t] & waiting[t]) & !state[t][FAILED] & (report[t] | failed[t])) begin
        state_hold[t] = enter(FAILED);
      end
      if (shift[t]) begin
        cache_load_hold[t] = 1'b1;
        cache_valid_hold[t] = page_valid[t];
        page_load_hold[t] = head_valid[t] & failed[t];
        page_valid_hold[t] = head_valid[t] & failed[t];
        head_valid_hold[t] = head_valid[t] & !failed[t];
      end
      if (state[t][FAILED] & !failed[t] & !cache_valid[t] & !page_valid[t]) begin
        state_hold[t] = enter(IDLE);
      end

      if (detach[t]) begin
        state_hold[t] = enter(IDLE);
      end
    end
  end

  state_t          state_next [DIES];
  logic [DIES-1:0] head_valid_next;
  logic [DIES-1:0] page_valid_next;
  logic [DIES-1:0] cache_valid_next;
  logic [DIES-1:0] page_load;
  logic [DIES-1:0] cache_load;
  logic [DIES-1:0] cache_advance;
  page_record_t    page_from_head [DIES];
  cache_record_t   cache_from_page [DIES];

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      state_next[t] = take[t] ? state_take[t] : state_hold[t];
      head_valid_next[t] = (take[t] ? head_valid_take[t] : head_valid_hold[t]) | refill[t];
      page_valid_next[t] = take[t] ? page_valid_take[t] : page_valid_hold[t];
      cache_valid_next[t] = take[t] ? cache_valid_take[t] : cache_valid_hold[t];
      page_load[t] = move_page[t] | page_load_hold[t];
      cache_load[t] = move_cache[t] | cache_load_hold[t];
      cache_advance[t] = take[t] & candidate_unit[t];

      page_from_head[t].tag = head[t].tag;
      page_from_head[t].first = head[t].first;
      page_from_head[t].mask = head[t].mask;
      page_from_head[t].plane = head[t].plane;
      page_from_head[t].pair = head[t].pair;
      page_from_head[t].plane2 = head[t].plane2;
      page_from_head[t].first2 = head[t].first2;
      page_from_head[t].mask2 = head[t].mask2;

      cache_from_page[t].tag = page[t].tag;
      cache_from_page[t].plane = page[t].plane;
      cache_from_page[t].pair = page[t].pair;
      cache_from_page[t].plane2 = page[t].plane2;
      cache_from_page[t].first2 = page[t].first2;
      cache_from_page[t].mask2 = page[t].mask2;
      cache_from_page[t].rest = page[t].mask;
      cache_from_page[t].second = 1'b0;
      cache_from_page[t].unit = page[t].first;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < DIES; t++) begin
      if (rst) begin
        state[t] <= enter(IDLE);
        head_valid[t] <= 1'b0;
        page_valid[t] <= 1'b0;
        cache_valid[t] <= 1'b0;
        timer[t] <= '0;
        asked[t] <= 1'b0;
        timed_out[t] <= 1'b0;
        move_page[t] <= 1'b0;
        move_cache[t] <= 1'b0;
      end else begin
        state[t] <= state_next[t];
        head_valid[t] <= head_valid_next[t];
        page_valid[t] <= page_valid_next[t];
        cache_valid[t] <= cache_valid_next[t];
        asked[t] <= (asked[t] | wants_refill[t]) & !refill[t];
        move_page[t] <= take[t] & move_page_take[t];
        move_cache[t] <= take[t] & move_cache_take[t];
        if (move_page[t] | move_cache[t]) begin
          timer[t] <= ready_timeout;
        end else if (waiting[t] & tick & (timer[t] != '0)) begin
          timer[t] <= timer[t] - 12'd1;
        end
        if (report[t]) begin
          timed_out[t] <= 1'b1;
        end else if (die_failed[die_of[t]]) begin
          timed_out[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < DIES; t++) begin
      if (refill[t]) begin
        head[t] <= ref_entry;
      end
      if (page_load[t]) begin
        page[t] <= page_from_head[t];
      end
      if (cache_load[t]) begin
        cache[t] <= cache_from_page[t];
      end else if (cache_advance[t]) begin
        cache[t] <= cache_step[t];
      end
    end
  end

  // BUSY
  logic [DIES-1:0] tracker_busy;

  always_comb begin
    for (int t = 0; t < DIES; t++) begin
      tracker_busy[t] = head_valid[t] | page_valid[t] | cache_valid[t] | timed_out[t] | wants_refill[t]
                        | asked[t] | (!state[t][IDLE] & !state[t][FAILED]);
    end
  end

  assign busy = (|tracker_busy) | (|detach) | (|(nonempty & ~covered))
                | cmd_valid | do_valid | rs_req | (|rb_done) | pg_spent
                | fail_valid | rb_unexpected | lp_push;

endmodule
