// Settings of the outside-world models and counts of what they saw.
class bench_config;

  // FLASH TIMING (core cycles)
  int read_min = 40;
  int read_max = 200;
  int cache_min = 4;
  int cache_max = 16;
  int read_once[8][8];         // next read time of one die, then back to random

  // DIES HELD BUSY
  bit     hang[8][8];          // no completion while set
  bit     drop_held[8][8];     // forget the held operation, as after a die reset
  longint hang_start[8][8];

  bit spurious_done[8][8];     // one done bit for a die with nothing outstanding
  bit spurious_pending;

  // COMMAND AND COMPLETION LINKS
  int cmd_ready_percent = 100;
  int rb_gap_percent = 0;
  int bus_hold_min = 0;
  int bus_hold_max = 0;
  int bus_hold_channel[8];     // cycles the bus stays busy after a data-out, or -1

  // DECODER
  int dat_gap_percent = 2;
  int dat_gap_channel[8];      // or -1
  int dat_start_min = 2;
  int dat_start_max = 12;
  bit idle_noise = 0;          // random data on idle input cycles

  // HOST SIDE
  int          desc_gap_percent = 0;
  ready_mode_t strm_ready_mode = READY_ALWAYS;
  int          strm_ready_percent = 100;
  int          cpl_ready_percent = 100;

  // RANDOM TRAFFIC
  bit traffic_on = 0;
  int commands_left = 0;
  int max_outstanding = 24;
  int interleave = 3;
  int percent_continue = 60;
  int percent_single = 35;
  int max_units = 16;
  int percent_next_upos = 55;
  int percent_other_plane = 15;
  int percent_next_page = 10;
  int percent_next_channel = 0;
  int percent_next_die = 10;
  int percent_repeat = 3;
  int block_span = 64;
  int tag_base = 0;
  int tag_count = 256;
  bit channel_enable[8];
  bit die_excluded[8][8];
  int percent_decode_error = 0;
  int percent_short = 0;

  // ERROR EXPECTATIONS
  unit_kind_t injected[unit_address_t];
  bit         zero_window[8][8];   // units sent to this die now retire as error units
  bit [2:0]   expected_events = '0;

  // REGISTER RING
  int ring_foreign_percent = 0;

  // OBSERVED
  int     op_count[8][4];
  int     die_op_count[8][8][4];
  int     multi_count[8];
  int     die_multi_count[8][8];
  int     dataout_outstanding[8];
  int     landed_count[8];
  longint last_array_read_cycle[8];

  int watchdog_cycles = 20000;
  bit dump_state;              // models print their state before a watchdog stop

  function new();
    foreach (bus_hold_channel[c]) begin
      bus_hold_channel[c] = -1;
      dat_gap_channel[c] = -1;
      channel_enable[c] = 1;
    end
  endfunction

  function int op_total(int op);
    int total = 0;
    foreach (op_count[c])
      total += op_count[c][op];
    return total;
  endfunction

  function int multi_total();
    int total = 0;
    foreach (multi_count[c])
      total += multi_count[c];
    return total;
  endfunction

endclass
