// Reference model of the stream and completion ports, built from the descriptors sent.
class reference_model;

  // A unit counts as waiting once its last landing beat is this many cycles old.
  localparam int BACKLOG_MARGIN = 16;

  command_record commands[256];
  bit            reserved[256];
  int            tags_in_use;      // reserved or busy
  logic [31:0]   completions_due[$];
  int            pending_landing[unit_address_t][$];

  // STREAM POSITION
  bit     in_unit;
  int     unit_tag;
  int     unit_index;
  int     beat;

  // COUNTS SINCE THE LAST CORE RESET
  int descriptors;
  int units_streamed;
  int commands_completed;
  int error_units;

  // COUNTS OVER THE RUN
  int     run_units;
  int     run_commands;
  longint last_descriptor_cycle;

  // FIGURES
  longint latency_worst = -1;
  int     latency_samples;
  bit     backlogged;
  longint previous_start;
  longint backlog_cycles;
  int     backlog_pairs;
  longint backlog_worst;
  int     mismatch_reports;
  int     completions_held_worst;

  // RANDOM-READ RATE
  // Units are counted once the first RATE_SKIP units of the run have streamed, and only while the
  // block still holds RATE_BACKLOG unstreamed units (one for each die on average).
  localparam int RATE_SKIP = 32;
  localparam int RATE_BACKLOG = 64;
  bit      rate_on;
  int      rate_units;
  realtime rate_from;
  realtime rate_to;

  function new();
    foreach (commands[t])
      commands[t] = new;
  endfunction

  // CORE RESET
  function void flush();
    foreach (commands[t]) begin
      commands[t].busy = 0;
      commands[t].open = 0;
      reserved[t] = 0;
    end
    tags_in_use = 0;
    completions_due.delete();
    pending_landing.delete();
    in_unit = 0;
    backlogged = 0;
    descriptors = 0;
    units_streamed = 0;
    commands_completed = 0;
    error_units = 0;
  endfunction

  // TAGS
  function bit tag_free(int tag);
    return !commands[tag].busy && !reserved[tag];
  endfunction

  function void reserve(int tag);
    if (!reserved[tag] && !commands[tag].busy)
      tags_in_use++;
    reserved[tag] = 1;
  endfunction

  function int outstanding();
    return tags_in_use;
  endfunction

  function bit idle();
    return completions_due.size() == 0 && !in_unit && outstanding() == 0;
  endfunction

  function unit_kind_t expected_kind(unit_address_t address);
    if (cfg.zero_window[address.channel][address.die])
      return UNIT_TIMEOUT;
    if (cfg.retire_window[address.channel][address.die])
      return UNIT_RETIRED_UNLESS_SENT;
    if (cfg.injected.exists(address))
      return cfg.injected[address];
    return UNIT_GOOD;
  endfunction

  // DESCRIPTOR PORT
  function void descriptor(logic [127:0] data);
    int            tag;
    int            unit;
    unit_address_t address;
    command_record record;
    tag = int'(data[7:0]);
    unit = int'(data[15:8]);
    address = descriptor_address(data);
    record = commands[tag];
    if (unit == 0) begin
      if (record.busy)
        bench_error($sformatf("testbench reused tag %0d before its completion", tag));
      else if (!reserved[tag])
        tags_in_use++;
      record.start(int'(data[23:16]) + 1);
      reserved[tag] = 0;
    end else if (!record.open || unit != record.received) begin
      bench_error($sformatf("testbench sent tag %0d unit %0d out of order", tag, unit));
      return;
    end
    record.address.push_back(address);
    record.kind.push_back(expected_kind(address));
    record.landed.push_back(-1);
    record.started.push_back(-1);
    record.finished.push_back(-1);
    record.received++;
    pending_landing[address].push_back(tag * 256 + unit);
    descriptors++;
    last_descriptor_cycle = core_cycle;
  endfunction

  // LANDING PORTS
  function void unit_landed(unit_address_t address, longint cycle);
    int id;
    if (!pending_landing.exists(address) || pending_landing[address].size() == 0) begin
      bench_error($sformatf("a data-out returned %s, which no outstanding unit reads",
                            address_text(address)));
      return;
    end
    id = pending_landing[address].pop_front();
    commands[id / 256].landed[id % 256] = cycle;
  endfunction

  function void forget_landing(unit_address_t address, int id);
    if (!pending_landing.exists(address))
      return;
    for (int i = 0; i < pending_landing[address].size(); i++)
      if (pending_landing[address][i] == id) begin
        pending_landing[address].delete(i);
        return;
      end
  endfunction

  // STREAM PORT
  function void stream_beat(int tid, logic [255:0] data, bit last, longint cycle,
                            longint first_valid);
    command_record record;
    logic [255:0]  expected;
    if (!in_unit) begin
      record = commands[tid];
      if (!record.open) begin
        bench_error($sformatf("stream unit with strm_tid %0d, which has no open command", tid));
        return;
      end
      if (record.streamed >= record.received) begin
        bench_error($sformatf("tag %0d streams unit %0d before its descriptor was sent", tid,
                              record.streamed));
        return;
      end
      in_unit = 1;
      unit_tag = tid;
      unit_index = record.streamed;
      beat = 0;
      start_unit(cycle, first_valid);
    end else if (tid != unit_tag) begin
      bench_error($sformatf("strm_tid changed from %0d to %0d at beat %0d of a unit", unit_tag,
                            tid, beat));
    end

    record = commands[unit_tag];
    expected = stream_word(record.address[unit_index], record.kind[unit_index], beat);
    if (data !== expected)
      report_mismatch(record, data, expected);
    if (last !== (beat == 127))
      bench_error($sformatf("tag %0d unit %0d: strm_tlast is %0b at beat %0d", unit_tag,
                            unit_index, last, beat));
    beat++;
    if (beat == 128)
      finish_unit(cycle);
  endfunction

  function void start_unit(longint cycle, longint first_valid);
    command_record record;
    longint        landed;
    record = commands[unit_tag];
    landed = record.landed[unit_index];
    record.started[unit_index] = first_valid;
    if (landed >= 0 && first_valid >= 0) begin
      if (first_valid - landed > latency_worst)
        latency_worst = first_valid - landed;
      latency_samples++;
    end
    if (landed < 0)
      forget_landing(record.address[unit_index], unit_tag * 256 + unit_index);

    // A unit of a die that timed out streams as landed when its data-out went out before the
    // timeout, and as zeros otherwise. A data-out that lands after that start finds no unit.
    if (record.kind[unit_index] == UNIT_RETIRED_UNLESS_SENT)
      record.kind[unit_index] = landed >= 0 ? UNIT_GOOD : UNIT_TIMEOUT;
    if (backlogged) begin
      backlog_cycles += cycle - previous_start;
      backlog_pairs++;
      if (cycle - previous_start > backlog_worst)
        backlog_worst = cycle - previous_start;
    end
    previous_start = cycle;
  endfunction

  function void finish_unit(longint cycle);
    command_record record;
    logic [31:0]   expected;
    record = commands[unit_tag];
    record.finished[unit_index] = cycle;
    record.streamed++;
    units_streamed++;
    run_units++;
    if (rate_on && run_units > RATE_SKIP && descriptors - units_streamed >= RATE_BACKLOG) begin
      if (rate_units == 0)
        rate_from = $realtime;
      rate_to = $realtime;
      rate_units++;
    end
    if (record.kind[unit_index] != UNIT_GOOD)
      error_units++;
    in_unit = 0;
    if (record.streamed == record.count) begin
      record.open = 0;
      expected = '0;
      expected[7:0] = unit_tag[7:0];
      expected[8] = record.has_error();
      expected[23:16] = 8'(record.count - 1);
      completions_due.push_back(expected);
      if (completions_due.size() > completions_held_worst)
        completions_held_worst = completions_due.size();
    end

    backlogged = 0;
    foreach (commands[t]) begin
      command_record other = commands[t];
      if (other.open && other.streamed < other.received && other.landed[other.streamed] >= 0 &&
          other.landed[other.streamed] + BACKLOG_MARGIN <= cycle) begin
        backlogged = 1;
        break;
      end
    end
  endfunction

  // COMPLETION PORT
  function void completion(logic [31:0] data);
    logic [31:0] expected;
    int          tag;
    if (completions_due.size() == 0) begin
      bench_error($sformatf("completion 0x%08h with no command finished on the stream", data));
      return;
    end
    expected = completions_due.pop_front();
    if (data !== expected)
      bench_error($sformatf("completion 0x%08h (tag %0d err %0b count_m1 %0d), expected 0x%08h (tag %0d err %0b count_m1 %0d)",
                            data, data[7:0], data[8], data[23:16], expected, expected[7:0],
                            expected[8], expected[23:16]));
    tag = int'(expected[7:0]);
    if (commands[tag].busy)
      tags_in_use--;
    commands[tag].busy = 0;
    commands_completed++;
    run_commands++;
  endfunction

  // DIAGNOSIS
  function void report_mismatch(command_record record, logic [255:0] data,
                                logic [255:0] expected);
    string origin = "";
    mismatch_reports++;
    if (mismatch_reports <= 3)
      origin = identify(data[63:0]);
    bench_error($sformatf("tag %0d unit %0d (%s, %s) beat %0d: got %h, expected %h%s", unit_tag,
                          unit_index, address_text(record.address[unit_index]),
                          record.kind[unit_index].name(), beat, data, expected, origin));
  endfunction

  function string identify(logic [63:0] word);
    if (word == '0)
      return " (zeros)";
    foreach (commands[t]) begin
      if (!commands[t].open)
        continue;
      for (int u = 0; u < commands[t].received; u++)
        for (int j = 0; j < 512; j++) begin
          logic [63:0] good = landing_beat(commands[t].address[u], j);
          if (word == good)
            return $sformatf(" (first quarter is landing beat %0d of tag %0d unit %0d)", j, t, u);
          if (word == ~good)
            return $sformatf(" (first quarter is landing beat %0d of tag %0d unit %0d, inverted)", j,
                             t, u);
        end
    end
    return " (no outstanding unit has this data)";
  endfunction

  function void report_missing();
    foreach (commands[t])
      if (commands[t].busy)
        $display("  tag %0d: %0d of %0d units sent, %0d streamed, completion %s", t,
                 commands[t].received, commands[t].count, commands[t].streamed,
                 commands[t].open ? "not due" : "not taken");
    if (completions_due.size() > 0)
      $display("  %0d completions due", completions_due.size());
  endfunction

endclass
