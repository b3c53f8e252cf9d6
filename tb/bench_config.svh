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
  int     hang_after[8][8];    // reads that still complete before the die is held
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
  bit cmd_hold[8];             // ch<c>_cmd_ready low while set
  int hold_after_read_die[8];  // cmd_hold is set by the array read of this die and page, or -1
  int hold_after_read_page[8];

  // DECODER
  int dat_gap_percent = 2;
  int dat_gap_channel[8];      // or -1
  int dat_start_min = 2;
  int dat_start_max = 12;
  bit idle_noise = 0;          // random data on idle input cycles
  int dat_pause_beat[8];       // beat of each unit held back for dat_pause_cycles, or -1
  int dat_pause_cycles[8];
  bit dat_hold[8];             // no new unit starts while set
  int short_beats[unit_address_t];  // length of a short unit, else drawn from its address

  // HOST SIDE
  int          desc_gap_percent = 0;
  ready_mode_t strm_ready_mode = READY_ALWAYS;
  int          strm_ready_percent = 100;
  int          cpl_ready_percent = 100;

  // Stretches of cpl_ready low and high, in cycles, used while cpl_low_max is set
  int cpl_low_min = 0;
  int cpl_low_max = 0;
  int cpl_high_min = 20;
  int cpl_high_max = 200;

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
  bit         retire_window[8][8]; // the same, unless their data-out is sent before the timeout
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
  int     decode_error_slots[16];  // data-outs of injected units by the traced slot
  int     short_slots[16];
  int     short_end_banks[8];      // short units by the bank of their last beat
  int     rb_messages[8];          // completion messages taken
  logic [7:0] rb_message_bits[8];  // done bits of the latest one
  longint done_taken_cycle[8][8];  // latest message that ended a read of the die
  longint unit_offered_cycle[8];   // first beat of the latest unit offered
  longint unit_landed_cycle[8];    // its last beat taken
  int     unit_stalled_beats[8];   // cycles its beats were offered but not taken

  int watchdog_cycles = 20000;
  bit dump_state;              // models print their state before a watchdog stop

  function new();
    foreach (bus_hold_channel[c]) begin
      bus_hold_channel[c] = -1;
      dat_gap_channel[c] = -1;
      dat_pause_beat[c] = -1;
      hold_after_read_die[c] = -1;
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
