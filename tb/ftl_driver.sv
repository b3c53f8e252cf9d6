// FTL side of the descriptor port, sending random and directed read commands.
module ftl_driver
  import cowbell_tb_pkg::*;
(
  input  logic         rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data
);

  random_stream rng = new(300);

  // Commands being sent, interleaved unit by unit
  int            sending_tag[$];
  int            sending_next[$];
  unit_address_t sending_units[256][$];
  int            last_tag = -1;

  unit_address_t recent[$];
  int            inject_serial = 0;

  function automatic unit_address_t random_address();
    unit_address_t address;
    int            channel;
    int            tries = 0;
    do begin
      channel = rng.range(0, 7);
      address.channel = 3'(channel);
      address.die = 3'(rng.word());
      tries++;
    end while ((!cfg.channel_enable[channel] || cfg.die_excluded[channel][address.die]) &&
               tries < 1000);
    address.plane = 2'(rng.word());
    address.block = 12'(rng.range(0, cfg.block_span - 1));
    address.page = 9'(rng.word());
    address.upos = 2'(rng.word());
    return address;
  endfunction

  // Next unit of a command: the next position in the page, the partner plane, the next page of
  // the die, the same page on the next channel (striping), or somewhere else.
  function automatic unit_address_t next_address(unit_address_t address);
    unit_address_t next;
    next = address;
    next.upos = 0;
    if (address.upos < 3 && rng.chance(cfg.percent_next_upos)) begin
      next.upos = address.upos + 1;
      return next;
    end
    if (rng.chance(cfg.percent_other_plane)) begin
      next.plane = address.plane + 2'(rng.range(1, 3));
      if (rng.chance(30))
        next.upos = 2'(rng.word());
      return next;
    end
    if (rng.chance(cfg.percent_next_page)) begin
      next.page = address.page + 1;
      return next;
    end
    if (rng.chance(cfg.percent_next_channel)) begin
      next.channel = address.channel + 1;
      next.upos = address.upos;
      if (next.channel == 0)
        next.page = address.page + 1;
      if (usable(next))
        return next;
    end
    if (rng.chance(cfg.percent_next_die)) begin
      next.die = address.die + 1;
      if (usable(next))
        return next;
    end
    return random_address();
  endfunction

  function automatic bit usable(unit_address_t address);
    return cfg.channel_enable[address.channel] && !cfg.die_excluded[address.channel][address.die];
  endfunction

  function automatic int pick_tag();
    int start;
    int tag;
    start = rng.range(0, cfg.tag_count - 1);
    for (int i = 0; i < cfg.tag_count; i++) begin
      tag = cfg.tag_base + (start + i) % cfg.tag_count;
      if (model.tag_free(tag) && sending_units[tag].size() == 0)
        return tag;
    end
    return -1;
  endfunction

  // An injected unit gets a block of its own, so that no other unit reads the same address.
  function automatic unit_address_t inject(unit_address_t address, unit_kind_t kind);
    unit_address_t marked;
    marked = address;
    marked.block = INJECT_BLOCK_BASE | 12'(inject_serial % 256);
    inject_serial++;
    cfg.injected[marked] = kind;
    return marked;
  endfunction

  // A command reads no unit twice.
  function automatic bit new_command();
    int            tag;
    int            count;
    unit_address_t address;
    unit_address_t unit;
    bit            used[unit_address_t];
    tag = pick_tag();
    if (tag < 0)
      return 0;
    count = rng.chance(cfg.percent_single) ? 1 : rng.range(2, cfg.max_units);
    if (rng.chance(cfg.percent_repeat) && recent.size() > 0)
      address = recent[rng.range(0, recent.size() - 1)];
    else
      address = random_address();
    if (!usable(address))
      address = random_address();
    used[address] = 1;
    for (int i = 0; i < count; i++) begin
      unit = address;
      if (rng.chance(cfg.percent_decode_error))
        unit = inject(address, UNIT_DECODE_ERROR);
      else if (rng.chance(cfg.percent_short))
        unit = inject(address, UNIT_SHORT);
      sending_units[tag].push_back(unit);
      if (address.block < INJECT_BLOCK_BASE) begin
        recent.push_back(address);
        if (recent.size() > 32)
          void'(recent.pop_front());
      end
      address = next_address(address);
      while (!usable(address) || used.exists(address))
        address = random_address();
      used[address] = 1;
    end
    model.reserve(tag);
    sending_tag.push_back(tag);
    sending_next.push_back(0);
    return 1;
  endfunction

  function automatic void feed();
    int index;
    int tag;
    int unit;
    while (cfg.traffic_on && cfg.commands_left > 0 && sending_tag.size() < cfg.interleave &&
           model.outstanding() < cfg.max_outstanding) begin
      if (!new_command())
        break;
      cfg.commands_left--;
    end
    if (descriptor_queue.size() >= 2 || sending_tag.size() == 0)
      return;

    index = -1;
    if (rng.chance(cfg.percent_continue))
      for (int i = 0; i < sending_tag.size(); i++)
        if (sending_tag[i] == last_tag)
          index = i;
    if (index < 0)
      index = rng.range(0, sending_tag.size() - 1);
    tag = sending_tag[index];
    unit = sending_next[index];
    descriptor_queue.push_back(make_descriptor(tag, unit, sending_units[tag].size() - 1,
                                               sending_units[tag][unit]));
    last_tag = tag;
    if (unit + 1 == sending_units[tag].size()) begin
      sending_units[tag].delete();
      sending_tag.delete(index);
      sending_next.delete(index);
    end else begin
      sending_next[index] = unit + 1;
    end
  endfunction

  function automatic void flush();
    foreach (sending_tag[i])
      sending_units[sending_tag[i]].delete();
    sending_tag.delete();
    sending_next.delete();
    last_tag = -1;
  endfunction

  function automatic bit busy();
    return sending_tag.size() > 0 || descriptor_queue.size() > 0 || desc_valid;
  endfunction

  // One core clock edge, stepped by the testbench
  task automatic step();
    bit taken;
    taken = 0;
    if (!rst_n) begin
      desc_valid <= 0;
      return;
    end

    if (desc_valid && desc_ready === 1'b1) begin
      note_progress();
      model.descriptor(desc_data);
      void'(descriptor_queue.pop_front());
      taken = 1;
    end

    feed();

    if (!desc_valid || taken) begin
      if (descriptor_queue.size() > 0 && !rng.chance(cfg.desc_gap_percent)) begin
        desc_valid <= 1;
        desc_data <= descriptor_queue[0];
      end else begin
        desc_valid <= 0;
        if (cfg.idle_noise)
          desc_data <= {rng.word(), rng.word(), rng.word(), rng.word()};
      end
    end
  endtask

  initial begin
    desc_valid = 0;
    desc_data = '0;
  end

endmodule
