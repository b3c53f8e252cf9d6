// Completion table, in-order unit streaming and completions.
module delivery
  import cowbell_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clk_run,

  // NEW COMMANDS
  input  logic              tbl_valid,
  output logic              tbl_ready,
  input  logic [7:0]        tbl_tag,
  input  logic [7:0]        tbl_count_m1,

  // SLOTS FROM LANDING
  input  logic              al_valid,
  output logic              al_ready,
  input  logic [3:0]        al_slot,
  input  logic [7:0]        al_tag,
  input  logic [7:0]        al_unit,
  input  logic              ld_valid,
  output logic              ld_ready,
  input  logic [3:0]        ld_slot,
  input  logic              ld_error,
  input  logic              ld_zero,
  input  logic              nx_req,
  input  logic [7:0]        nx_tag,
  output logic              nx_done,
  output logic [7:0]        nx_unit,

  // STREAM READS
  output logic              rd_valid,
  output logic [2:0]        rd_bank,
  output logic [7:0]        rd_row,
  input  logic [255:0]      rd_data,
  output logic              fr_valid,
  output logic [3:0]        fr_slot,

  // STREAM PORT
  output logic              strm_tvalid,
  input  logic              strm_tready,
  output logic [255:0]      strm_tdata,
  output logic              strm_tlast,
  output logic [7:0]        strm_tid,

  // COMPLETION PORT
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [31:0]       cpl_data,

  // EVENTS
  output logic              unit_event,
  output logic              error_unit_event,
  output logic              command_event,

  output logic              busy
);

  localparam int SKID_BEATS = 4;
  localparam int CREDITS = SKID_BEATS + 1;     // skid entries and the output register
  localparam int RECORDS = 2;
  localparam int QUEUE_ENTRIES = 4;
  localparam logic [6:0] LAST_WORD = 7'(UNIT_WORDS - 1);

  typedef enum logic [1:0] {
    ACCESS_NONE   = 2'd0,
    ACCESS_LOOKUP = 2'd1,
    ACCESS_NEXT   = 2'd2,
    ACCESS_UPDATE = 2'd3
  } access_t;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       last;
    logic [7:0] tag;
  } stage_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [7:0]   tag;
  } beat_t;

  typedef struct packed {
    logic [7:0] count_m1;
    logic       err;
    logic [7:0] tag;
  } queued_t;

  // One-hot of the first request at or after start, wrapping around
  function automatic logic [15:0] rotate_pick(input logic [15:0] request, input logic [3:0] start);
    logic [15:0] upper;
    upper = request & ~((16'd1 << start) - 16'd1);
    if (upper != 16'd0)
      return upper & (~upper + 16'd1);
    return request & (~request + 16'd1);
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      index = index | ({4{onehot[i]}} & 4'(i));
    return index;
  endfunction

  // SLOT RECORDS
  logic [SLOTS-1:0]      slot_allocated;
  logic [SLOTS-1:0]      slot_landed;
  logic [SLOTS-1:0]      slot_next;
  logic [SLOTS-1:0]      slot_error;
  logic [SLOTS-1:0]      slot_zero;
  logic [SLOTS-1:0][7:0] slot_tag;
  logic [SLOTS-1:0][7:0] slot_unit;
  logic                  al_take;
  logic [SLOTS-1:0]      search_hit;
  logic [SLOTS-1:0]      lookup_hit;

  // TABLE ACCESS
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  table_t      table_wdata;
  table_t      table_rdata;
  access_t     access_issue;
  access_t     access_first;
  access_t     access_second;
  logic [3:0]  access_slot_first;
  logic [3:0]  access_slot_second;
  logic        lookup_pending;
  logic [3:0]  lookup_slot;
  logic        next_busy;               // nx read issued and not yet answered
  logic        next_answer;
  logic        tbl_take;
  logic        ld_take;
  logic        search_valid;
  logic [7:0]  search_tag;
  logic [7:0]  search_unit;

  // UNIT UPDATE
  logic        update_pending;
  logic [7:0]  update_tag;
  logic [7:0]  update_unit;
  logic        update_error;
  logic        update_record;
  logic [7:0]  update_next;
  logic        update_write;

  // STREAM ENGINE
  logic [SLOTS-1:0] deliverable;
  logic [SLOTS-1:0] pick;
  logic [3:0]       pick_slot;
  logic [3:0]       pick_pointer;
  logic             unit_active;
  logic [3:0]       unit_slot;
  logic [6:0]       unit_word;
  logic [7:0]       unit_tag;
  logic             unit_zero;
  logic             start;
  logic             issue;
  logic [3:0]       issue_slot;
  logic [6:0]       issue_word;
  logic [7:0]       issue_tag;
  logic             issue_zero;
  logic             issue_last;
  logic [2:0]       credit_count;
  logic             credit_ok;
  logic             room_ok;

  // READ PIPELINE
  stage_t [2:0]     stage;
  logic             arrive;
  beat_t            arriving;

  // SKID AND OUTPUT
  beat_t [SKID_BEATS-1:0] skid;
  logic  [2:0]            skid_write;
  logic  [2:0]            skid_read;
  logic                   skid_empty;
  logic                   out_load;
  logic                   out_take;
  logic                   unit_done;

  // UNITS IN FLIGHT
  logic [RECORDS-1:0]      record_error;
  logic [RECORDS-1:0]      record_last;
  logic [RECORDS-1:0]      record_command_error;
  logic [RECORDS-1:0][7:0] record_count_m1;
  logic [1:0]              record_write;
  logic [1:0]              record_read;
  logic [1:0]              record_count;

  // COMPLETION QUEUE
  queued_t [QUEUE_ENTRIES-1:0] queue;
  logic [2:0]                  queue_write;
  logic [2:0]                  queue_read;
  logic [2:0]                  queue_count;
  logic                        queue_push;
  logic                        cpl_load;
  completion_t                 cpl_next;

  // SLOT INPUTS
  assign al_ready = clk_run & ~rst & ~lookup_pending;
  assign ld_ready = clk_run & ~rst;
  assign al_take = al_valid & al_ready;
  assign ld_take = ld_valid & ld_ready;

  // TABLE PORT

  // The update write takes the port in the cycle its read data returns. The table write of a
  // new command goes ahead of lookups, so a unit never reads the entry of the tag's last command.
  assign update_write = access_second == ACCESS_UPDATE;
  assign tbl_ready = clk_run & ~rst & ~update_write & ~update_pending;
  assign tbl_take = tbl_valid & tbl_ready;
  assign update_next = update_unit + 8'd1;

  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = '0;
    table_wdata = '0;
    access_issue = ACCESS_NONE;
    if (update_write) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = update_tag;
      table_wdata.count_m1 = table_rdata.count_m1;
      table_wdata.next = update_next;
      table_wdata.err = table_rdata.err | update_error;
    end else if (update_pending) begin
      table_ce = 1'b1;
      table_addr = update_tag;
      access_issue = ACCESS_UPDATE;
    end else if (tbl_take) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = tbl_tag;
      table_wdata.count_m1 = tbl_count_m1;
    end else if (lookup_pending) begin
      table_ce = 1'b1;
      table_addr = slot_tag[lookup_slot];
      access_issue = ACCESS_LOOKUP;
    end else if (nx_req && !next_busy) begin
      table_ce = 1'b1;
      table_addr = nx_tag;
      access_issue = ACCESS_NEXT;
    end
  end

  sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      access_first <= ACCESS_NONE;
      access_second <= ACCESS_NONE;
    end else begin
      access_first <= access_issue;
      access_second <= access_first;
    end
  end

  always_ff @(posedge clk) begin
    access_slot_first <= lookup_slot;
    access_slot_second <= access_slot_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      next_busy <= 1'b0;
      next_answer <= 1'b0;
    end else begin
      if (al_take)
        lookup_pending <= 1'b1;
      else if (access_issue == ACCESS_LOOKUP)
        lookup_pending <= 1'b0;
      if (access_issue == ACCESS_NEXT)
        next_busy <= 1'b1;
      else if (next_answer)
        next_busy <= 1'b0;
      next_answer <= access_second == ACCESS_NEXT;
    end
  end

  always_ff @(posedge clk) begin
    if (al_take)
      lookup_slot <= al_slot;
    if (access_second == ACCESS_NEXT)
      nx_unit <= table_rdata.next;
  end

  assign nx_done = next_answer & clk_run;

  // NEXT UNIT SEARCH

  // Every write of a next unit wakes the allocated slots that hold it. A lookup that read the
  // entry before the write is covered here, because the slot's tag and unit were recorded before
  // that lookup was issued.
  assign search_valid = update_write | tbl_take;
  assign search_tag = update_write ? update_tag : tbl_tag;
  assign search_unit = update_write ? update_next : 8'd0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      search_hit[s] = search_valid & slot_allocated[s] & (slot_tag[s] == search_tag)
                      & (slot_unit[s] == search_unit);
      lookup_hit[s] = (access_second == ACCESS_LOOKUP) & (access_slot_second == 4'(s))
                      & (table_rdata.next == slot_unit[s]);
    end
  end

  // STREAM ENGINE
  assign deliverable = slot_allocated & slot_landed & slot_next;
  assign pick = rotate_pick(deliverable, pick_pointer);
  assign pick_slot = encode16(pick);
  assign credit_ok = credit_count < 3'(CREDITS);
  assign record_count = record_write - record_read;
  assign queue_count = queue_write - queue_read;

  // A started unit holds a queue entry until its last beat, so its completion always fits
  assign room_ok = ({1'b0, queue_count} + {2'b0, record_count}) < 4'(QUEUE_ENTRIES);

  assign start = ~unit_active & |deliverable & credit_ok & room_ok;
  assign issue = start | (unit_active & credit_ok);
  assign issue_slot = unit_active ? unit_slot : pick_slot;
  assign issue_word = unit_active ? unit_word : 7'd0;
  assign issue_tag = unit_active ? unit_tag : slot_tag[pick_slot];
  assign issue_zero = unit_active ? unit_zero : slot_zero[pick_slot];
  assign issue_last = issue_word == LAST_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_active <= 1'b0;
      pick_pointer <= '0;
      rd_valid <= 1'b0;
      fr_valid <= 1'b0;
      stage[0].valid <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      rd_valid <= issue & ~issue_zero;
      fr_valid <= issue & issue_last;
      stage[0].valid <= issue;
      if (issue)
        unit_active <= ~issue_last;
      if (start)
        pick_pointer <= pick_slot + 4'd1;
      if (start)
        update_pending <= 1'b1;
      else if (access_issue == ACCESS_UPDATE)
        update_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      unit_slot <= issue_slot;
      unit_word <= issue_word + 7'd1;
      unit_tag <= issue_tag;
      unit_zero <= issue_zero;
      rd_bank <= issue_word[2:0];
      rd_row <= {issue_slot, issue_word[6:3]};
      stage[0].zero <= issue_zero;
      stage[0].last <= issue_last;
      stage[0].tag <= issue_tag;
      fr_slot <= issue_slot;
    end
    if (start) begin
      update_tag <= slot_tag[pick_slot];
      update_unit <= slot_unit[pick_slot];
      update_error <= slot_error[pick_slot];
      update_record <= record_write[0];
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_allocated <= '0;
      slot_landed <= '0;
      slot_next <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (al_take && al_slot == 4'(s)) begin
          slot_allocated[s] <= 1'b1;
          slot_landed[s] <= 1'b0;
        end
        if (ld_take && ld_slot == 4'(s))
          slot_landed[s] <= 1'b1;
        if (start && pick_slot == 4'(s))
          slot_landed[s] <= 1'b0;
        if (search_hit[s] || lookup_hit[s])
          slot_next[s] <= 1'b1;
        if (issue && issue_last && issue_slot == 4'(s)) begin
          slot_allocated[s] <= 1'b0;
          slot_next[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (al_take && al_slot == 4'(s)) begin
        slot_tag[s] <= al_tag;
        slot_unit[s] <= al_unit;
      end
      if (ld_take && ld_slot == 4'(s)) begin
        slot_error[s] <= ld_error;
        slot_zero[s] <= ld_zero;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage[1].valid <= 1'b0;
      stage[2].valid <= 1'b0;
    end else begin
      stage[1].valid <= stage[0].valid;
      stage[2].valid <= stage[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    stage[1].zero <= stage[0].zero;
    stage[1].last <= stage[0].last;
    stage[1].tag <= stage[0].tag;
    stage[2].zero <= stage[1].zero;
    stage[2].last <= stage[1].last;
    stage[2].tag <= stage[1].tag;
  end

  assign arrive = stage[2].valid;
  assign arriving.data = stage[2].zero ? '0 : rd_data;
  assign arriving.last = stage[2].last;
  assign arriving.tag = stage[2].tag;

  // SKID AND OUTPUT

  // The arriving beat is written into the free skid entry every time, and the entry is kept
  // only when the beat cannot go straight to the output register. strm_tready then reaches
  // the output register's load enable and the skid pointers, never the skid data.
  assign skid_empty = skid_write == skid_read;
  assign out_load = ~strm_tvalid | strm_tready;
  assign out_take = strm_tvalid & strm_tready;
  assign unit_done = out_take & strm_tlast;

  always_ff @(posedge clk) begin
    if (arrive)
      skid[skid_write[1:0]] <= arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= '0;
      skid_read <= '0;
      strm_tvalid <= 1'b0;
      credit_count <= '0;
    end else begin
      if (arrive && !(skid_empty && out_load))
        skid_write <= skid_write + 3'd1;
      if (out_load && !skid_empty)
        skid_read <= skid_read + 3'd1;
      if (out_load)
        strm_tvalid <= ~skid_empty | arrive;
      credit_count <= credit_count + {2'b0, issue} - {2'b0, out_take};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (!skid_empty) begin
        strm_tdata <= skid[skid_read[1:0]].data;
        strm_tid <= skid[skid_read[1:0]].tag;
      end else begin
        strm_tdata <= arriving.data;
        strm_tid <= arriving.tag;
      end
    end
  end

  // tlast is reset with tvalid, so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst)
      strm_tlast <= 1'b0;
    else if (out_load)
      strm_tlast <= skid_empty ? arriving.last & arrive : skid[skid_read[1:0]].last;
  end

  // UNITS IN FLIGHT
  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= '0;
      record_read <= '0;
    end else begin
      if (start)
        record_write <= record_write + 2'd1;
      if (unit_done)
        record_read <= record_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      record_error[record_write[0]] <= slot_error[pick_slot];
    if (update_write) begin
      record_last[update_record] <= update_unit == table_rdata.count_m1;
      record_command_error[update_record] <= table_rdata.err | update_error;
      record_count_m1[update_record] <= table_rdata.count_m1;
    end
  end

  // COMPLETION QUEUE
  assign queue_push = unit_done & record_last[record_read[0]];
  assign cpl_load = ~cpl_valid | cpl_ready;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write[1:0]].tag <= strm_tid;
      queue[queue_write[1:0]].err <= record_command_error[record_read[0]];
      queue[queue_write[1:0]].count_m1 <= record_count_m1[record_read[0]];
    end
  end

  always_comb begin
    cpl_next = '0;
    cpl_next.tag = queue[queue_read[1:0]].tag;
    cpl_next.err = queue[queue_read[1:0]].err;
    cpl_next.count_m1 = queue[queue_read[1:0]].count_m1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      cpl_valid <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 3'd1;
      if (cpl_load && queue_count != 3'd0)
        queue_read <= queue_read + 3'd1;
      if (cpl_load)
        cpl_valid <= queue_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_load && queue_count != 3'd0)
      cpl_data <= cpl_next;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_event <= 1'b0;
      error_unit_event <= 1'b0;
      command_event <= 1'b0;
    end else begin
      unit_event <= unit_done;
      error_unit_event <= unit_done & record_error[record_read[0]];
      command_event <= queue_push;
    end
  end

  // Lookups, updates and the active unit belong to allocated slots, so they need no term
  assign busy = |slot_allocated | stage[0].valid | stage[1].valid | stage[2].valid
              | ~skid_empty | strm_tvalid | cpl_valid | (queue_count != 3'd0) | next_busy;

endmodule
