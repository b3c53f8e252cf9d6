Cowbell-FRS plan
================

Cowbell-FRS is the read scheduler and page reassembly block of a PCIe Gen5 SSD controller. It queues 4 KiB
read descriptors as page operations for 64 dies (eight ONFI channels of eight dies at 2400 MT/s), issues
array reads, cache reads, cache ends and data-outs to the eight channel sequencers, lands the decoded
units in a striped landing buffer and streams every command's units in order. It is one flat block in
ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C), with 13 SRAM macros. The specification's first
estimate was about 50,000 cells. The planned size is the synthesized count at ``DIES`` = 4, 90,983
cells, since no value of ``DIES`` comes nearer (the sweep is in ``runs/dies_choice.rst``). What the
ports and registers show is in the interface specification; this note covers the inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Job
     - Memory
     - Clock region
   * - ``splitter``
     - 1
     - Descriptor input, window of four open page operations, merge and pair, queue writes, table writes
     -
     - front
   * - ``die_queue``
     - 4
     - 16 rings of 16 entries for the dies of a channel pair, head refill of the trackers
     - ``sram_256x64``
     - front
   * - ``chan_arb``
     - 8
     - ``DIES`` trackers, one-cycle pick, cache read sequencing, slots, ready timeout, command and
       completion links
     -
     - channel c
   * - ``landing_port``
     - 8
     - Landing link input, beat buffer, slot order of the channel's data-outs
     -
     - channel c
   * - ``landing``
     - 1
     - Slot allocation, bank gather registers, bank writes and stream reads
     - eight ``sram_256x256``
     - land
   * - ``delivery``
     - 1
     - Completion table, deliverable units, in-order streaming, completions
     - ``sram_256x64``
     - deliver
   * - ``ring_node``
     - 1
     - Ring packets on ``ring_clk``, four-phase handshake into the core
     -
     - ring
   * - ``regs``
     - 1
     - Configuration and status registers, handshake receiver
     -
     - always on
   * - ``clk_ctrl``
     - 1
     - Core reset synchronizer and stretch, coarse clock gates and their enables
     -
     - always on

Wrappers keep the kit out of the logic: ``sram_256x64`` (fakeram_256x64), ``sram_256x256``
(fakeram7_256x256), ``clock_gate`` (an ASAP7 ICG cell), ``sync_2ff`` and ``reset_sync``. The package
``cowbell_pkg`` holds the field layouts. The top is ``cowbell``, with parameters ``DIES`` (trackers per
channel, 4 to 8, default 4) and ``RING_NODE`` (default 1). ``DIES`` is the value within 4 to 8 whose
synthesized count comes nearest the specification's 50,000 cells. The bench runs at 4 and at 8.

Data flow
---------

A descriptor is registered at the north edge and compared with the four open page operations of the
splitter. The merge rules are in the interface specification. A closed operation is written as one
64-bit entry to the die queue of its channel pair. Entries of a die leave in arrival order.

Each ``chan_arb`` holds ``DIES`` trackers. With ``DIES`` = 8 tracker d serves die d. With fewer, trackers
bind to dies in the arrival order of their operations (see Fewer trackers than dies below). A tracker
keeps the die's state, a head register with the die's next operation, a page record (the operation in
the page register) and a cache record (the operation in the cache register, with the units still to
send).

The pick chooses one command per cycle for the channel, from at most one candidate per tracker, by
age: whatever the candidates, the tracker whose oldest operation (its cache record, else its page
record, else its head) reached the block first wins. Eligibility, age, grant, command register load
and tracker update happen in one cycle. The command register loads when it is empty or when
``ch<c>_cmd_ready`` takes its command, so the incoming ready drives the load enable directly.

Every operation takes a stamp when it opens in the splitter (see Arrival stamps below). It enters its
tracker's order with its refill into the head register and leaves with the last unit of its cache
record, so a tracker holds at most three, in arrival order. For each pair of trackers the arbiter
counts, for each operation of the first, the operations of the second that are older. A refill sets
the count of the new operation from its stamp against those of the other tracker's operations, and
adds one to the counts of the other tracker's younger operations. A retire shifts or lowers the
counts. The pick reads whether the first count is zero straight from the registers. At most one
refill and one take happen in a channel's cycle. An operation therefore ranks by when it reached the
block, whatever its tracker held at the time, and refills may return in any order.

Tracker states and candidates:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Candidate
     - Next state
   * - ``IDLE``
     - Nothing in the die
     - Array read of the head
     - ``ARRAY_BUSY``
   * - ``ARRAY_BUSY``
     - Array read outstanding
     - none
     - ``PAGE_READY`` on its completion
   * - ``PAGE_READY``
     - The page record's data is in the cache register; it becomes the cache record
     - Cache read of the head when ``cache_en`` and the head is valid; else a data-out of the cache
       record; ``IDLE`` once all are sent
     - ``CACHE_BUSY`` after a cache read
   * - ``CACHE_BUSY``
     - Cache read or cache end outstanding
     - none
     - ``CACHE_READY`` on its completion
   * - ``CACHE_READY``
     - Cache record readable, page record in the page register (absent after a cache end)
     - Data-outs of the cache record; when none are left, a cache read of the head if it is valid,
       else a cache end once the die's queue is empty or its head is held back (fewer trackers than
       dies) and no refill is outstanding, else wait; with no page record, ``IDLE`` once all are sent
     - ``CACHE_BUSY``
   * - ``FAILED``
     - ``DIE_FAILED`` bit set
     - Retire the next unit as an error unit
     - ``IDLE`` when the bit is cleared

A tracker enters ``ARRAY_BUSY`` or ``CACHE_BUSY`` when its command is picked. It ends the command
only on a done bit for its die taken after the cycle in which ``ch<c>_cmd_valid`` and
``ch<c>_cmd_ready`` transferred the command. A done bit taken in or before that cycle is ignored and
sets ``EVENTS.rb_unexpected``, as for a die with no command outstanding.

A cache read moves the page record into the cache record and the head into the page record. A cache
end moves the page record into the cache record and leaves the page record empty. The head is refilled
when its array or cache read is picked. Data-outs of an operation go in unit order, the first plane's
units before the partner plane's. A data-out needs a landing slot: the channel's pre-granted slot, or
the reserved slot granted for exactly that unit. Error units take slots by the same rules and send
nothing on the command link.

The ready timeout counts ticks of 256 cycles while a tracker is in ``ARRAY_BUSY`` or ``CACHE_BUSY``,
from the pick, so a wait for ``ch<c>_cmd_ready`` counts too. When it reaches ``READY_TIMEOUT`` the
die enters ``FAILED``. Its cache record, page record, head and queued operations are then retired in
that order, unit by unit, as error units. Records are kept of every data-out the die still owes, so
order and completions hold.

A landing port registers each beat at the south edge and keeps up to six beats in a buffer. Word w of
a unit in slot s lands in bank w mod 8 at row 16s + w/8, so successive words go to successive banks. A
port asks for the bank of its next word only once it holds all of that word's beats: four, or fewer
when the unit ends inside the word. The bank's gather register is granted to one port for one word,
and the port sends the word's beats one a cycle from the cycle after the grant. The register writes
the word to the SRAM in the cycle after its last beat, or one cycle later when a stream read has the
bank, since stream reads have priority over bank writes. A gather register is therefore held only
while a word moves into it, and a slow or pausing decoder holds no bank. Only a 64-bit beat, the
word's slot and index and a few control bits rise from each port to the banks, and one grant bit
returns.

A port asks for the next word's bank in the cycle in which the last beat of its current word leaves,
so a port whose decoder keeps up moves one beat a cycle. Six beats are the smallest buffer that keeps
that rate: a beat waits for the rest of its word, for the grant and for the beats ahead of it, and
``dat_ready`` is decided two cycles before a beat reaches the buffer, when the grant of the next word
is not yet known. The last beat of a word counts as held while it is in the input register, so the
grant can come in the cycle after that beat's transfer.

A unit counts as landed once the first beat of its last word is in a gather register. The other beats
of that word follow in the next three cycles and are written long before the stream reads the word,
the last of the unit's 128 reads. A unit of the wrong length is streamed as zeros and never read, so
its port lands it in the cycle after its last beat reaches the input register, without waiting for
its words to reach the banks. Otherwise a last word of one to three beats would wait for the four
beats of the word ahead to drain, and stream up to 12 cycles after its last beat. The port still
writes the unit's words. At most two of them are left in the port by then, and each waits for at most
seven other ports' words at its bank, so they are written well before the stream's 128 beats of zeros
free the slot.

The delivery unit keeps per slot the tag, unit index, whether the unit is next in its command
(``is_next``) and whether it has landed. ``is_next`` is looked up in the table when the slot is
allocated, and is set for a waiting slot when the unit before it finishes streaming. A slot that is
landed and next is deliverable. Delivery streams one unit as 128 reads, one bank a cycle, chooses the
next deliverable unit while the current one streams, frees the slot after its last read and posts a
completion after a command's last unit. Completions wait in a queue of four entries behind the
completion register. A unit starts only while the queued completions and the units started but not
finished number fewer than four, so a started unit's completion always finds an entry; with
``cpl_ready`` low the stream therefore stops once five completions wait.

Landing slots
-------------

The buffer holds 16 unit slots. Slots 0 to 14 are pre-granted, at most one held unused by each
channel, so the pick never waits on a shared allocator. Slot 15 is never pre-granted. A channel with no
pre-granted slot asks for it with the tag and unit of a data-out candidate; ``landing`` asks the
table for the tag's next unit and grants the slot only when the two agree. Queues keep arrival order,
so the oldest unstreamed unit is next in its command and at the head of its die, and with a tracker
for every die it can always take slot 15. With fewer trackers the binding rules below see to it that
the die holding that unit gets a tracker. Landing therefore cannot deadlock.

Arrival stamps
--------------

Every operation takes a 6-bit stamp from its channel's count when it opens in the splitter, and the
stamp travels in the queue entry. The arbiter compares ages, the channel's next stamp minus an
operation's stamp, which are exact while no operation that is still open, waiting or queued is more
than 63 openings old. The arbiter flags its channel when such an operation reaches an age of 60, and a
unit that would open an operation on that channel then waits in the splitter's decision stage. While
it waits, the idle close may also close the open operation of the unit's own die, since that may be
the oldest one.

The hold stops the descriptor port for every channel, since the splitter takes units in order, so a
channel holds about 60 operations that wait behind its oldest one before intake stops. The flag that
forms the hold runs from the die queues' head stamps through the arbiter to the splitter's hold
register in one cycle.

A refill is at most 62 openings old when it reaches its tracker. It was at most 61 while its ring
showed its stamp, and the read and the refill take three more cycles, in which the channel's region
keeps running because the tracker is waiting for the refill. An operation held by a tracker may grow
older than 63 openings, for example while a die waits a long time for a slot. The arbiter keeps the
stamps of each tracker's operations and marks one old in the cycle its age reaches 63, before the
count wraps. A marked operation is older than every refill, and an unmarked one is ranked by its
exact age.

Each ring of ``die_queue`` keeps the stamp of its head entry. A write into an empty ring sets it. After
a refill read the ring reads its next entry once more to learn the new head's stamp, ahead of other
refill reads, and shows ``head_known`` low until the answer arrives. In between it keeps the old stamp,
which is older than the true one, so the age check stays on the safe side.

Fewer trackers than dies
------------------------

With ``DIES`` below 8 the trackers follow the arrival order of page operations. A die's oldest
operation is its queue head, else its operation waiting in the splitter's write register, else its
open operation. The rules are these:

- A free tracker binds to the untracked die whose oldest operation arrived first.
- A tracker takes no head (asks for no refill) while an untracked die has an older operation.
- A tracker whose state is ``IDLE`` or ``FAILED``, with no head, records, refill or pending timeout,
  frees when its die has no operation left, or when an untracked die has an older one.
- A tracker in ``CACHE_READY`` with a page record whose head is held back by the second rule sends a
  cache end instead of waiting for the head, so it can drain and free.

The rules compare the ages of the dies' oldest operations. While an untracked die's head stamp is not
known, no tracker binds, takes a head or frees for an older operation, and a tracker takes no head
while its own ring's head stamp is unknown. A tracker whose die has no operation left frees at once.
The arbiter registers the ages of its eight dies and takes its decisions from them a cycle later. Any
operation opened in the meantime is younger than all of them and an untracked die keeps its oldest
operation, so a decision taken late is still correct. A cache end decided from the held-back head is
registered once more to keep it out of the pick's cycle. With ``DIES`` = 8 none of this binding logic
is built. The layout is made at ``DIES`` = 4.

Internal links
--------------

Every link between units of different clock regions is a valid/ready pair. A unit ANDs its own
``clk_run`` into every ready it gives, so nothing is taken while its clock is stopped, and it holds a
valid until it is taken. Fields use the layouts of ``cowbell_pkg``.

Queue entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``tag``
   * - 15:8
     - ``first`` (unit index of the first unit)
   * - 19:16
     - ``mask`` (``upos`` values present; units are consecutive in both)
   * - 21:20
     - ``plane``
   * - 33:22
     - ``block``
   * - 42:34
     - ``page``
   * - 43
     - ``pair``
   * - 45:44
     - ``plane2``
   * - 53:46
     - ``first2``
   * - 57:54
     - ``mask2``
   * - 63:58
     - ``stamp`` (arrival stamp)

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Meaning
   * - ``splitter``, ``die_queue`` q
     - ``wr_valid``, ``wr_ready``, ``wr_die[3:0]``, ``wr_entry[63:0]``; ``full[15:0]`` back
     - Write a closed operation for local die {channel bit 0, die}; ``full`` counts writes in flight
   * - ``splitter``, ``delivery``
     - ``tbl_valid``, ``tbl_ready``, ``tbl_tag``, ``tbl_count_m1``
     - New command on its unit 0; the splitter offers no queue write while a table write waits, so
       delivery knows every tag before any of its units can land
   * - ``die_queue``, ``chan_arb``
     - ``nonempty[7:0]``; ``ref_req[7:0]`` back; ``ref_valid``, ``ref_ready``, ``ref_die[2:0]``,
       ``ref_entry[63:0]``
     - ``ref_req[d]`` is high while the tracker of die d wants its next operation; it drops in the
       cycle after the entry is taken. ``nonempty[d]`` falls when the read of the die's last entry is
       issued, so a tracker keeps its own record of a refill in flight
   * - ``splitter``, ``chan_arb``
     - ``stamp_next[5:0]``, ``pending_valid[7:0]``, ``pending_die[2:0]``, ``pending_stamp[5:0]``;
       ``stamp_hold`` back
     - The channel's next stamp, and the operations not yet in a queue (slots 0 to 3 the open
       operations, 4 to 7 the queue write registers); ``stamp_hold`` stops new operations on the
       channel
   * - ``die_queue``, ``chan_arb``
     - ``head_stamp[7:0][5:0]``, ``head_known[7:0]``
     - Stamp of each ring's head entry, and whether it is up to date
   * - ``chan_arb``, ``landing``
     - ``pg_valid``, ``pg_slot[3:0]`` (landing to channel)
     - The channel's pre-granted slot, held until used
   * - ``chan_arb``, ``landing``
     - ``rs_req``, ``rs_tag``, ``rs_unit``; ``rs_done``, ``rs_grant`` back
     - Request for slot 15 and its answer
   * - ``chan_arb``, ``landing``
     - ``do_valid``, ``do_slot``, ``do_tag``, ``do_unit``, ``do_error``
     - A data-out or error unit was picked for the slot; the pre-grant is used up
   * - ``chan_arb``, ``landing_port``
     - ``lp_push``, ``lp_slot``
     - Slot of a data-out sent on the command link, in order
   * - ``landing_port``, ``landing``
     - ``wd_valid``, ``wd_slot``, ``wd_word[6:0]``; ``wd_grant`` back
     - The port holds every beat of word ``wd_word`` of the unit in slot ``wd_slot``, for bank
       ``wd_word`` mod 8; the grant is registered
   * - ``landing_port``, ``landing``
     - ``bt_valid``, ``bt_data[63:0]``, ``bt_last``, ``bt_end``, ``bt_error``, ``bt_zero``
     - Beats of a granted word, one a cycle from the cycle ``wd_grant`` is high; ``bt_last`` on the
       word's last beat; with its first beat, ``bt_end`` when the word ends the unit, with the unit's
       error kinds
   * - ``landing``, ``delivery``
     - ``al_valid``, ``al_slot``, ``al_tag``, ``al_unit``
     - Slot allocated to a unit
   * - ``landing_port``, ``landing``
     - ``zu_valid``, ``zu_slot``
     - The unit in slot ``zu_slot`` has ended with the wrong length and is landed, to be streamed as
       zeros
   * - ``landing``, ``delivery``
     - ``ld_valid``, ``ld_slot``, ``ld_error``, ``ld_zero``
     - Slot landed (at the first beat of its last word into a gather register, at the port's
       ``zu_valid`` for a unit of the wrong length, or at once for an error unit)
   * - ``landing``, ``delivery``
     - ``nx_req``, ``nx_tag``; ``nx_done``, ``nx_unit`` back
     - Next unit of a tag, for the slot 15 check
   * - ``delivery``, ``landing``
     - ``rd_valid``, ``rd_bank``, ``rd_row``; ``rd_data[255:0]`` two cycles later
     - Stream read
   * - ``delivery``, ``landing``
     - ``fr_valid``, ``fr_slot``
     - Slot free after its last read
   * - units, ``regs``
     - event pulses, configuration levels
     - ``regs`` is always on, so any running unit may pulse it

Delivery hazards
~~~~~~~~~~~~~~~~

- A table lookup for a newly allocated slot can return before an update for the same tag is written.
  ``is_next`` is therefore only ever set (by the lookup or by the completion search), and cleared when
  the slot is freed, and the table's write of a new next unit is ordered before any later lookup.
- A landed slot whose unit is not next waits. Its predecessor has a slot or will get one, because the
  predecessor is older and queues keep arrival order.

Rules from the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models (see the model check notes) forced these rules, which the plan adopts:

- In ``PAGE_READY`` a cache read keeps the cache record and the units already sent from it, and loads
  the head into the page record. Only in ``CACHE_READY`` does a cache read move the page record into
  the cache record.
- After a timeout the cache record is retired from its next unsent unit. A completion that arrives
  later for the failed die is dropped and counted as ``rb_unexpected``.
- A request for slot 15 names one data-out or error-unit candidate. After a refusal the channel names
  the next tracker's candidate, in round-robin order from the refused one. A unit named in an
  outstanding request takes no pre-grant until the answer arrives, and a granted slot 15 is used for
  exactly that unit, also after a cache read or a timeout.
- Landing refuses a request while slot 15 holds a unit, and has one check in flight at a time.
- The table's next-unit field is the next unit to be released. The completion search and the
  next-unit write happen at a unit's first read, so a waiting successor starts without a gap. The
  completion is still posted after the last read of the command's last unit.
- A lookup answer only sets ``is_next``, and every lookup is ordered after any next-unit write that
  was issued before it.
- With ``DIES`` below 8 a free tracker binds to the untracked die whose oldest operation arrived
  first, a tracker takes no head younger than that operation, and a drained tracker gives its die up
  for it. A tracker whose head is held back this way ends its cache read sequence with a cache end.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

Modes are ``func`` and ``shift`` (scan shift at 100 MHz, ``scan_en`` = 1, ``test_mode`` = 1).

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are synchronized in their own domains by ``reset_sync``. All logic
uses synchronous reset, because ASAP7 scan flip-flops have no asynchronous reset. ``clk_ctrl``
stretches the core reset to at least 40 cycles after the pin rises. The ring's synchronizer
then sees every core reset (40 ns is four ring periods), ends the access in flight with an error and
lowers its request. The synchronized core reset is ORed into every gate enable, so stopped subtrees
are reset too. The synchronizers have no test-mode bypass. Every reset is synchronous and both
stages are scan flip-flops, so the chains control each reset directly. A bypass multiplexer, as
synthesis mapped it, let the raw ring reset pin reach the ring node's registers in the functional
mode through the consensus term of its two inputs.

Crossing
~~~~~~~~

Register accesses cross by a four-phase level handshake. The ring node raises ``req`` with ``write``,
``addr`` and ``wdata`` stable; ``regs`` sees it through ``sync_2ff``, performs the access once, and
raises ``ack`` as it loads ``rdata`` and ``error``; the node takes the response word after its own
``sync_2ff`` and lowers ``req``; ``regs`` lowers ``ack`` when it sees ``req`` low; the node sends its
response once it sees ``ack`` low. Each domain's reset is also synchronized into the other. After a
reset ``regs`` takes no request until it has seen ``req`` low, so an access is never performed twice.
Nothing else crosses.

A core reset leaves ``ack``, ``rdata`` and ``error`` as they are, so the response word never changes
while the node may take it. The node settles the response's type only when it sees ``ack`` low.
``ack`` falls two core cycles or more after ``req``, and the core reset's path to the node's
synchronizer is bounded to one core period, so a core reset that came before the node took the
response word is seen by then. Every access that a core reset meets is therefore answered with an
error, and a write that the reset undoes is never answered as done. Waiting for ``ack`` low adds about
three ring cycles to each access.

Clock gating
~~~~~~~~~~~~

Synthesis infers register-level clock gates. On top of them ``clk_ctrl`` stops whole subtrees near the
root with eleven gates: one for each channel region (``chan_arb`` and ``landing_port``), one for the
front (``splitter`` and die queues), one for ``landing`` and one for ``delivery``. Each region reports
``busy``. The enable of a region is registered one cycle ahead as the OR of the core reset, ``gate_en``
low, the region's ``busy`` and every valid into the region (ports included). Its registered value is
the region's ``clk_run``, which is high exactly when the next edge reaches the region. ``test_mode``
opens every gate through its test enable.

Clock tree
~~~~~~~~~~

The eleven coarse gates stand at the die centre, where the tree's root is, and each drives its
region's subtree. The tree builder works to 62 ps at SS and 30 ps of skew. The SRAMs' clock pins are
taken off before the tree and each is then clocked beside the leaf net that clocks most of the
registers at its inputs, by a buffer of its own. B0 freezes the tree and limits transitions to 90 ps,
so after the tree every net is checked at SS on placement wires: a buffer whose net reads over 70 ps
takes a stronger cell, a clock gate over 60 ps likewise, and a net between tree buffers that still
reads over 80 ps with a BUFx24 gets a second BUFx24 beside the first that takes part of its sinks,
again on the new nets while one reads over 80 ps, so that each sink keeps its number of stages. The
landing region's first net, five sinks over 275 um, ends as three nets of at most 134 um. Tree nets that span over 100 um route at double width and
spacing on M4 to M7.

Scan
~~~~

Full scan in 16 chains: 15 on ``core_clk`` and one on ``ring_clk``, stitched by placement. No chain ends on
the first stage of a synchronizer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
     - Address
   * - Die queues
     - fakeram_256x64
     - 4
     - 16.72 x 42.00
     - {local die, ring entry}
   * - Completion table
     - fakeram_256x64
     - 1
     - 16.72 x 42.00
     - tag
   * - Landing banks
     - fakeram7_256x256
     - 8
     - 33.25 x 84.00
     - 16 x slot + word / 8

The macros read in one cycle: read data is valid after the edge that samples the address. Each
wrapper registers its inputs, so every SRAM input comes from a register next to its pins, and read data
is available two cycles after the request. The kit's simulation models OR each write into the old
word, so the wrappers come with the project's own model with plain overwrite. The macros' views are
typical only, so timing through them carries a 10% derate and figures that rest on them are estimates.

Sizes
-----

- Queue depth: 16 operations per die times 16 dies per channel pair is 256 entries, one 256x64 SRAM for
  each pair.
- Table: 256 tags times one 64-bit entry is one 256x64 SRAM.
- Slots: a unit is 4 KiB, 128 words of 32 bytes. Sixteen slots are 2,048 words, 256 rows in each of
  eight 256x256 banks. With one pre-granted slot per channel (8), the reserved slot and seven slots
  for landed units waiting to stream, 16 is the smallest power of two.
- Stream rate: 128 words a unit at one word a cycle is 128 cycles a unit, 7.2 GB/s of stream
  against eight channels of 2.4 GB/s.
- Landing rate: each port can move one 64-bit beat a cycle, four cycles a word. A bank takes a word in
  six cycles (grant, four beats, write), seven when a stream read delays the write, so eight banks take
  up to eight words in six cycles, twice the four words that eight channels at 2400 MT/s bring in that
  time.
- Random-read rate: under the bench's random mix with every die busy, the block streams 1.73 units
  of 4 KiB per microsecond at ``DIES`` = 4 in the mix run of seed 1 (sign-off's record run), against
  7.0 at the stream's peak; the other seeds and ``DIES`` = 8 have not been measured on this RTL
  (``runs/read_rate.rst`` holds the earlier sweep). The rate follows ``DIES`` less than the landing
  slots, which landed units that are not next in their command hold.

Floorplan
---------

Utilization is standard-cell area (with scan flip-flops and clock gates, before the tree and repair)
plus macro area, over core area. The macros are 5 x 702.2 + 8 x 2,793 = 25,855 um2. With about 8,000
um2 of cells, 48% gives a core of about 70,500 um2, near 290 x 243 um at 1.2:1. The outline is fixed
from the measured area at the first RTL freeze (``DIES`` = 4): 13,332 um2 of cells with scan
flip-flops and clock gates and 25,855 um2 of macros took a core of 313.04 x 260.82 um (81,649 um2,
48.0%) in a die of 317.36 x 265.14 um (84,145 um2), with 2.16 um between core and die edge. The die
stays at that size. The RTL of release 1.2 has 14,928 um2 of cells, which would fill that core to
50.0%, so the core now reaches to 0.54 um (two rows) of the die edge: 316.28 x 264.06 um (83,516 um2)
at 48.8%.

The height beside the two bank rows (92.3 um) is split between the bands so that each holds its units'
cells at the same density, beside the SRAMs that stand in it. The south band holds the arbiters, the
landing ports and the die queues' logic (8,063 um2 before scan) and the four die-queue SRAMs; the
north band holds delivery and the splitter (1,793 um2) beside the table SRAM. This gives 76.5 um south
and 15.9 um north. The split is computed from the placed units' areas at the floorplan.

- South band: the channel regions in channel order above their pins, the four die-queue SRAMs each
  centred on its channel pair, upright with their pins west, a seam under the lower bank row. A turned
  SRAM has all its M4 pins on one track along its lower edge, where the router finds no access point.
- Middle: the eight banks in two rows of four, mirrored in pairs so that two pin edges face one
  vertical channel 24 um wide, through both rows. The gather registers and hold buffers of a bank
  sit in its channel. The read words of the four banks of a pair meet in the pair's channel, and one
  word a pair goes on to the last stage of the read multiplexer and delivery.
- North band: delivery, the stream and completion registers, splitter and descriptor registers, and
  the table SRAM upright at the east end, pins west. No region holds these units there: the placer
  puts delivery and the last read stage in the middle gap between the pairs, next to the channels.
- West: ``ring_node``, ``regs`` and the ring pins. East: clock, reset and scan pins; the clock root and
  ``clk_ctrl`` sit at the die centre.
- Layers: signals on M1 to M7. Power on M1 rails and straps on M8 and M9, at most 40 um apart for each
  net, with a VDD and a VSS strap over every pin channel and row segment between macros. No M9 strap
  covers a macro's halo edge or the end of its M4 stripes with part of its width, since the via stacks
  there would be one cut wide and their M5 fill breaks the deck's M5.W.3 rule.

Timing budgets
--------------

The period is 1,111 ps. With 30 ps of setup uncertainty and 5% OCV, about 1,025 ps remain for a
register-to-register path. Channel links have 445 ps outside the block, descriptor, stream and
completion ports 555 ps, so 640 ps and 530 ps remain inside. The incoming readies are the tightest
inputs: ``ch<c>_cmd_ready`` enables the command register and the tracker update, and ``strm_tready``
enables the stream register and the read pipeline's skid buffer.

Speed grade at 1.0 GHz
----------------------

The grade keeps the frozen RTL and A0's die, core, macro places and pins, and is laid out again at a
1,000 ps period under B0's rules (10 ps of hold uncertainty, 90 ps transition). With 30 ps of setup
uncertainty and 5% OCV about 920 ps remain for a register-to-register path. The outside budgets stay
in time, so channel links keep 525 ps inside and the descriptor, stream and completion ports 415 ps,
111 ps less than in A0. A0's core holds 48% to 49% up to 14,152 um2 of cells; the grade's netlist has
13,331 um2 with scan flip-flops, so it fits without a new outline. Speed comes from thresholds and
placement: synthesis prices SLVT lower, and setup is repaired once placed. The scan chains are
stitched by placement as in A0 and then ordered by gated subtree and clock leaf once the tree stands,
so that few shift steps cross between subtrees.
