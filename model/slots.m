-- SIZE
const
  ORDINARY: 3;                  -- pre-granted slots; the reserved slot is number ORDINARY
  READS: 2;                     -- stream reads per unit (128 in the design)
  TAGS: 2;
  COMMANDS: 3;                  -- command 2 reuses tag 0 after command 0 completes
  UNITS: 6;                     -- three units of command 0, two of command 1, one of command 2

-- SWITCHES
  SEARCH_AT_FIRST_READ: true;   -- successor released at a unit's first read, else at its last
  LOOKUP_ASSIGNS: false;        -- broken: the lookup result overwrites is_next
  LOOKUP_BEFORE_WRITE: false;   -- broken: the allocation lookup wins the table port over the write
  CHECK_BACK_TO_BACK: true;     -- units of one command stream without a gap

-- DERIVED
  SLOTS: ORDINARY + 1;
  RESERVED: ORDINARY;
  NO_SLOT: SLOTS;
  NO_UNIT: UNITS;

type
  slot_t: 0..SLOTS - 1;
  slot_ref_t: 0..SLOTS;
  tag_t: 0..TAGS - 1;
  command_t: 0..COMMANDS - 1;
  index_t: 0..UNITS - 1;        -- entry of the workload
  index_ref_t: 0..UNITS;
  unit_t: 0..2;
  count_t: 0..3;
  read_t: 0..READS - 1;

  access_t: enum { NONE, WRITE_NEXT, LOOKUP, CHECK, NEW_COMMAND };
  command_state_t: enum { UNWRITTEN, OPEN, DONE };
  request_state_t: enum { RS_IDLE, RS_ASKING, RS_CHECKING, RS_GRANTED };

  slot_record_t: record
    valid: boolean;
    entry: index_t;             -- stands for the slot's tag and unit
    is_next: boolean;
    landed: boolean;
  end;

  access_record_t: record
    kind: access_t;
    tag: tag_t;
    slot: slot_t;
    value: count_t;             -- write data, or read data in the second stage
    entry: index_t;             -- observer: the allocation a lookup was made for
  end;

  system_t: record
    slots: array [slot_t] of slot_record_t;
    table: array [tag_t] of count_t;        -- next unit field of the completion table
    stage1: access_record_t;                -- wrapper input register, performed at its end
    stage2: access_record_t;                -- read data of the access before
    write_waiting: boolean;                 -- broken variant only
    write_tag: tag_t;
    write_value: count_t;
    current: slot_ref_t;
    read: read_t;
    chosen: slot_ref_t;
    request: request_state_t;
    request_entry: index_t;
    allocated: array [index_t] of boolean;
    commands: array [command_t] of command_state_t;
    released: array [command_t] of count_t; -- observer: units whose successor is released
    streamed: array [command_t] of count_t; -- observer: units whose last read is out
    owed: boolean;                          -- observer: a first read is due this cycle
  end;

var
  S: system_t;

-- WORKLOAD
function CommandOf(e: index_t): command_t;
begin
  switch e
  case 0, 1, 2: return 0;
  case 3, 4: return 1;
  else return 2;
  end;
end;

function TagOf(e: index_t): tag_t;
begin
  if CommandOf(e) = 1 then
    return 1;
  end;
  return 0;
end;

function UnitOf(e: index_t): unit_t;
begin
  switch e
  case 1, 4: return 1;
  case 2: return 2;
  else return 0;
  end;
end;

function CountOf(c: command_t): count_t;
begin
  switch c
  case 0: return 3;
  case 1: return 2;
  else return 1;
  end;
end;

function EntryFor(c: command_t; u: unit_t): index_ref_t;
begin
  for e: index_t do
    if CommandOf(e) = c & UnitOf(e) = u then
      return e;
    end;
  end;
  return NO_UNIT;
end;

-- The command that currently owns a tag in the table.
function Owner(t: tag_t): command_t;
begin
  if t = 1 then
    return 1;
  elsif S.commands[2] != UNWRITTEN then
    return 2;
  end;
  return 0;
end;

-- CYCLE HELPERS
-- A read goes out in a cycle with the stream ready; strm_tready low holds the read stage.
function Finishing(ready: boolean): boolean;
begin
  return ready & S.current != NO_SLOT & S.read = READS - 1;
end;

function Starting(ready: boolean): boolean;
begin
  return ready & S.current != NO_SLOT & S.read = 0;
end;

-- The unit whose successor is released this cycle: completion search and next-unit write.
function Releasing(ready: boolean): boolean;
begin
  if SEARCH_AT_FIRST_READ then
    return Starting(ready);
  end;
  return Finishing(ready);
end;

function WriteRequested(ready: boolean): boolean;
begin
  return Releasing(ready) | S.write_waiting;
end;

function OrdinaryFree(): slot_ref_t;
begin
  for s: 0..ORDINARY - 1 do
    if !S.slots[s].valid then
      return s;
    end;
  end;
  return NO_SLOT;
end;

function Deliverable(s: slot_t): boolean;
begin
  return S.slots[s].valid & S.slots[s].landed & S.slots[s].is_next
         & S.current != s & S.chosen != s;
end;

function LookupInFlight(s: slot_t): boolean;
begin
  return S.stage1.kind = LOOKUP & S.stage1.slot = s | S.stage2.kind = LOOKUP & S.stage2.slot = s;
end;

-- ENVIRONMENT GUARDS
-- Landing allocates into a free pre-granted slot, or into the reserved slot for the unit it was
-- granted for. Delivery takes the allocation only in a cycle whose table port is free for its
-- lookup.
function CanAllocate(e: index_t; ready: boolean): boolean;
begin
  if S.allocated[e] | S.commands[CommandOf(e)] != OPEN then
    return false;
  elsif WriteRequested(ready) & !LOOKUP_BEFORE_WRITE then
    return false;
  elsif S.request = RS_GRANTED & S.request_entry = e then
    return true;
  elsif S.request != RS_IDLE & S.request_entry = e then
    return false;
  end;
  return OrdinaryFree() != NO_SLOT;
end;

function CanAsk(e: index_t): boolean;
begin
  return S.request = RS_IDLE & !S.allocated[e] & S.commands[CommandOf(e)] = OPEN
         & !S.slots[RESERVED].valid;
end;

function CanWriteCommand(): boolean;
begin
  return S.commands[2] = UNWRITTEN & S.commands[0] = DONE;
end;

-- START
startstate
begin
  undefine S;
  for s: slot_t do
    S.slots[s].valid := false;
  end;
  for t: tag_t do
    S.table[t] := 0;
  end;
  S.stage1.kind := NONE;
  S.stage2.kind := NONE;
  S.write_waiting := false;
  S.current := NO_SLOT;
  S.chosen := NO_SLOT;
  S.request := RS_IDLE;
  for e: index_t do
    S.allocated[e] := false;
  end;
  S.commands[0] := OPEN;
  S.commands[1] := OPEN;
  S.commands[2] := UNWRITTEN;
  for c: command_t do
    S.released[c] := 0;
    S.streamed[c] := 0;
  end;
  S.owed := false;
end;

-- CYCLE
-- One firing is one clock edge. The parameters are the environment's inputs for the cycle:
-- an allocation, a landed slot, a reserved-slot request, a new command's table write and the
-- stream's ready.
ruleset allocate: index_ref_t; land: slot_ref_t; ask: index_ref_t; create: boolean;
        ready: boolean do
  rule "cycle"
    (allocate = NO_UNIT | CanAllocate(allocate, ready))
    & (land = NO_SLOT | S.slots[land].valid & !S.slots[land].landed)
    & (ask = NO_UNIT | CanAsk(ask) & ask != allocate)
    & (!create | CanWriteCommand())
  ==>
  var
    N: system_t;
    granted: access_t;
    slot: slot_t;
    e: index_t;
    c: command_t;
    t: tag_t;
    u: unit_t;
    successor: index_ref_t;
    next_started: boolean;
    pick: slot_ref_t;
  begin
    N := S;

    -- BACK TO BACK
    if CHECK_BACK_TO_BACK & S.owed then
      assert S.current != NO_SLOT "gap between units of one command";
    end;
    N.owed := false;

    -- STREAM READ
    if ready & S.current != NO_SLOT then
      slot := S.current;
      e := S.slots[slot].entry;
      c := CommandOf(e);
      t := TagOf(e);
      u := UnitOf(e);
      if Starting(ready) then
        assert S.streamed[c] = u "unit streamed out of order";
        assert S.slots[slot].landed & S.slots[slot].is_next "stream of a slot that is not deliverable";
      end;

      -- completion search
      if Releasing(ready) then
        N.released[c] := u + 1;
        if u + 1 < CountOf(c) then
          for s: slot_t do
            if S.slots[s].valid & TagOf(S.slots[s].entry) = t & UnitOf(S.slots[s].entry) = u + 1 then
              N.slots[s].is_next := true;
            end;
          end;
        end;
      end;

      if Finishing(ready) then
        N.streamed[c] := u + 1;
        undefine N.slots[slot];
        N.slots[slot].valid := false;
        if u + 1 = CountOf(c) then
          assert S.commands[c] = OPEN "second completion";
          N.commands[c] := DONE;
        end;
        N.current := NO_SLOT;
        undefine N.read;

        -- The next unit of the same command must start on the following cycle when it has
        -- landed and its lookup is back.
        if u + 1 < CountOf(c) then
          successor := EntryFor(c, u + 1);
          for s: slot_t do
            if S.slots[s].valid & S.slots[s].entry = successor & S.slots[s].landed
               & !LookupInFlight(s) then
              N.owed := true;
            end;
          end;
        end;
      else
        N.read := S.read + 1;
      end;
    end;

    -- TABLE PORT
    -- The next-unit write goes first, then the allocation lookup, the reserved-slot check and a
    -- new command's write.
    granted := NONE;
    if WriteRequested(ready) & !(LOOKUP_BEFORE_WRITE & allocate != NO_UNIT) then
      granted := WRITE_NEXT;
      assert !(S.write_waiting & Releasing(ready)) "two next-unit writes waiting";
      N.stage1.kind := WRITE_NEXT;
      if S.write_waiting then
        N.stage1.tag := S.write_tag;
        N.stage1.value := S.write_value;
      else
        N.stage1.tag := TagOf(S.slots[S.current].entry);
        N.stage1.value := UnitOf(S.slots[S.current].entry) + 1;
      end;
      undefine N.stage1.slot;
      undefine N.stage1.entry;
      N.write_waiting := false;
      undefine N.write_tag;
      undefine N.write_value;
    elsif allocate != NO_UNIT then
      granted := LOOKUP;
      if Releasing(ready) then
        assert !S.write_waiting "two next-unit writes waiting";
        N.write_waiting := true;
        N.write_tag := TagOf(S.slots[S.current].entry);
        N.write_value := UnitOf(S.slots[S.current].entry) + 1;
      end;
    elsif S.request = RS_ASKING then
      granted := CHECK;
    elsif create then
      granted := NEW_COMMAND;
    end;

    -- ALLOCATION
    if allocate != NO_UNIT then
      if S.request = RS_GRANTED & S.request_entry = allocate then
        slot := RESERVED;
        N.request := RS_IDLE;
        undefine N.request_entry;
      else
        slot := OrdinaryFree();
      end;
      assert !S.slots[slot].valid "allocation into a slot that holds a unit";
      for s: slot_t do
        assert !S.slots[s].valid | S.slots[s].entry != allocate "unit in two slots";
      end;
      N.slots[slot].valid := true;
      N.slots[slot].entry := allocate;
      N.slots[slot].is_next := false;
      N.slots[slot].landed := false;
      N.allocated[allocate] := true;
      N.stage1.kind := LOOKUP;
      N.stage1.tag := TagOf(allocate);
      N.stage1.slot := slot;
      N.stage1.entry := allocate;
      undefine N.stage1.value;
    end;

    if granted = CHECK then
      N.stage1.kind := CHECK;
      N.stage1.tag := TagOf(S.request_entry);
      undefine N.stage1.slot;
      undefine N.stage1.entry;
      undefine N.stage1.value;
      N.request := RS_CHECKING;
    end;

    if granted = NEW_COMMAND then
      N.stage1.kind := NEW_COMMAND;
      N.stage1.tag := 0;
      N.stage1.value := 0;
      undefine N.stage1.slot;
      undefine N.stage1.entry;
      N.commands[2] := OPEN;
    end;

    if granted = NONE then
      undefine N.stage1;
      N.stage1.kind := NONE;
    end;

    -- RESERVED SLOT REQUEST
    if ask != NO_UNIT then
      N.request := RS_ASKING;
      N.request_entry := ask;
    end;

    -- MACRO ACCESS
    -- The access registered last cycle is performed at this edge, and read data shows next cycle.
    undefine N.stage2;
    N.stage2.kind := NONE;
    switch S.stage1.kind
    case WRITE_NEXT, NEW_COMMAND:
      N.table[S.stage1.tag] := S.stage1.value;
    case LOOKUP, CHECK:
      N.stage2 := S.stage1;
      N.stage2.value := S.table[S.stage1.tag];
    end;

    -- READ DATA
    switch S.stage2.kind
    case LOOKUP:
      slot := S.stage2.slot;
      assert S.slots[slot].valid & S.slots[slot].entry = S.stage2.entry
             "lookup answer for a slot that changed hands";
      if LOOKUP_ASSIGNS then
        N.slots[slot].is_next := S.stage2.value = UnitOf(S.slots[slot].entry);
      elsif S.stage2.value = UnitOf(S.slots[slot].entry) then
        N.slots[slot].is_next := true;
      end;
    case CHECK:
      assert S.request = RS_CHECKING "check answer without a request";
      if S.stage2.value = UnitOf(S.request_entry) & !S.slots[RESERVED].valid then
        N.request := RS_GRANTED;
      else
        N.request := RS_IDLE;
        undefine N.request_entry;
      end;
    end;

    -- LANDING
    if land != NO_SLOT then
      N.slots[land].landed := true;
    end;

    -- CHOICE
    -- The next unit is chosen while the current one streams; with nothing chosen, the choice
    -- goes straight to the read stage.
    pick := S.chosen;
    if pick = NO_SLOT then
      for s: slot_t do
        if pick = NO_SLOT & Deliverable(s) then
          pick := s;
        end;
      end;
    end;
    if N.current = NO_SLOT then
      N.current := pick;
      if pick != NO_SLOT then
        N.read := 0;
      end;
      N.chosen := NO_SLOT;
    else
      N.chosen := pick;
    end;

    S := N;
  end;
end;

-- PROPERTIES
function NextOf(e: index_t): boolean;
begin
  return UnitOf(e) = S.released[CommandOf(e)] & S.commands[CommandOf(e)] = OPEN;
end;

invariant "a released unit is never lost"
  forall s: slot_t do
    !S.slots[s].valid | S.slots[s].is_next | LookupInFlight(s) | !NextOf(S.slots[s].entry)
  end;

invariant "is_next only for the released unit"
  forall s: slot_t do
    !S.slots[s].valid | !S.slots[s].is_next | S.current = s | NextOf(S.slots[s].entry)
  end;

invariant "the table follows the released units"
  forall t: tag_t do
    S.table[t] = S.released[Owner(t)]
    | S.stage1.kind = WRITE_NEXT & S.stage1.tag = t
    | S.stage1.kind = NEW_COMMAND & t = 0
    | S.write_waiting & S.write_tag = t
  end;

invariant "the reserved slot goes to the next unit"
  S.request != RS_GRANTED | NextOf(S.request_entry);

liveness "every command completes"
  forall c: command_t do S.commands[c] = DONE end;
