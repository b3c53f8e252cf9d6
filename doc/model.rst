Cowbell-FRS protocol models
===========================

In-order page reassembly is a main job of the block, so the rules by which units get a landing slot,
land and become deliverable are model-checked before the RTL of ``landing`` and ``delivery`` is
final. Two Murphi models are checked with Rumur. The message model (``model/ordering.m``) follows
units from descriptors through the die trackers, the slots and the stream. The cycle model
(``model/slots.m``) follows the per-slot state of ``delivery`` and the completion table clock by
clock. Where the Cowbell-FRS plan is silent we had to choose a rule, and those rules are to be
merged into the plan.

``make model`` generates each checker, compiles it with ``-O2 -mcx16``, runs it with four threads
under a five-minute limit in ``build/model`` and fails on any error or time-out. It is not part of
CI. The fragment is ``model/model.mk``.

Message model
-------------

The model has two channels of two dies, three ordinary slots and the reserved slot (slot 15 in the
design, the last slot in the model). Each run starts from one of four scenarios. A scenario fixes
which die each descriptor goes to, whether it joins the previous unit's page and the order in which
the FTL sends the descriptors. Everything after that is free: when descriptors arrive, when an open
operation closes, when a read completes, which channel a freed slot is pre-granted to, when beats
land and which deliverable unit streams first.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Descriptors
     - Collision
   * - 0
     - B0 on die 0, then A0 to A4 on dies 0, 2, 1, 3, 1
     - Design review finding R4. A0 waits behind B on die 0 while A1 to A4 fill the ordinary slots.
   * - 1
     - A0, B0, A1 (joins A0), B1, A2, B2 on dies 0, 3, 0, 0, 3, 1
     - Two commands cross on dies 0 and 3, with cache reads on both
   * - 2
     - B0 on die 1, A0 on die 0, A1 to A3 merged on die 1, C0 on die 2
     - A merged run of a command whose unit 0 is on the other die of the channel
   * - 3
     - A0 and A1 on die 0, B0 on die 1, A2 on die 0
     - With fewer trackers, a tracker holds two operations older than B0 and its next head is younger

Dies 0 and 1 are on channel 0 and dies 2 and 3 on channel 1. A0 is unit 0 of command A.

The model contains:

- the splitter with one open operation per die, merging by the next-unit rule and closing at any time
  for ``MERGE_IDLE``, and die queues of two entries that keep arrival order;
- trackers with ``IDLE``, ``ARRAY_BUSY``, ``PAGE_READY``, ``CACHE_BUSY``, ``CACHE_READY`` and
  ``FAILED``, the head, page and cache records, and the pick by arrival;
- each die's page and cache registers as the sequencer changes them, and its completion message;
- pre-grants of the ordinary slots, requests for the reserved slot checked against the table's next
  unit, and the channel's landing order;
- per-slot ``is_next``, set from the table at allocation and by the completion search, delivery of
  landed units that are next, and completions;
- the ready timeout as an event that may hit one die in a run (die 0 in scenarios 0 and 1, any die
  in scenario 2, none in scenario 3), after which the die's units retire as error units.

The pick grants, among the eligible trackers of a channel, the one whose oldest operation (its cache
record, else its page record, else its head) arrived first, whatever its tracker held when the
operation was queued. Operations are numbered in the order in which they open in the splitter, which
is where the design gives them their stamps. The numbering runs over both channels, so on each
channel it follows arrival and the pick compares the numbers directly. They stand for the arrival
stamps, and the comparison for the arbiter's order counts.

Every message is checked against the state that receives it. A completion for a tracker that has
no read outstanding and beats for a slot that expects none are errors. The properties are these.

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
   * - Ownership
     - A slot is allocated only when granted to the allocating channel, a unit is in at most one slot,
       a die has at most one read outstanding, and a data-out is sent only while no read is
       outstanding and the cache register holds the data-out's operation.
   * - Data
     - A streamed slot holds the data of its own tag and unit (the cache register's operation at the
       data-out, carried through the channel's landing order).
   * - Order
     - A command's units stream in unit order. A slot has ``is_next`` exactly when its unit is the
       table's next unit. The reserved slot only ever holds a next unit. A completion follows the
       last unit and is posted once. The pick grants no tracker while an eligible tracker of the
       same channel holds an older operation.
   * - Deadlock
     - From every reachable state a state in which every command has completed can be reached
       (Rumur ``liveness``), which covers hangs and endless request loops.

The pick's assertion restates the rule by which the model picks, so it cannot fail while the pick is
the one above. It shows where the pick by last grant departs from it (``PICK_BY_LAST_GRANT`` below)
and guards later changes of the pick.

Cycle model
-----------

The cycle model is one rule per clock edge. Its inputs in each cycle are an allocation from
``landing``, a landed slot, a reserved-slot request, the table write of a new command and
``strm_tready``. It has three ordinary slots and the reserved slot, each with its tag and unit,
``is_next`` and landed bit, and the completion table's next-unit field for two tags. The workload is
command 0 with three units, command 1 with two, and command 2 with one unit that reuses tag 0 after
command 0 completes.

The table is the single-port SRAM of the plan behind a wrapper that registers its inputs. An access
granted in cycle t is performed at the end of cycle t+1, and read data is used in cycle t+2. The
stream reads each unit in two reads (128 in the design), and its chosen-unit register is loaded
while the current unit streams.

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
   * - Lost unit
     - A valid slot whose unit has been released (its predecessor's successor search has run) has
       ``is_next`` set, unless its own lookup is still in flight.
   * - Order
     - A slot's first read happens only after the last read of its predecessor, and only when it is
       landed and next. ``is_next`` is set only for the released unit or the unit being read.
   * - Table
     - The next-unit field equals the released count of the tag's current command, except while a
       write is in the pipeline. A lookup answer finds its slot still held by the same unit.
   * - Reserved slot
     - The reserved slot is granted only to the next unit of a command.
   * - Rate
     - When a unit's last read goes out and the next unit of the same command has landed and has its
       lookup answer, a unit is in the read stage in the next cycle.
   * - Deadlock
     - Every command can still complete from every reachable state.

Runs
----

The figures are from one ``make model`` on commit b28b002, with four threads while other jobs ran on
the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 1,673,228
     - 113 s
     - No error
   * - Message model, one tracker per channel, age binding
     - 436,734
     - 22 s
     - No error
   * - Cycle model
     - 134,698
     - 148 s
     - No error

The whole ``make model`` took 5 min 11 s. Each run has its own five-minute limit, and the longest
took 148 s. Most of the time goes into the liveness proof, which Rumur runs on one thread. States
are 479 bits in the message model. With the pick by last grant the same checks on commit 2e8ee51
took the message model through 2,764,685 states and also passed. The one-tracker run is the same
under both picks, since one tracker leaves the pick no choice.

Broken variants
~~~~~~~~~~~~~~~

Each switch below is a constant at the top of its model, off in ``make model``. A message model run
here is the model of ``make model`` on commit b28b002 with only the named constants changed, the
timeout included, and the same Rumur and compiler settings. One run was made for each. Where the
result is a failed assertion, the state count is the number explored up to the error, which changes
from run to run with the order in which the threads reach it. A deadlock is found by the liveness
proof after the whole state space has been explored.

.. list-table::
   :header-rows: 1

   * - Model and switch
     - Result
     - States
   * - Message, ``PICK_BY_LAST_GRANT``
     - Older eligible operation passed over, scenario 2
     - 263
   * - Message, ``RESERVED_PREGRANTED`` (R4)
     - Deadlock in scenario 0
     - 1,105,508
   * - Message, ``CACHE_END_SKIPPED``
     - Data-out for a page that is not in the cache register, scenario 3
     - 792
   * - Message, ``REQUEST_BY_AGE``
     - No error
     - 1,663,718
   * - Message, ``REQUEST_BY_AGE`` on commit 2e8ee51 (pick by last grant)
     - Deadlock in scenario 0
     - 2,752,461
   * - Message, ``ASKED_UNIT_TAKES_PREGRANT``
     - Deadlock in scenario 0
     - 2,875,752
   * - Message, ``CACHE_END_WAITS``
     - No error (a tracker for every die never holds a head back)
     - 1,673,228
   * - Message, ``TRACKERS`` = 1, ``BIND_BY_AGE`` and ``CACHE_END_WAITS``
     - Deadlock in scenario 3
     - 436,734
   * - Message, ``TRACKERS`` = 1 without ``BIND_BY_AGE`` (first untracked die with a queued
       operation)
     - Deadlock in scenario 2
     - 761,099
   * - Message, ``TRACKERS`` = 1, ``BIND_BY_AGE`` on the age of queued operations only (a die's open
       operation counts as none)
     - Deadlock in scenario 2
     - 779,855
   * - Cycle, ``LOOKUP_ASSIGNS``
     - Released unit lost
     - 361
   * - Cycle, ``LOOKUP_BEFORE_WRITE``
     - Released unit lost
     - 9,568
   * - Cycle, ``SEARCH_AT_FIRST_READ`` off (the plan's timing)
     - Gap between units of one command
     - 6,627
   * - Cycle, the plan's timing without the rate check
     - No error
     - 108,133

The cycle model has not changed since its rows were taken, and they were not run again. The two
lookup variants fail with either release timing. ``REQUEST_BY_AGE`` no longer fails, as explained
under Findings.

Findings
--------

Four of the counterexamples are faults or gaps of the plan (the first of them only under a pick by
last grant), and the rest confirm that the models catch the faults put in on purpose.

Reserved slot request (plan silent, needs a rule)
  The plan says that a channel asks for slot 15 with the tag and unit of a data-out candidate, but
  not which one. We chose that after a refusal the channel names the candidate of the next tracker in
  round-robin order from the refused one. Asking with the pick's oldest candidate instead hung while
  the model's pick ranked by last grant: a refusal changes no grant, so the same refused unit was
  asked for again and again while the next unit on the channel's other die never was. Ranked by
  arrival it no longer hangs. The oldest unstreamed unit of the block is next in its command, and
  when it is a data-out candidate no tracker of its channel holds an older operation, so its channel
  names it. Both rules pass, and the round robin stays.

Pre-grant during a request (plan silent, needs a rule)
  When a slot is pre-granted to a channel while its request is outstanding, the named unit can go out
  with the pre-grant and then be granted slot 15 as well. Slot 15 is then held by a channel with no
  unit for it, and the next unit of another command hangs. A unit named in an outstanding request
  waits for the answer.

Fewer trackers than dies (plan's rule wrong)
  The plan's argument that landing cannot deadlock needs a tracker for every die. With ``DIES`` below 8
  the trackers can all be bound to dies whose page holds units that are not next and have no slot,
  while unit 0 sits on a die without a tracker. Trackers never free, because their records are not
  empty. Binding by the age of the queued operation alone is not enough, because the older operation
  may still be open in the splitter. The rule that passes is in the decisions below. It needs an
  arrival stamp in every queue entry and open operation. As first written, the rule still hung in
  scenario 3: the tracker of die 0 had A0 in its cache record and A1 in its page record, A2 was held
  back behind B0, and in ``CACHE_READY`` it waited for a head instead of sending a cache end, so it
  never drained and B0 never got a tracker. A tracker whose head is held back now sends the cache
  end.

Stream gap between units of one command (plan's timing wrong)
  With ``is_next`` set when the unit before finishes streaming, the successor of the streaming unit
  is never deliverable while that unit streams, so it cannot be chosen ahead. Every unit boundary
  inside one command then leaves at least one cycle without a read, against the interface rule that a
  waiting unit starts on the cycle after the previous unit's last beat. A long command streams at
  under one unit per 128 cycles. Releasing the successor at a unit's first read removes the gap, and
  the cycle model passes with it.

Pick by arrival (plan's rule, now modelled)
  The pick by arrival passes every property in all four scenarios. The pick by last grant passed
  them as well, so in the model the order in which a channel sends its commands decides neither
  ownership, data, unit order nor completion. Only the pick's assertion tells the two apart. With
  ``PICK_BY_LAST_GRANT`` it fails in scenario 2: B0 opens on die 1, A0 on die 0, and A1 on die 1
  closes B0's operation, so both trackers of channel 0 hold an array read. The pick by last grant
  starts at tracker 0 and sends A0's read ahead of B0's, which arrived first.

Deliberate faults caught
  The reserved slot pre-granted like the others hangs in the R4 scenario. A missing cache end is
  caught at the data-out. Lookup results that clear ``is_next``, and a lookup that reads the table
  ahead of the write of the same cycle, both lose a released unit, so the plan's delivery hazards are
  needed as written.

Bench cases
-----------

Each counterexample becomes a directed case of the testbench. Sizes are the design's.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - Reserved slot after refusal
     - Command B of one unit on die 0 of channel 0 with a long read. A0 queued behind it on die 0,
       A2 and a later unit of A on die 1 of channel 0, and enough units of A on other channels to fill
       every ordinary slot. Die 1 of channel 0 is ready with its later unit of A when B's read
       completes and die 0 issues its cache read.
     - B0 and then A0 get slot 15. Every unit of A streams in order and both completions are posted.
   * - Pre-grant during a request
     - Channel 0 asks for slot 15 for A0 while B's last unit finishes streaming, so B's slot is
       pre-granted to channel 0 before the check answers. A1 is on another channel and every other
       slot holds a later unit of A.
     - A0 is sent once, every unit of A streams in order, and no slot stays granted without a
       unit.
   * - Fewer trackers than dies
     - Build with ``DIES`` = 4. One-unit commands first occupy the trackers of dies 0 to 3 of channel 0.
       Then a command has unit 0 on die 4 and its later units in merged pages on dies 0 to 3, more
       than the free ordinary slots (the seven idle channels hold seven pre-grants).
     - All units stream in order. Under the plan's binding rule this case hangs.
   * - Held-back head
     - Build with ``DIES`` = 4 and ``cache_en`` set. The four trackers of channel 0 each hold two
       operations on their die (one in the cache register, one in the page register), an untracked die
       then gets unit 0 of a new command, and each tracked die then gets a third operation.
     - Each tracked die sends a cache end after its first operation's data-outs, its tracker frees,
       and unit 0 streams.
   * - Back-to-back units
     - A command of eight units whose unit 0 lands last, with ``strm_tready`` held high.
     - ``strm_tvalid`` stays high from the first beat of unit 0 to the last beat of unit 7, 1,024
       beats in 1,024 cycles.
   * - Lookup against the next-unit write
     - Unit k+1 of a command is allocated at offsets from 4 cycles before to 4 cycles after the first
       read of unit k, with an allocation for another channel in the cycle before.
     - Unit k+1 streams right after unit k. An assertion in ``delivery`` that ``is_next`` never
       falls while a slot is held does not fire.
   * - Tag reused at once
     - A tag is reused as soon as its completion is taken, with unit 0 on an idle die with a short
       read time.
     - Unit 0 of the new command is next at allocation and streams.
   * - Cache end
     - Two operations for one die back to back with ``cache_en`` set and nothing after them.
     - A cache end follows the last data-out of the first operation and precedes the data-outs of
       the second.
   * - Timeout on the slow die
     - As in the R4 case, with the die holding unit 0 held busy past ``READY_TIMEOUT``.
     - Unit 0 retires through slot 15 as an error unit, the other units stream in order, and the
       completion has ``err`` set.
   * - Array reads in arrival order
     - One unit on a die of high number, then one on a die of lower number of the same channel,
       both dies idle, with ``ch<c>_cmd_ready`` low until both are queued.
     - The first unit's array read goes first (``test=pick_order`` in Cowbell-FRS verification,
       Runs).

Decisions for the plan
----------------------

The plan does not state these rules. Both models depend on them, and the plan adopts them.

Trackers and the command link:

- In ``PAGE_READY`` a cache read keeps the cache record and the units already sent from it, and loads
  the head into the page record. Only in ``CACHE_READY`` does a cache read move the page record into
  the cache record. Read literally, the plan's two sentences either drop the cache record or send its
  units again.
- After a timeout the cache record is retired from its next unsent unit. Data-outs already sent land
  as usual. A completion that arrives later for the failed die is dropped and counted as
  ``rb_unexpected``.
- A ``FAILED`` tracker whose records, head and queue are empty frees like an idle one when ``DIES``
  is below 8.
- With ``DIES`` below 8 a free tracker binds to the untracked die whose oldest operation (queued or
  still open in the splitter) arrived first. A tracker takes no head that is younger than that
  operation, and a drained tracker gives its die up for it. A tracker in ``CACHE_READY`` whose head is
  held back this way sends a cache end.

Slots:

- A request for slot 15 names one data-out or error-unit candidate. After a refusal the channel
  names the next tracker's candidate in round-robin order from the refused one.
- Landing refuses a request while slot 15 holds a unit, and the channel asks again.
- A unit named in an outstanding request does not take a pre-grant until the answer arrives. A
  granted slot 15 is used for exactly that unit, also across a cache read issued before its
  data-out, and for its error unit after a timeout.
- The table's next-unit field is the next unit to be released, and the slot 15 check compares with
  it.
- A freed ordinary slot may be pre-granted to any channel that holds none. The models try every
  choice, so the order is free.

Delivery and the table:

- The completion search and the next-unit write run at a unit's first read. The completion is still
  posted after the last read of the command's last unit.
- The table port serves, in this order, the next-unit write, the allocation lookup, the slot 15
  check and a new command's write.
- ``delivery`` takes an allocation only in a cycle in which its lookup gets the table port. A lookup
  therefore answers two cycles after its allocation, always before its slot can be freed.
- ``tbl_ready`` is high only in a cycle in which the new command's write gets the table port, and
  the splitter writes the command's first queue entry after that transfer.
- A lookup answer only sets ``is_next``.
- With no unit chosen, the choice goes straight to the read stage. ``strm_tready`` low holds the read
  stage and the release of the successor.
- Landing has one slot 15 check in flight at a time.

Left out
--------

The message model leaves out two-plane operations, ``cache_en`` off, tag reuse, wrong beat counts
and ``dat_err``, queue depths above two and the window of four open operations (four dies never fill
it). A unit lands in one step rather than beat by beat, the stream is always ready, and the die
queue refills the head at once. ``DIE_FAILED`` is never cleared, so a late completion after a
clear and a new read is not modelled. At most one die times out per run, and only die 0 in scenarios
0 and 1. Operation numbers stand for the arrival stamps and never wrap, so the design's 6-bit stamps,
the age hold in the splitter, the mark of a held operation 63 openings old, the arbiter's order
counts, the head stamp lookup in the die queues and the cycle by which the arbiter's ages lag are
not modelled. The scenarios fix the placement and the order of the descriptors. Timing is free, but
placements that no scenario lists are not explored.

The cycle model leaves out the channels and trackers (units are allocated in any order, which covers
every order the trackers can produce), more than one slot 15 requester, the landing banks and their
write priority, the read data path and output stage, and the completion port. A unit takes two reads
instead of 128, so a lookup, a check and a stream overlap more often than in the design. Landing
comes at the earliest one cycle after allocation. The table keeps only the next-unit field, so
``count_m1`` and the error bit are not modelled.

The liveness property asks only that completion remain reachable. A choice that the models leave
free, such as the channel that receives a freed slot, is taken in the way that completes, so
starvation by an unfair arbiter would not be reported.
