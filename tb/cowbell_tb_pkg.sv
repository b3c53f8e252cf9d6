// Types, data patterns and shared state of the Cowbell-FRS testbench.
package cowbell_tb_pkg;

  // UNIT ADDRESS
  typedef struct packed {
    logic [2:0]  channel;
    logic [2:0]  die;
    logic [1:0]  plane;
    logic [11:0] block;
    logic [8:0]  page;
    logic [1:0]  upos;
  } unit_address_t;

  typedef enum int {
    UNIT_GOOD,
    UNIT_DECODE_ERROR,
    UNIT_SHORT,
    UNIT_TIMEOUT,
    UNIT_RETIRED_UNLESS_SENT,
    UNIT_SHORT_DECODE_ERROR
  } unit_kind_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_TOGGLE
  } ready_mode_t;

  // REGISTERS
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_MERGE_IDLE    = 12'h008;
  localparam logic [11:0] REG_READY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_DIE_FAILED_LO = 12'h010;
  localparam logic [11:0] REG_DIE_FAILED_HI = 12'h014;
  localparam logic [11:0] REG_LAST_FAIL     = 12'h018;
  localparam logic [11:0] REG_EVENTS        = 12'h01C;
  localparam logic [11:0] REG_UNITS         = 12'h020;
  localparam logic [11:0] REG_COMMANDS      = 12'h024;
  localparam logic [11:0] REG_ERROR_UNITS   = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h43424631;
  localparam logic [5:0]  RING_NODE = 6'd1;

  localparam int EVENT_RB_UNEXPECTED = 0;
  localparam int EVENT_DAT_ERR = 1;
  localparam int EVENT_DAT_LENGTH = 2;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;

  // Blocks from here up carry injected errors, so that no other unit shares their addresses.
  localparam logic [11:0] INJECT_BLOCK_BASE = 12'hF00;

  // RUN STATE
  longint core_cycle = 0;
  longint progress_cycle = 0;
  int     error_count = 0;
  string  first_error = "";

  function automatic void bench_error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void note_progress();
    progress_cycle = core_cycle;
  endfunction

  // RANDOM NUMBERS
  // Every process draws from a generator of its own. A simulator may serve all of $urandom from
  // one generator, in an order among the processes of an edge that follows the netlist.
  class random_stream;
    local longint unsigned state;

    function new(int salt);
      int seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      state = 64'(seed) * 64'd7919 + 64'(salt) * 64'd104729 + 64'd17;
    endfunction

    // splitmix64
    function logic [31:0] word();
      longint unsigned value;
      state = state + 64'h9E3779B97F4A7C15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
      value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
      value = value ^ (value >> 31);
      return value[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(word() % 32'd100) < percent;
    endfunction
  endclass

  // DATA PATTERN
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [63:0] landing_beat(unit_address_t address, int beat);
    logic [8:0] index;
    index = beat[8:0];
    return mix64({24'hC0B3E1, address, index});
  endfunction

  // A unit that fails to decode is sent inverted, so that it is told apart from a good copy.
  function automatic logic [63:0] decoder_beat(unit_address_t address, unit_kind_t kind, int beat);
    if (kind == UNIT_DECODE_ERROR || kind == UNIT_SHORT_DECODE_ERROR)
      return ~landing_beat(address, beat);
    return landing_beat(address, beat);
  endfunction

  function automatic int short_length(unit_address_t address);
    logic [63:0] hash;
    hash = mix64({33'h1F00D, address});
    return 1 + int'(hash % 64'd511);
  endfunction

  function automatic logic [255:0] stream_word(unit_address_t address, unit_kind_t kind, int word);
    logic [255:0] value;
    if (kind == UNIT_SHORT || kind == UNIT_SHORT_DECODE_ERROR || kind == UNIT_TIMEOUT)
      return '0;
    for (int i = 0; i < 4; i++)
      value[64*i +: 64] = decoder_beat(address, kind, 4 * word + i);
    return value;
  endfunction

  function automatic string address_text(unit_address_t address);
    return $sformatf("ch%0d die%0d plane%0d block 0x%03h page %0d upos %0d", address.channel,
                     address.die, address.plane, address.block, address.page, address.upos);
  endfunction

  function automatic logic [127:0] make_descriptor(int tag, int unit, int count_m1,
                                                   unit_address_t address);
    logic [127:0] data;
    data = '0;
    data[7:0] = tag[7:0];
    data[15:8] = unit[7:0];
    data[23:16] = count_m1[7:0];
    data[26:24] = address.channel;
    data[29:27] = address.die;
    data[31:30] = address.plane;
    data[43:32] = address.block;
    data[52:44] = address.page;
    data[54:53] = address.upos;
    return data;
  endfunction

  function automatic unit_address_t descriptor_address(logic [127:0] data);
    unit_address_t address;
    address.channel = data[26:24];
    address.die = data[29:27];
    address.plane = data[31:30];
    address.block = data[43:32];
    address.page = data[52:44];
    address.upos = data[54:53];
    return address;
  endfunction

  `include "bench_config.svh"

  bench_config cfg = new;

  // Beats that the decoder sends for a unit, the last with dat_last
  function automatic int unit_beats(unit_address_t address, unit_kind_t kind);
    if (kind != UNIT_SHORT && kind != UNIT_SHORT_DECODE_ERROR)
      return 512;
    if (cfg.short_beats.exists(address))
      return cfg.short_beats[address];
    return short_length(address);
  endfunction

  // Descriptors waiting for the FTL driver, in sending order
  logic [127:0] descriptor_queue[$];

  `include "command_record.svh"
  `include "reference_model.svh"

  reference_model model = new;

endpackage
