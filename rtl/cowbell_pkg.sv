// Field layouts shared by the Cowbell-FRS units.
package cowbell_pkg;

  // DESCRIPTOR
  typedef struct packed {
    logic [72:0] reserved;
    logic [1:0]  upos;
    logic [8:0]  page;
    logic [11:0] block;
    logic [1:0]  plane;
    logic [2:0]  die;
    logic [2:0]  channel;
    logic [7:0]  count_m1;
    logic [7:0]  unit;
    logic [7:0]  tag;
  } desc_t;

  // QUEUE ENTRY
  typedef struct packed {
    logic [5:0]  stamp;      // arrival stamp, zero with a tracker for every die
    logic [3:0]  mask2;
    logic [7:0]  first2;
    logic [1:0]  plane2;
    logic        pair;
    logic [8:0]  page;
    logic [11:0] block;
    logic [1:0]  plane;
    logic [3:0]  mask;
    logic [7:0]  first;
    logic [7:0]  tag;
  } entry_t;

  // COMMAND LINK
  typedef enum logic [2:0] {
    OP_ARRAY_READ = 3'd0,
    OP_CACHE_READ = 3'd1,
    OP_CACHE_END  = 3'd2,
    OP_DATA_OUT   = 3'd3
  } op_t;

  typedef struct packed {
    logic [25:0] reserved;
    logic [3:0]  slot;
    logic [1:0]  upos;
    logic [8:0]  page;
    logic [11:0] block;
    logic [1:0]  plane2;
    logic [1:0]  plane;
    logic        multi;
    logic [2:0]  die;
    op_t         op;
  } command_t;

  // COMPLETION
  typedef struct packed {
    logic [7:0] reserved_high;
    logic [7:0] count_m1;
    logic [6:0] reserved_low;
    logic       err;
    logic [7:0] tag;
  } completion_t;

  // COMPLETION TABLE ENTRY
  typedef struct packed {
    logic [46:0] reserved;
    logic        err;
    logic [7:0]  next;
    logic [7:0]  count_m1;
  } table_t;

  localparam int SLOTS = 16;
  localparam int RESERVED_SLOT = 15;
  localparam int UNIT_BEATS = 512;
  localparam int UNIT_WORDS = 128;
  localparam int REGIONS = 11;

  // Clock regions: 0 to 7 channels, then front, land, deliver
  localparam int REGION_FRONT = 8;
  localparam int REGION_LAND = 9;
  localparam int REGION_DELIVER = 10;

endpackage
