-- SIZE
const
  CHANNELS: 2;
  DIES: 2;                      -- dies per channel
  TRACKERS: 2;                  -- trackers per channel, DIES for one per die
  COMMANDS: 3;
  MAX_UNITS: 5;
  ORDINARY: 3;                  -- pre-granted slots; the reserved slot is number ORDINARY
  QUEUE_DEPTH: 2;
  MAX_OPS: 6;
  MAX_DESCRIPTORS: 6;
  TIMEOUTS: 1;                  -- dies that may time out in one run
  SCENARIOS: 4;

-- SWITCHES
  CACHE_END_SKIPPED: false;     -- broken: page record read as the cache record without a cache end
  RESERVED_PREGRANTED: false;   -- broken: the reserved slot joins the pre-grant pool (review R4)
  REQUEST_BY_AGE: false;        -- the reserved slot is asked for by the oldest candidate, not in turn
  ASKED_UNIT_TAKES_PREGRANT: false; -- broken: a unit named in a request may use a new pre-grant
  BIND_BY_AGE: false;           -- with fewer trackers than dies, bind and refill by queue age
  CACHE_END_WAITS: false;       -- broken: a tracker whose head is held back waits for it
  PICK_BY_LAST_GRANT: false;    -- broken: the pick ranks trackers by their last grant, not by arrival

-- DERIVED
  ALL_DIES: CHANNELS * DIES;
  SLOTS: ORDINARY + 1;
  RESERVED: ORDINARY;
  NO_OP: MAX_OPS;
  NO_SLOT: SLOTS;
  NO_DIE: DIES;
  NO_TRACKER: TRACKERS;

type
  channel_t: 0..CHANNELS - 1;
  die_t: 0..ALL_DIES - 1;
  local_t: 0..DIES - 1;
  local_ref_t: 0..DIES;
  tracker_t: 0..TRACKERS - 1;
  tracker_ref_t: 0..TRACKERS;
  tag_t: 0..COMMANDS - 1;
  unit_t: 0..MAX_UNITS - 1;
  count_t: 0..MAX_UNITS;
  slot_t: 0..SLOTS - 1;
  slot_ref_t: 0..SLOTS;
  op_t: 0..MAX_OPS - 1;
  op_ref_t: 0..MAX_OPS;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..SLOTS;
  scenario_t: 0..SCENARIOS - 1;
  descriptor_t: 0..MAX_DESCRIPTORS - 1;
  descriptor_count_t: 0..MAX_DESCRIPTORS;

  tracker_state_t: enum { IDLE, ARRAY_BUSY, PAGE_READY, CACHE_BUSY, CACHE_READY, FAILED };
  candidate_t: enum { NOTHING, ARRAY_READ, CACHE_READ, CACHE_END, DATA_OUT, RETIRE };
  slot_state_t: enum { FREE, PREGRANTED, ALLOCATED, LANDED };
  request_state_t: enum { RS_IDLE, RS_ASKED, RS_GRANTED };

  descriptor_record_t: record
    tag: tag_t;
    die: die_t;
    joins: boolean;             -- next position of the same page as the unit before
  end;

  op_record_t: record
    tag: tag_t;
    first: unit_t;
    last: unit_t;
  end;

  tracker_record_t: record
    die: local_ref_t;
    state: tracker_state_t;
    head: op_ref_t;
    page: op_ref_t;
    cache: op_ref_t;
    next_unit: unit_t;          -- next unit of the cache record
  end;

  die_record_t: record
    busy: boolean;              -- array read, cache read or cache end outstanding
    page_register: op_ref_t;
    cache_register: op_ref_t;
    failed: boolean;
    queue: array [0..QUEUE_DEPTH - 1] of op_ref_t;
    queued: queue_count_t;
    open: op_ref_t;             -- open operation in the splitter
  end;

  beat_group_t: record
    slot: slot_t;
    tag: tag_t;                 -- identity of the data read out of the cache register
    unit: unit_t;
  end;

  channel_record_t: record
    last_grant: tracker_t;      -- tracker after the last one granted, with PICK_BY_LAST_GRANT only
    pregrant: slot_ref_t;
    request: request_state_t;
    request_tracker: tracker_t;
    request_tag: tag_t;
    request_unit: unit_t;
    rotate: tracker_t;
    fifo: array [0..SLOTS - 1] of beat_group_t;
    pending: fifo_count_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    tag: tag_t;
    unit: unit_t;
    is_next: boolean;
    err: boolean;
    data_tag: tag_t;
    data_unit: unit_t;
  end;

  command_record_t: record
    units: count_t;             -- from the scenario
    sent: count_t;              -- descriptors sent
    next: count_t;              -- completion table, next unit to stream
    streamed: count_t;          -- observer
    err: boolean;
    completed: boolean;
  end;

var
  descriptors: array [descriptor_t] of descriptor_record_t;
  descriptor_count: descriptor_count_t;
  sent: descriptor_count_t;
  ops: array [op_t] of op_record_t;
  op_count: 0..MAX_OPS;
  trackers: array [channel_t] of array [tracker_t] of tracker_record_t;
  dies: array [die_t] of die_record_t;
  channels: array [channel_t] of channel_record_t;
  slots: array [slot_t] of slot_record_t;
  commands: array [tag_t] of command_record_t;
  timeouts: 0..TIMEOUTS;
  may_fail: array [die_t] of boolean;   -- from the scenario

-- SCENARIOS
procedure Send(tag: tag_t; die: die_t; joins: boolean);
begin
  descriptors[descriptor_count].tag := tag;
  descriptors[descriptor_count].die := die;
  descriptors[descriptor_count].joins := joins;
  descriptor_count := descriptor_count + 1;
  commands[tag].units := commands[tag].units + 1;
end;

-- Dies 0 and 1 are on channel 0, dies 2 and 3 on channel 1.
procedure LoadScenario(s: scenario_t);
begin
  descriptor_count := 0;
  for t: tag_t do
    commands[t].units := 0;
  end;
  for d: die_t do
    may_fail[d] := true;
  end;
  switch s
  case 0:
    -- Design review R4: unit 0 of command 0 waits behind command 1 on die 0.
    Send(1, 0, false);
    Send(0, 0, false);
    Send(0, 2, false);
    Send(0, 1, false);
    Send(0, 3, false);
    Send(0, 1, false);
    for d: die_t do
      may_fail[d] := d = 0;
    end;
  case 1:
    -- Two commands cross on dies 0 and 3, with one merged pair.
    Send(0, 0, false);
    Send(1, 3, false);
    Send(0, 0, true);
    Send(1, 0, false);
    Send(0, 3, false);
    Send(1, 1, false);
    for d: die_t do
      may_fail[d] := d = 0;
    end;
  case 2:
    -- A merged run on die 1 whose unit 0 is on die 0, behind another command on die 1.
    Send(1, 1, false);
    Send(0, 0, false);
    Send(0, 1, false);
    Send(0, 1, true);
    Send(0, 1, true);
    Send(2, 2, false);
  case 3:
    -- Two operations on die 0 older than B0 on die 1, and a third one younger.
    Send(0, 0, false);
    Send(0, 0, false);
    Send(1, 1, false);
    Send(0, 0, false);
    for d: die_t do
      may_fail[d] := false;
    end;
  end;
end;

-- HELPERS
function ChannelOf(d: die_t): channel_t;
begin
  return d / DIES;
end;

function TrackerOf(d: die_t): tracker_ref_t;
begin
  for k: tracker_t do
    if trackers[ChannelOf(d)][k].die = d % DIES then
      return k;
    end;
  end;
  return NO_TRACKER;
end;

function GlobalDie(c: channel_t; k: tracker_t): die_t;
begin
  return c * DIES + trackers[c][k].die;
end;

function TableNext(t: tag_t; u: unit_t): boolean;
begin
  return commands[t].sent > 0 & commands[t].next = u;
end;

procedure Enqueue(d: die_t);
begin
  alias q: dies[d] do
    assert q.queued < QUEUE_DEPTH "queue overflow";
    q.queue[q.queued] := q.open;
    q.queued := q.queued + 1;
    q.open := NO_OP;
  end;
end;

function Pop(d: die_t): op_t;
var
  first: op_t;
begin
  alias q: dies[d] do
    first := q.queue[0];
    for i: 0..QUEUE_DEPTH - 2 do
      q.queue[i] := q.queue[i + 1];
    end;
    q.queue[QUEUE_DEPTH - 1] := NO_OP;
    q.queued := q.queued - 1;
  end;
  return first;
end;

-- Retiring walks the cache record, then the page record, then the head.
procedure ShiftFailed(var t: tracker_record_t);
begin
  while t.cache = NO_OP & (t.page != NO_OP | t.head != NO_OP) do
    t.cache := t.page;
    t.page := t.head;
    t.head := NO_OP;
    if t.cache != NO_OP then
      t.next_unit := ops[t.cache].first;
    end;
  end;
end;

-- BINDING
-- Age of a die's oldest operation, queued or still open in the splitter.
function DieAge(d: die_t): op_ref_t;
begin
  if dies[d].queued > 0 then
    return dies[d].queue[0];
  end;
  return dies[d].open;
end;

function OldestUntracked(c: channel_t): local_ref_t;
var
  best: local_ref_t;
  age: op_ref_t;
begin
  best := NO_DIE;
  age := NO_OP;
  for l: local_t do
    if TrackerOf(c * DIES + l) = NO_TRACKER then
      if BIND_BY_AGE then
        if DieAge(c * DIES + l) < age then
          best := l;
          age := DieAge(c * DIES + l);
        end;
      elsif best = NO_DIE & dies[c * DIES + l].queued > 0 then
        best := l;
      end;
    end;
  end;
  return best;
end;

function Drained(c: channel_t; k: tracker_t): boolean;
begin
  alias tr: trackers[c][k] do
    return tr.head = NO_OP & tr.page = NO_OP & tr.cache = NO_OP
           & (tr.state = IDLE & !dies[GlobalDie(c, k)].busy | tr.state = FAILED);
  end;
end;

-- With BIND_BY_AGE a tracker takes no head that is younger than the oldest operation of an
-- untracked die, and gives its die up for that one.
function YieldsToOlder(c: channel_t; k: tracker_t): boolean;
var
  l: local_ref_t;
begin
  l := OldestUntracked(c);
  return BIND_BY_AGE & TRACKERS < DIES & l != NO_DIE
         & DieAge(c * DIES + l) < DieAge(GlobalDie(c, k));
end;

function Unbinds(c: channel_t; k: tracker_t): boolean;
begin
  if BIND_BY_AGE then
    return DieAge(GlobalDie(c, k)) = NO_OP | YieldsToOlder(c, k);
  end;
  return dies[GlobalDie(c, k)].queued = 0;
end;

-- EAGER STEPS
-- Refill, binding and pre-grants are taken at once after every step, to keep interleavings
-- that change no outcome out of the state space.
procedure Settle();
var
  l: local_ref_t;
  s: slot_ref_t;
begin
  for c: channel_t do
    for k: tracker_t do
      alias tr: trackers[c][k] do
        if TRACKERS < DIES & tr.die != NO_DIE & Drained(c, k) then
          if Unbinds(c, k) then
            tr.die := NO_DIE;
          end;
        end;
        if TRACKERS < DIES & tr.die = NO_DIE then
          l := OldestUntracked(c);
          if l != NO_DIE then
            tr.die := l;
            tr.state := IDLE;
            if dies[c * DIES + l].failed then
              tr.state := FAILED;
            end;
          end;
        end;
        if tr.die != NO_DIE then
          if tr.head = NO_OP & dies[GlobalDie(c, k)].queued > 0 & !YieldsToOlder(c, k) then
            tr.head := Pop(GlobalDie(c, k));
          end;
          if tr.state = FAILED then
            ShiftFailed(tr);
          end;
        end;
      end;
    end;
  end;

  for c: channel_t do
    if channels[c].pregrant = NO_SLOT then
      s := NO_SLOT;
      for i: slot_t do
        if s = NO_SLOT & slots[i].state = FREE & (i != RESERVED | RESERVED_PREGRANTED) then
          s := i;
        end;
      end;
      if s != NO_SLOT then
        slots[s].state := PREGRANTED;
        channels[c].pregrant := s;
      end;
    end;
  end;
end;

-- Operations that nothing refers to any more are dropped, and so are stale register contents.
procedure ReleaseUnused();
var
  used: boolean;
begin
  for o: op_t do
    if !isundefined(ops[o].tag) then
      used := false;
      for c: channel_t do
        for k: tracker_t do
          alias tr: trackers[c][k] do
            if tr.head = o | tr.page = o | tr.cache = o then
              used := true;
            end;
          end;
        end;
      end;
      for d: die_t do
        if dies[d].open = o then
          used := true;
        end;
        for i: 0..QUEUE_DEPTH - 1 do
          if dies[d].queue[i] = o then
            used := true;
          end;
        end;
      end;
      if !used then
        undefine ops[o];
        for d: die_t do
          if dies[d].page_register = o then
            dies[d].page_register := NO_OP;
          end;
          if dies[d].cache_register = o then
            dies[d].cache_register := NO_OP;
          end;
        end;
      end;
    end;
  end;
end;

-- CANDIDATES
function Candidate(c: channel_t; k: tracker_t): candidate_t;
begin
  alias t: trackers[c][k] do
    if t.die = NO_DIE then
      return NOTHING;
    end;
    switch t.state
    case IDLE:
      if t.head != NO_OP then
        return ARRAY_READ;
      end;
    case PAGE_READY:
      if t.head != NO_OP then
        return CACHE_READ;
      end;
      return DATA_OUT;
    case CACHE_READY:
      if t.cache != NO_OP then
        return DATA_OUT;
      elsif t.page != NO_OP & t.head != NO_OP then
        return CACHE_READ;
      elsif t.page != NO_OP & (dies[GlobalDie(c, k)].queued = 0
                               | !CACHE_END_WAITS & YieldsToOlder(c, k)) then
        return CACHE_END;
      end;
    case FAILED:
      if t.cache != NO_OP then
        return RETIRE;
      end;
    end;
  end;
  return NOTHING;
end;

function NeedsSlot(c: channel_t; k: tracker_t): boolean;
var
  kind: candidate_t;
begin
  kind := Candidate(c, k);
  return kind = DATA_OUT | kind = RETIRE;
end;

function Named(c: channel_t; k: tracker_t; state: request_state_t): boolean;
begin
  alias ch: channels[c]; t: trackers[c][k] do
    return ch.request = state & ch.request_tracker = k
           & ch.request_tag = ops[t.cache].tag & ch.request_unit = t.next_unit;
  end;
end;

-- A unit named in an outstanding request waits for the answer, so the reserved slot is never
-- granted to a unit that has already gone out with a pre-grant.
function SlotFor(c: channel_t; k: tracker_t): slot_ref_t;
begin
  if Named(c, k, RS_GRANTED) then
    return RESERVED;
  elsif channels[c].pregrant != NO_SLOT & (ASKED_UNIT_TAKES_PREGRANT | !Named(c, k, RS_ASKED)) then
    return channels[c].pregrant;
  end;
  return NO_SLOT;
end;

function Eligible(c: channel_t; k: tracker_t): boolean;
begin
  if Candidate(c, k) = NOTHING then
    return false;
  elsif NeedsSlot(c, k) then
    return SlotFor(c, k) != NO_SLOT;
  end;
  return true;
end;

-- RANK
-- Operation numbers are given in the order in which operations open in the splitter, so they are
-- the arrival stamps. A tracker holds its operations oldest first.
function Oldest(c: channel_t; k: tracker_t): op_ref_t;
begin
  alias t: trackers[c][k] do
    if t.cache != NO_OP then
      return t.cache;
    elsif t.page != NO_OP then
      return t.page;
    end;
    return t.head;
  end;
end;

function RanksAhead(c: channel_t; j: tracker_t; k: tracker_t): boolean;
var
  first: tracker_t;
begin
  if PICK_BY_LAST_GRANT then
    first := channels[c].last_grant;
    return (j + TRACKERS - first) % TRACKERS < (k + TRACKERS - first) % TRACKERS;
  end;
  return Oldest(c, j) < Oldest(c, k);
end;

-- ISSUE
procedure Allocate(s: slot_t; t: tag_t; u: unit_t);
begin
  assert slots[s].state = PREGRANTED "allocation of a slot that was not granted";
  for other: slot_t do
    assert !(slots[other].state = ALLOCATED | slots[other].state = LANDED)
           | slots[other].tag != t | slots[other].unit != u "unit in two slots";
  end;
  slots[s].state := ALLOCATED;
  slots[s].tag := t;
  slots[s].unit := u;
  slots[s].is_next := TableNext(t, u);
  slots[s].err := false;
end;

procedure UseSlot(c: channel_t; s: slot_t);
begin
  if s = RESERVED & !RESERVED_PREGRANTED then
    channels[c].request := RS_IDLE;
    undefine channels[c].request_tracker;
    undefine channels[c].request_tag;
    undefine channels[c].request_unit;
  else
    assert channels[c].pregrant = s "slot not held by the channel";
    channels[c].pregrant := NO_SLOT;
  end;
end;

procedure AdvanceCache(var t: tracker_record_t);
begin
  if t.next_unit = ops[t.cache].last then
    t.cache := NO_OP;
    undefine t.next_unit;
  else
    t.next_unit := t.next_unit + 1;
  end;
end;

procedure Issue(c: channel_t; k: tracker_t);
var
  d: die_t;
  s: slot_ref_t;
  t: tag_t;
  u: unit_t;
begin
  d := GlobalDie(c, k);
  alias tr: trackers[c][k]; die: dies[d]; ch: channels[c] do
    switch Candidate(c, k)
    case ARRAY_READ:
      assert !die.busy "second read outstanding on a die";
      die.busy := true;
      die.page_register := tr.head;
      die.cache_register := tr.head;
      tr.page := tr.head;
      tr.head := NO_OP;
      tr.state := ARRAY_BUSY;

    case CACHE_READ:
      -- In PAGE_READY the cache record stays, since the page register holds the same page.
      assert !die.busy "second read outstanding on a die";
      die.busy := true;
      die.cache_register := die.page_register;
      die.page_register := tr.head;
      if tr.state = CACHE_READY then
        tr.cache := tr.page;
        tr.next_unit := ops[tr.cache].first;
      end;
      tr.page := tr.head;
      tr.head := NO_OP;
      tr.state := CACHE_BUSY;

    case CACHE_END:
      tr.cache := tr.page;
      tr.next_unit := ops[tr.cache].first;
      tr.page := NO_OP;
      if !CACHE_END_SKIPPED then
        assert !die.busy "second read outstanding on a die";
        die.busy := true;
        die.cache_register := die.page_register;
        tr.state := CACHE_BUSY;
      end;

    case DATA_OUT:
      s := SlotFor(c, k);
      t := ops[tr.cache].tag;
      u := tr.next_unit;
      assert !die.busy "data-out while a read is outstanding";
      assert die.cache_register = tr.cache "data-out for a page that is not in the cache register";
      Allocate(s, t, u);
      UseSlot(c, s);
      ch.fifo[ch.pending].slot := s;
      ch.fifo[ch.pending].tag := ops[die.cache_register].tag;
      ch.fifo[ch.pending].unit := u;
      ch.pending := ch.pending + 1;
      AdvanceCache(tr);
      if tr.cache = NO_OP & tr.page = NO_OP then
        tr.state := IDLE;
      end;

    case RETIRE:
      -- An error unit lands at once and sends nothing on the command link.
      s := SlotFor(c, k);
      t := ops[tr.cache].tag;
      u := tr.next_unit;
      Allocate(s, t, u);
      UseSlot(c, s);
      slots[s].state := LANDED;
      slots[s].err := true;
      AdvanceCache(tr);
      ShiftFailed(tr);
    end;
  end;
end;

function AllCompleted(): boolean;
begin
  return forall t: tag_t do commands[t].units = 0 | commands[t].completed end;
end;

-- START
ruleset s: scenario_t do
  startstate "scenario"
  begin
    undefine descriptors;
    undefine ops;
    undefine trackers;
    undefine dies;
    undefine channels;
    undefine slots;
    undefine commands;
    LoadScenario(s);
    sent := 0;
    op_count := 0;
    timeouts := 0;
    for t: tag_t do
      commands[t].sent := 0;
      commands[t].next := 0;
      commands[t].streamed := 0;
      commands[t].err := false;
      commands[t].completed := false;
    end;
    for d: die_t do
      dies[d].busy := false;
      dies[d].page_register := NO_OP;
      dies[d].cache_register := NO_OP;
      dies[d].failed := false;
      for i: 0..QUEUE_DEPTH - 1 do
        dies[d].queue[i] := NO_OP;
      end;
      dies[d].queued := 0;
      dies[d].open := NO_OP;
    end;
    for c: channel_t do
      for k: tracker_t do
        if TRACKERS = DIES then
          trackers[c][k].die := k;
        else
          trackers[c][k].die := NO_DIE;
        end;
        trackers[c][k].state := IDLE;
        trackers[c][k].head := NO_OP;
        trackers[c][k].page := NO_OP;
        trackers[c][k].cache := NO_OP;
      end;
      if PICK_BY_LAST_GRANT then
        channels[c].last_grant := 0;
      end;
      channels[c].pregrant := NO_SLOT;
      channels[c].request := RS_IDLE;
      channels[c].rotate := 0;
      channels[c].pending := 0;
    end;
    for i: slot_t do
      slots[i].state := FREE;
    end;
    Settle();
  end;
end;

-- DESCRIPTORS
function Joins(): boolean;
var
  t: tag_t;
  o: op_ref_t;
begin
  t := descriptors[sent].tag;
  o := dies[descriptors[sent].die].open;
  return o != NO_OP & descriptors[sent].joins & ops[o].tag = t
         & ops[o].last + 1 = commands[t].sent;
end;

function Accepts(): boolean;
var
  d: die_t;
begin
  d := descriptors[sent].die;
  return Joins() | dies[d].open = NO_OP | dies[d].queued < QUEUE_DEPTH;
end;

-- Descriptors arrive in the scenario's order, each at any time.
rule "descriptor"
  sent < descriptor_count & Accepts()
==>
var
  t: tag_t;
  u: unit_t;
  d: die_t;
  o: op_ref_t;
begin
  t := descriptors[sent].tag;
  u := commands[t].sent;
  d := descriptors[sent].die;
  o := dies[d].open;
  if Joins() then
    ops[o].last := u;
  else
    if o != NO_OP then
      Enqueue(d);
    end;
    ops[op_count].tag := t;
    ops[op_count].first := u;
    ops[op_count].last := u;
    dies[d].open := op_count;
    op_count := op_count + 1;
  end;
  commands[t].sent := u + 1;
  sent := sent + 1;
  Settle();
end;

-- An open operation closes after MERGE_IDLE cycles, which may be at any time.
ruleset d: die_t do
  rule "merge idle"
    dies[d].open != NO_OP & dies[d].queued < QUEUE_DEPTH
  ==>
  begin
    Enqueue(d);
    Settle();
  end;
end;

-- DIES
ruleset d: die_t do
  rule "read done"
    dies[d].busy
  ==>
  var
    k: tracker_ref_t;
  begin
    dies[d].busy := false;
    k := TrackerOf(d);
    if dies[d].failed then
      -- late completion of a timed-out read, ignored and counted as rb_unexpected
    elsif k = NO_TRACKER then
      error "completion for a die without a tracker";
    else
      alias tr: trackers[ChannelOf(d)][k] do
        switch tr.state
        case ARRAY_BUSY:
          tr.cache := tr.page;
          tr.page := NO_OP;
          tr.next_unit := ops[tr.cache].first;
          tr.state := PAGE_READY;
        case CACHE_BUSY:
          tr.state := CACHE_READY;
        else
          error "completion in a state that expects none";
        end;
      end;
    end;
    ReleaseUnused();
    Settle();
  end;

  rule "ready timeout"
    timeouts < TIMEOUTS & may_fail[d] & TrackerOf(d) != NO_TRACKER
    & (trackers[ChannelOf(d)][TrackerOf(d)].state = ARRAY_BUSY
       | trackers[ChannelOf(d)][TrackerOf(d)].state = CACHE_BUSY)
  ==>
  begin
    timeouts := timeouts + 1;
    dies[d].failed := true;
    alias tr: trackers[ChannelOf(d)][TrackerOf(d)] do
      tr.state := FAILED;
      ShiftFailed(tr);
    end;
    Settle();
  end;
end;

-- RESERVED SLOT
function RequestCandidate(c: channel_t): tracker_ref_t;
var
  k: tracker_t;
  best: tracker_ref_t;
begin
  if REQUEST_BY_AGE then
    best := NO_TRACKER;
    for j: tracker_t do
      if NeedsSlot(c, j) & (best = NO_TRACKER | RanksAhead(c, j, best)) then
        best := j;
      end;
    end;
    return best;
  end;
  k := channels[c].rotate;
  for i: tracker_t do
    if NeedsSlot(c, k) then
      return k;
    end;
    k := (k + 1) % TRACKERS;
  end;
  return NO_TRACKER;
end;

ruleset c: channel_t do
  rule "reserved request"
    !RESERVED_PREGRANTED & channels[c].pregrant = NO_SLOT & channels[c].request = RS_IDLE
    & RequestCandidate(c) != NO_TRACKER
  ==>
  var
    k: tracker_t;
  begin
    k := RequestCandidate(c);
    channels[c].request := RS_ASKED;
    channels[c].request_tracker := k;
    channels[c].request_tag := ops[trackers[c][k].cache].tag;
    channels[c].request_unit := trackers[c][k].next_unit;
  end;

  -- Landing checks the unit against the table's next unit of its tag.
  rule "reserved answer"
    channels[c].request = RS_ASKED
  ==>
  begin
    alias ch: channels[c] do
      if slots[RESERVED].state = FREE & TableNext(ch.request_tag, ch.request_unit) then
        slots[RESERVED].state := PREGRANTED;
        ch.request := RS_GRANTED;
      else
        ch.rotate := (ch.request_tracker + 1) % TRACKERS;
        ch.request := RS_IDLE;
        undefine ch.request_tracker;
        undefine ch.request_tag;
        undefine ch.request_unit;
      end;
    end;
  end;

  -- PICK
  -- The eligible tracker whose oldest operation arrived first is granted.
  rule "pick"
    exists k: tracker_t do Eligible(c, k) end
  ==>
  var
    k: tracker_ref_t;
  begin
    k := NO_TRACKER;
    for j: tracker_t do
      if Eligible(c, j) & (k = NO_TRACKER | RanksAhead(c, j, k)) then
        k := j;
      end;
    end;
    for j: tracker_t do
      assert !Eligible(c, j) | Oldest(c, k) <= Oldest(c, j) "an eligible older operation passed over";
    end;
    Issue(c, k);
    if PICK_BY_LAST_GRANT then
      channels[c].last_grant := (k + 1) % TRACKERS;
    end;
    ReleaseUnused();
    Settle();
  end;

  -- LANDING
  -- Beat groups return in data-out order on each channel.
  rule "land"
    channels[c].pending > 0
  ==>
  var
    g: beat_group_t;
  begin
    alias ch: channels[c] do
      g := ch.fifo[0];
      for i: 0..SLOTS - 2 do
        ch.fifo[i] := ch.fifo[i + 1];
      end;
      undefine ch.fifo[SLOTS - 1];
      ch.pending := ch.pending - 1;
    end;
    if slots[g.slot].state != ALLOCATED then
      error "beats for a slot that waits for none";
    end;
    slots[g.slot].state := LANDED;
    slots[g.slot].data_tag := g.tag;
    slots[g.slot].data_unit := g.unit;
  end;
end;

-- DELIVERY
-- A freed ordinary slot goes to any channel without a pre-grant.
ruleset s: slot_t; c: channel_t do
  rule "stream"
    slots[s].state = LANDED & slots[s].is_next
    & (channels[c].pregrant = NO_SLOT & (s != RESERVED | RESERVED_PREGRANTED)
       | c = 0 & (s = RESERVED & !RESERVED_PREGRANTED
                  | forall i: channel_t do channels[i].pregrant != NO_SLOT end))
  ==>
  var
    t: tag_t;
    u: unit_t;
  begin
    t := slots[s].tag;
    u := slots[s].unit;
    assert commands[t].streamed = u "unit streamed out of order";
    if !slots[s].err then
      assert slots[s].data_tag = t & slots[s].data_unit = u "slot streams another unit's data";
    end;
    commands[t].streamed := u + 1;
    commands[t].next := u + 1;
    if slots[s].err then
      commands[t].err := true;
    end;
    undefine slots[s];
    slots[s].state := FREE;
    if channels[c].pregrant = NO_SLOT & (s != RESERVED | RESERVED_PREGRANTED) then
      slots[s].state := PREGRANTED;
      channels[c].pregrant := s;
    end;

    -- completion search
    if u + 1 < commands[t].units then
      for i: slot_t do
        if (slots[i].state = ALLOCATED | slots[i].state = LANDED)
           & slots[i].tag = t & slots[i].unit = u + 1 then
          slots[i].is_next := true;
        end;
      end;
    else
      assert !commands[t].completed "second completion";
      assert commands[t].streamed = commands[t].units "completion before the last unit";
      commands[t].completed := true;
    end;
    Settle();
  end;
end;

-- PROPERTIES
invariant "a granted slot has one holder"
  forall s: slot_t do
    slots[s].state != PREGRANTED
    | (exists c: channel_t do channels[c].pregrant = s end)
    | (s = RESERVED & exists c: channel_t do channels[c].request = RS_GRANTED end)
  end;

invariant "the reserved slot holds only the next unit of its command"
  RESERVED_PREGRANTED
  | slots[RESERVED].state != ALLOCATED & slots[RESERVED].state != LANDED
  | commands[slots[RESERVED].tag].next = slots[RESERVED].unit;

invariant "is_next only for the next unit"
  forall s: slot_t do
    (slots[s].state != ALLOCATED & slots[s].state != LANDED) | !slots[s].is_next
    | commands[slots[s].tag].next = slots[s].unit
  end;

invariant "the next unit in a slot is marked"
  forall s: slot_t do
    (slots[s].state != ALLOCATED & slots[s].state != LANDED) | slots[s].is_next
    | commands[slots[s].tag].next != slots[s].unit
  end;

invariant "completion follows the last unit"
  forall t: tag_t do
    !commands[t].completed | commands[t].streamed = commands[t].units
  end;

invariant "error units only from a failed die"
  forall t: tag_t do
    !commands[t].err | timeouts > 0
  end;

liveness "every command completes"
  AllCompleted();
