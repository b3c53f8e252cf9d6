Cowbell-FRS interface
=====================

Cowbell-FRS takes 4 KiB read descriptors from the flash translation layer (FTL), turns them into page
operations for 64 dies on eight ONFI channels, drives the eight channel sequencers, lands the decoded
units and streams every command's units in order on a 256-bit AXI4-Stream. This note gives what is
seen at the ports and registers. Everything a testbench needs is here, once.

Every port on ``core_clk`` is a valid/ready link in the AXI sense: a transfer happens on a rising edge
of ``core_clk`` where valid and ready are both high, and valid, once high, stays high with its data
unchanged until the transfer. Valid and data leave the block from flip-flops. An incoming ready is not
registered inside the block, so a link can move one transfer every cycle. Bits marked reserved are
sent as 0 and ignored on receipt.

The block stops the clock of an idle region, and an input's ready is low while its region is stopped.
An incoming valid starts the region again, so its ready can be low for up to two cycles after valid
rises, and a sender must never wait for ready before raising valid.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 128
     - core
     - Read descriptors from the FTL
   * - ``ch<c>_cmd_valid``, ``ch<c>_cmd_ready``, ``ch<c>_cmd_data``
     - out, in, out
     - 1, 1, 64
     - core
     - Commands to the sequencer of channel c (c = 0 to 7)
   * - ``ch<c>_rb_valid``, ``ch<c>_rb_ready``, ``ch<c>_rb_data``
     - in, out, in
     - 1, 1, 16
     - core
     - Completion messages from the sequencer of channel c
   * - ``ch<c>_dat_valid``, ``ch<c>_dat_ready``, ``ch<c>_dat_data``, ``ch<c>_dat_last``, ``ch<c>_dat_err``
     - in, out, in, in, in
     - 1, 1, 64, 1, 1
     - core
     - Decoded data beats from the decoder of channel c
   * - ``strm_tvalid``, ``strm_tready``, ``strm_tdata``, ``strm_tlast``, ``strm_tid``
     - out, in, out, out, out
     - 1, 1, 256, 1, 8
     - core
     - Unit stream to the host side
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 32
     - core
     - Command completions
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring
     - Register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring
     - Register ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - core
     - Scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core, ring
     - Scan chains 0 to 14 on ``core_clk``, chain 15 on ``ring_clk``

``scan_out`` is driven low until the chains are stitched in the layout. ``test_mode`` and ``scan_en``
are held low in functional operation.

Descriptor
----------

One descriptor names one 4 KiB unit of a read command.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - Command tag, the index of the command in the completion table
   * - 15:8
     - ``unit``
     - Index of this unit in its command (0 to ``count_m1``)
   * - 23:16
     - ``count_m1``
     - Units in the command minus one; read only when ``unit`` is 0
   * - 26:24
     - ``channel``
     - Channel
   * - 29:27
     - ``die``
     - Die (chip enable) on the channel
   * - 31:30
     - ``plane``
     - Plane
   * - 43:32
     - ``block``
     - Block address without the plane bits
   * - 52:44
     - ``page``
     - Page in the block
   * - 54:53
     - ``upos``
     - Position of the unit in its 16 KiB page (0 to 3)
   * - 127:55
     - reserved
     -

The FTL keeps these rules, and the block does not check them:

- The units of a command are sent in unit order, starting at unit 0, and every unit of the command is
  sent. Units of different commands may be interleaved.
- A tag is not used for a new command until the completion of its previous command has been taken
  on the completion port. A tag reused earlier corrupts both commands' order and completion.

``desc_ready`` also stays low while an operation of any channel waits behind 60 to 63 later operations
of its channel, until that operation is taken by a tracker.

Two commands may read the same page. Their units are read and streamed independently, because units
of different commands never share a page operation.

Merging and pairing
~~~~~~~~~~~~~~~~~~~

Units are merged into page operations before they are queued. Merging changes which flash commands
are issued, never which data a unit carries or the order of a command's units.

- A unit joins the open operation of its die only when it has the operation's tag, its ``unit`` is one
  more than the operation's last unit, and it is at the next ``upos`` of the same plane, block and page.
- With ``CTRL.pair_en`` set, a unit of the same tag and the same block and page on another plane opens
  the partner half of a two-plane operation, when the open operation has no partner yet. Further units
  join the partner half by the rule above.
- Otherwise the unit closes the die's open operation and opens a new one.
- An open operation also closes when the window of four open operations, shared by all dies, is full
  and another die needs one (the operation opened first closes), or after ``MERGE_IDLE`` cycles without
  a new unit for it. A unit that the splitter takes up to ``MERGE_IDLE`` + 1 cycles after the
  operation's last unit can still join. While its die's queue is full, an operation stays open, keeps
  its place in the window and can still take units.

The rules and ``CTRL.pair_en`` apply when the splitter takes a unit, which can be later than its
transfer while intake is held.

Command link
------------

The block sends one command per transfer on ``ch<c>_cmd_data``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``op``
     - 0 array read, 1 cache read, 2 cache end, 3 data-out; 4 to 7 are not sent
   * - 5:3
     - ``die``
     - Die
   * - 6
     - ``multi``
     - Two-plane read (array and cache read): both ``plane`` and ``plane2`` are read
   * - 8:7
     - ``plane``
     - Plane (for data-out, the plane whose cache register is read)
   * - 10:9
     - ``plane2``
     - Second plane when ``multi`` is set
   * - 22:11
     - ``block``
     - Block (array and cache read)
   * - 31:23
     - ``page``
     - Page (array and cache read)
   * - 33:32
     - ``upos``
     - Data-out: the 4 KiB unit of the page (column 4096 times ``upos``)
   * - 37:34
     - ``slot``
     - Data-out: landing slot, for tracing only
   * - 63:38
     - reserved
     -

The sequencer executes the commands of a die in the order sent and returns data-outs of its channel in
the order sent. Its commands have these effects, in the terms of the ONFI read sequence:

.. list-table::
   :header-rows: 1

   * - ``op``
     - ONFI sequence
     - Effect
     - Completion message
   * - array read
     - 00h, address, 30h (two planes: 00h, address, 32h, 00h, address, 30h)
     - The page is read into the page register and passed on to the cache register
     - When the die is ready again
   * - cache read
     - 00h, address, 31h, after the array is ready
     - The page register moves to the cache register, and the named page starts into the page register
     - When the cache register can be read
   * - cache end
     - 3Fh, after the array is ready
     - The page register moves to the cache register
     - When the cache register can be read
   * - data-out
     - 06h, address, E0h (column change), then 4 KiB of data
     - 512 beats of the named plane's cache register, starting at column 4096 times ``upos``
     - none

The block sends a die no command between an array read, cache read or cache end and that command's
completion message, and sends a data-out only for data that is in the cache register. A die has at
most one array, cache or cache-end command outstanding.

Completion link
---------------

``ch<c>_rb_data`` carries completion messages from the sequencer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``done``
     - Bit d: one array read, cache read or cache end of die d has completed
   * - 15:8
     - reserved
     -

One message may report several dies. A ``done`` bit for a die with no such command outstanding is
ignored and sets ``EVENTS.rb_unexpected``. The link carries completions, never levels, so a die that
stays ready while the channel is busy cannot end a read that has not started.

A die's array read, cache read or cache end times out when no completion arrives within
``READY_TIMEOUT`` ticks of 256 cycles from the cycle in which the command is picked, so a wait for
``ch<c>_cmd_ready`` counts too (the count is exact to within one tick). The die is then marked failed
in ``DIE_FAILED`` and ``LAST_FAIL``. A unit whose data-out was sent lands and streams as usual. The
other units read into the die's page and cache registers are retired as error units (see Stream), and
so are its queued units and every later unit for it while its bit stays set. Clearing the bit returns
the die to idle, and its units not yet retired are then read. Software clears the bit only after the
sequencer has completed or dropped the command that timed out, because a later completion can end the
die's next command.

Landing link
------------

Each data-out returns 512 beats of 64 bits on ``ch<c>_dat_*``, in the order the data-outs were sent on
the channel. Beat j carries bytes 8j to 8j+7 of the unit, byte 8j in bits 7:0. ``ch<c>_dat_last`` is
set on beat 511 only, and ``ch<c>_dat_err`` on that beat marks a unit that failed to decode.
``ch<c>_dat_ready`` is high only while the channel has a data-out whose beats have not all arrived,
so beats that no data-out asked for are never taken.

A unit ends at its 512th beat or at a beat with ``dat_last``, whichever comes first. Its count is
wrong when it ends before its 512th beat, or at a 512th beat without ``dat_last``. A unit with a wrong
count or with ``dat_err`` is an error unit. A unit with both counts as a wrong count and sets both
``EVENTS.dat_err`` and ``EVENTS.dat_length``. Beats are landed by logical offset, so a unit's place in
the landing buffer follows from its unit index and not from arrival order.

Stream
------

Every unit is streamed as 128 beats of 256 bits. Beat k carries bytes 32k to 32k+31 of the unit, byte
32k in bits 7:0, so it is the concatenation of landing beats 4k+3, 4k+2, 4k+1 and 4k.
``strm_tlast`` is set on beat 127 of each unit and ``strm_tid`` gives the command tag on every beat.

- The units of one command are streamed in unit order. Units of different commands may interleave
  only at unit boundaries, and their order is free.
- A unit that failed to decode (``dat_err``) is streamed as it landed. A unit retired by a ready
  timeout, or with a wrong beat count, is streamed as zeros. Both set the error bit of the command's
  completion.
- The stream does not pause inside a unit on its own account. While units are waiting, a new unit
  starts on the cycle after the previous unit's last beat, so the peak rate is one unit per 128
  cycles.
- Without contention (no other unit streaming and no other landing port moving beats), the first beat
  of a unit is valid at most 10 cycles after the cycle in which the unit's last landing beat is
  transferred.

Completion
----------

One completion is posted for each command, after the last beat of its last unit has been transferred
on the stream. Completions leave in the order in which the commands' last units were streamed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - Command tag
   * - 8
     - ``err``
     - At least one unit of the command was an error unit
   * - 15:9
     - reserved
     -
   * - 23:16
     - ``count_m1``
     - Units in the command minus one
   * - 31:24
     - reserved
     -

Register ring
-------------

The ring carries packets of two words on ``ring_clk``, on consecutive cycles with ``ring_*_valid``
high for both. Word 0 is the header, word 1 the data.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - 31:30
     - ``type``
     - 0 read request, 1 write request, 2 response, 3 error response
   * - 29:24
     - ``node``
     - Node address; this block answers to ``RING_NODE`` (parameter, default 1)
   * - 23:12
     - reserved
     -
   * - 11:2
     - ``addr``
     - Register word address
   * - 1:0
     - reserved
     -

A request for another node, and every response, passes through unchanged, two ``ring_clk`` cycles
later. A request for this node is taken off the ring, performed on the core registers, and answered
by a response to the same node and address that carries the read data, or the written data for a
write (an error response to a read carries 0). The response starts only in a cycle in which no passing
word is waiting, and a passing packet that arrives while the response is being sent is delayed behind it. The ring
master keeps at most one request to this node outstanding; a second request that arrives before the
response has been sent is dropped. An error response is sent for an unmapped address and for every
request while the core is in reset.

Registers
---------

The registers are 32 bits wide and live on ``core_clk``. A write to a read-only field is ignored.
Bits outside the listed fields read as 0, and writes to them are ignored. Where a write clears a bit
in the same cycle as the hardware sets it, the hardware wins.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43424631
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000007
     - bit 0 ``cache_en`` (use cache reads), bit 1 ``pair_en`` (form two-plane operations),
       bit 2 ``gate_en`` (stop idle clock subtrees). A clear of ``cache_en`` starts no new cache read
       sequence, and a die's running sequence goes on while the die has queued operations.
   * - 0x008
     - ``MERGE_IDLE``
     - RW
     - 0x00000020
     - bits 15:0: cycles an open operation waits for another unit (at least 1). A new value applies
       to an open operation from its next unit.
   * - 0x00C
     - ``READY_TIMEOUT``
     - RW
     - 0x00000400
     - bits 11:0: ticks of 256 cycles before a busy die times out; 0 turns the timeout off. A new
       value applies to a die from its next command.
   * - 0x010
     - ``DIE_FAILED_LO``
     - RW1C
     - 0
     - bit 8c+d: die d of channel c (0 to 3) timed out
   * - 0x014
     - ``DIE_FAILED_HI``
     - RW1C
     - 0
     - bit 8(c-4)+d: die d of channel c (4 to 7) timed out
   * - 0x018
     - ``LAST_FAIL``
     - RO
     - 0
     - bits 5:3 channel, bits 2:0 die of the latest timeout, bit 31 set once any die has timed out
   * - 0x01C
     - ``EVENTS``
     - RW1C
     - 0
     - bit 0 ``rb_unexpected``, bit 1 ``dat_err`` (a unit failed to decode), bit 2 ``dat_length``
       (a unit ended with a wrong beat count)
   * - 0x020
     - ``UNITS``
     - RO
     - 0
     - Units streamed, modulo 2^32
   * - 0x024
     - ``COMMANDS``
     - RO
     - 0
     - Completions posted, modulo 2^32
   * - 0x028
     - ``ERROR_UNITS``
     - RO
     - 0
     - Error units streamed, modulo 2^32

Any other address in 0x000 to 0xFFC is unmapped.

Resets
------

Both resets are asynchronous at the pins and act synchronously inside, each in its own domain. A reset
pulse must last at least two cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - Every queued, open, issued and landed unit is dropped, and so are the completion table and all
       registers. Every core port drops valid and ready within five cycles and keeps them low until
       the reset ends. The ring keeps running and answers every request for this node with an error
       response.
   * - ``core_rst_n`` rises
     - The core reset is held inside for 40 more cycles, so the ring domain always sees it. After that
       the registers hold their reset values and every die is taken as idle. A descriptor offered from
       the first cycle after ``core_rst_n`` rises is taken at most 48 cycles after the rise.
   * - ``ring_rst_n`` low
     - The ring node stops sending within four ``ring_clk`` cycles, and from then on drops the words
       that arrive. A register access that had reached the core completes there, and its response is
       lost. The core keeps running.
   * - ``ring_rst_n`` rises
     - After two ``ring_clk`` cycles the node takes packets again.

A core reset must also reset the channel sequencers and decoders, which then drop every pending
command and beat and hold ``ch<c>_cmd_ready`` low until their dies are idle. Without that, beats of a
data-out sent before the reset could be taken as the first unit of a new read. The block takes no beat
before it has sent a data-out, which covers beats that a decoder still holds when the reset ends.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Units for one die
     - Issued to the die in the order the descriptors arrived
   * - Two commands on one page
     - Separate page operations, read and streamed separately
   * - One tag
     - Not reused before its completion is taken (FTL rule)
   * - Units of different commands ready to stream
     - Order is free; each command stays in unit order
   * - One landing slot
     - Holds one unit from its data-out until the unit's last read for the stream, at most five beats
       before its last stream beat
   * - One landing bank, stream read and landing write
     - The stream read goes first and the write waits one cycle
   * - Two landing ports on one bank
     - One moves a word at a time; the other waits, with ready low when its buffer fills
   * - Register write and hardware event on one bit
     - The hardware event wins
   * - A register access and a core reset
     - The access is answered with an error response
