Cowbell-FRS verification
========================

The top-level testbench checks Cowbell-FRS at its ports and registers, against the interface
specification and nothing else. It surrounds the block with models of the FTL, the eight channel
sequencers and decoders, the host side of the stream and completion ports and the register ring, and
it compares every transfer with a reference model built from the descriptors that were sent. The
design is instantiated once as ``dut`` of ``cowbell_tb``, with its default parameters, and nothing
inside it is read.

Every run ends with ``BENCH PASS`` when all of its checks passed, or with ``BENCH FAIL`` and the first
failing check. A watchdog stops a run after 20,000 core cycles without a transfer on a core port, and
prints the open commands and the state of every sequencer and decoder.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cowbell_tb.sv``
     - Clocks, resets, the design, reset windows, the watchdog and the runs
   * - ``cowbell_tb_pkg.sv``
     - Unit address, data pattern, descriptor packing, error reporting and random numbers
   * - ``bench_config.svh``
     - Settings of the models and counts of the commands they saw
   * - ``command_record.svh``, ``reference_model.svh``
     - Expected state of each command, stream and completion checks, figures
   * - ``ftl_driver.sv``
     - Descriptor port: random commands with flash locality, and directed descriptors
   * - ``channel_sequencer.sv``
     - Command and completion links of one channel, eight dies
   * - ``channel_decoder.sv``
     - Landing link of one channel
   * - ``stream_monitor.sv``
     - Readies of the stream and completion ports, and their transfers into the model
   * - ``ring_master.sv``
     - Register accesses, foreign packets and the check of every ring output word
   * - ``handshake_checker.sv``
     - Valid/ready rules of one core port

Both clocks run at their specified periods: ``core_clk`` at ``+period_ns`` (1.111 ns unless given)
and ``ring_clk`` at 10 ns, with a phase drawn from the seed. ``+seed=N`` seeds every process (1
unless given).

A run must take the same course on the RTL and on every netlist, so that a difference points at the
design. Every process therefore draws from a generator of its own and never from ``$urandom``,
which a simulator may serve from one generator in an order that follows the netlist. The FTL
driver, sequencers, decoders and stream monitor share the reference model and the run's settings,
so one process steps them on each core clock edge in a fixed order (stream monitor, then the
sequencer and decoder of each channel, then the FTL driver).

Outside world
-------------

The sequencer keeps a page register and a cache register for each plane of its eight dies and
executes the command table of the interface specification literally. An array read fills the page
and cache registers of its planes after the read time. A cache read waits for the array, moves every
page register to its cache register and starts the named page. A cache end waits for the array and
moves the page registers. A data-out returns whatever the named cache register holds, never the page
that the block meant, so a missing cache end or a stale read shows up as wrong data. Read times are
drawn per command (tens to a few hundred cycles), cache busy times are short, and a die can be held
busy, from its next read or from a later one, or given a one-off read time. Completion messages
carry every finished die, or a random subset, and may be held back. A directed run can hold
``ch<c>_cmd_ready`` low, at once or from the transfer of a chosen array read, or send a done bit
for a die with nothing outstanding, for example while that die's command waits on the link. After
a core reset the sequencer drops its work and keeps ``ch<c>_cmd_ready`` low until its dies are idle.

The decoder returns each data-out as 512 beats in the order the data-outs were taken, with random
gaps, set per channel where a run needs it. It can also hold back one chosen beat of each unit for
a given number of cycles, or start no new unit while a run holds it. Beat ``j`` of a unit is a
64-bit hash of its channel, die, plane, block, page, ``upos`` and ``j``, so every beat names its
origin. A unit can be sent with ``dat_err`` (its data inverted, so that a good copy is told apart),
ended early by ``dat_last`` (a wrong length, drawn from the address unless a run sets it), or
both.

The host side drives ``strm_tready`` and ``cpl_ready`` high, at random, toggling every cycle, or
(``cpl_ready`` only) in long low stretches with short high ones between.

The FTL driver sends commands in unit order and interleaves them, and reuses a tag only after its
completion has been taken. Random commands follow a unit with the next position in its page, the
partner plane, the next page of the die, the same page on the next channel, or a random address, so
that merges, pairs, cache reads and striping all occur. Directed runs place descriptors one by one.

Reference model
---------------

For every command the model expects its units in unit order, each as 128 beats with ``strm_tid``
equal to the tag and ``strm_tlast`` on beat 127. Beat ``k`` of a unit is landing beats ``4k+3`` to
``4k`` of its address. A unit that failed to decode is expected as it landed, and a unit with a
wrong length or retired by a ready timeout as zeros. A unit of a die that times out while the unit
is queued or in flight is expected as landed if its data-out was sent before the timeout, because
the die's records retire from their next unsent unit, and as zeros otherwise. A data-out that lands
after the unit has started on the stream finds no unit and fails the run. Units of different
commands may interleave only at unit boundaries, in any order. After the last beat of a command's
last unit the model expects one completion, in the order the last units finished, with the tag,
``count_m1`` and ``err`` set when any unit was an error unit. A core reset drops all expected work.
At the end of every run all commands must have completed, no output valid may rise for 200 cycles,
and ``UNITS``, ``COMMANDS``, ``ERROR_UNITS``, ``EVENTS`` and ``DIE_FAILED_*`` must agree with the
model.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - Data, ``strm_tid``, ``strm_tlast`` and unit order of every beat; no unit before its descriptor
     - Reference model
   * - One completion per command, in order, with ``err`` and ``count_m1``; none extra
     - Reference model
   * - Valid held with stable data until taken; valid, ready and data never unknown outside reset
     - Every core port
   * - Valids and readies of the block low once three edges have seen ``core_rst_n`` low, until 40
       edges after it rises; ``desc_ready`` high within 48 edges of the rise
     - Every core port
   * - No command offered to a die between a read, cache read or cache end and its completion
       message (valid stays high until the transfer, so an offer could be taken); data-out only of a
       cache register that holds a page; no reserved bits, no op above 3, two planes differ
     - Sequencer
   * - ``ch<c>_dat_ready`` high only while a data-out taken on the command link has beats to come
     - Decoder
   * - Own responses carry type, node, address and data; writes return the written data;
       unmapped addresses, requests during a core reset and nothing else get error responses, which
       carry 0 for a read
     - Ring master
   * - Passing words leave unchanged, in order, two cycles after they arrive unless an own
       response or an earlier word takes the slot; no response starts while a passing word waits; a
       second request before the response is dropped
     - Ring master
   * - Ring output quiet during a ring reset; a ring reset drops the access in flight
     - Ring master
   * - Counters and event bits after the work, register reset values, read-only and
       write-one-to-clear fields
     - Runs
   * - ``DIE_FAILED`` set between ``READY_TIMEOUT`` minus one and plus one ticks after the held
       read, for the held dies and no others; ``LAST_FAIL`` names one of them
     - Runs

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``test=workload``
     - Sequential reads striped over all channels, stream and completions always ready; measures
       the stream while units wait; its window is the activity for power
     - R3, stream rate
   * - ``test=idle``
     - Reset values, unmapped addresses, read-only and write-one-to-clear fields, a dropped second
       request and foreign packets, then 4,000 cycles without requests and further reads
     - Idle power window, registers, ring
   * - ``test=latency``
     - 24 single-unit commands one at a time; from unit 16 ``MERGE_IDLE`` is 100; no array read may
       come before ``MERGE_IDLE`` cycles
     - Landing-to-stream latency, merge window
   * - ``test=core_reset``
     - Core reset while units land and stream, ring accesses during it (error responses), a
       descriptor offered in the first cycle after it, reset values, then more traffic
     - R6, core reset alone
   * - ``test=ring_reset``
     - Three ring resets, each on a write in flight, with traffic running; a read in the first ring
       cycle in which the node takes packets again
     - R6, ring reset alone
   * - ``test=backpressure``
     - Random readies and valid gaps on every port, then ``strm_tready`` toggling every cycle, then
       short commands with ``cpl_ready`` low for 1,000 to 2,500 cycles at a time, so that four or
       more completions wait inside the block
     - R3, valid/ready rules, completion order
   * - ``test=errors``
     - A unit with ``dat_err``, a short unit, a stray done bit, a die held busy past a
       ``READY_TIMEOUT`` of 4 ticks (timing, ``DIE_FAILED``, ``LAST_FAIL``, later units, clearing the
       bit), ``EVENTS``, the sweeps below, and a held die with the timeout off
     - R9
   * - ``test=merge``
     - Positions out of order in one page with a unit of another die between; both planes of a
       page; four queued pages of one die; two operations of one die and nothing after; two commands
       on one page; cache and pairs switched off; 100 commands on three tags and four dies
     - R1, R2, R5, cache end
   * - ``test=pair_join``
     - ``MERGE_IDLE`` = 100 and reads of 40 to 60 cycles. Die 1 of a channel gets a unit on the
       other plane of a page in the cycle after a unit that joins the die's open operation. When
       that operation is unpaired (planes 0, 0, 1), the die must get one two-plane read of planes 0
       and 1. When it is already paired (planes 0, 1, 1, 0), the die must get that read and then a
       read of plane 0. Each case follows zero to three open operations of other channels, and the
       window's other places last held operations paired the other way
     - Pair decided behind a join, R5
   * - ``test=deadlock``
     - Two rounds of a 24-unit command over all channels whose unit 0 waits 4,000 cycles on one die,
       with a 16-unit command behind it; then striped random commands; below eight trackers, the
       runs for fewer trackers on channels 0 and 7, the attach order on channels 7, 5 and 0, and the
       reserved slot behind a refusal on channels 0 and 7
     - R4, S3
   * - ``test=gated_reset``
     - Core reset of two cycles with every region idle; core reset during a long read on one
       channel; a die that completes while another die's slow data-out holds the bus
     - R7, stale ready
   * - ``test=mix,seed=1``
     - Everything at random: readies, gaps, errors, repeated pages, foreign ring packets and
       ``UNITS`` read while running; measures the random-read rate
     - All
   * - ``test=mix,seed=2,ctrl=4,merge_idle=1``
     - The same with cache reads and pairs off and the shortest merge window
     - Modes
   * - ``test=done_wait``
     - ``CTRL`` = 3. Die 0 of channel 7 gets one unit while ``ch7_cmd_ready`` is held low. While
       its array read waits on the link, a completion message with ``done`` = 0x01 is taken, and
       three cycles later the ready rises. The read completes 400 cycles after its transfer, and no
       data-out may be offered before that completion. ``EVENTS.rb_unexpected`` must be set
     - Completion link
   * - ``test=bank_trickle``
     - ``MERGE_IDLE`` = 1 and reads of 100 cycles. Die 1 of channel 2 and die 2 of channel 5 get a
       unit each, in consecutive cycles. Channel 2's decoder offers a beat with a probability of 5% a
       cycle, channel 5's every cycle, and channel 5's 512 beats must land within 1,536 cycles
       (the channel rate) of its first beat being offered
     - Landing rate of each port
   * - ``test=bank_pause``
     - The same, but channel 2's decoder sends every cycle and pauses 3,000 cycles before beat 258
     - Landing rate of each port
   * - ``test=bank_stream``
     - As ``bank_trickle``, but channel 5's descriptor comes 60 cycles after channel 2's, both
       decoders send every cycle, and channel 2's beat 511 is held back 3,000 cycles. Channel 5's
       unit, alone on the stream, must start within 10 cycles of its last landing beat
     - Landing-to-stream latency
   * - ``test=pick_order``
     - ``MERGE_IDLE`` = 1 and reads of 3,000 cycles. With ``ch2_cmd_ready`` held low, channel 2
       gets one unit for each die, one descriptor a cycle, in the order 6, 3, 1, 7, 4, 5, 2, 0, and
       the ready rises 300 cycles later. A second round follows in the order 3, 6, 2, 4, 0, 7, 1, 5.
       The array reads must go out in arrival order in both rounds
     - Oldest-first pick, tracker binding
   * - ``test=reset_access``
     - 48 reads of ``ID`` and 48 writes of 0 to ``CTRL``, each met by a core reset of 2 to 20 core
       cycles that starts k/8 of a ring cycle after the ring edge that puts the request's header on
       ``ring_in`` (k = 0 to 47). Every access the reset meets must get an error response (see below)
     - Register access and core reset
   * - ``test=trackers``
     - Every channel gets one single-unit operation for each of dies 0 to 3 at once, with reads of
       3,000 cycles, and then the same for dies 4 to 7. In each round every channel must send four
       array reads within 1,500 cycles, before any completes
     - Tracker binding and release at both ends of the ``DIES`` range
   * - ``test=pick_cache``
     - ``MERGE_IDLE`` = 1 and cache reads of 1,200 cycles. On every channel die 0 gets three units,
       so that its first cache read holds a cache record, a page record and a head, and die 1 then
       reads, sends and retires one unit while that cache read goes on. ``ch<c>_cmd_ready`` is held
       low while die 0's second cache read ends, and die 1 gets a second unit. When the ready rises,
       the commands must be die 0's data-out, die 0's cache end, die 1's array read, die 1's
       data-out and die 0's data-out, in that order
     - Oldest-first pick after a retirement of another tracker
   * - ``test=cpl_hold``
     - ``cpl_ready`` held low while one single-unit command on each channel lands at once; exactly
       five units must stream and five completions wait (four queue entries and the completion
       register). Four rounds, each after one more command streamed with ``cpl_ready`` high, start at
       every count of started units modulo 4
     - Completion capacity of the delivery unit
   * - ``test=short_unit``
     - Single-unit commands, one at a time over all channels, that end at ``dat_last`` after 1 to 9,
       129, 255 to 260 and 509 to 512 beats, each with and without ``dat_err``. Then, with
       ``MERGE_IDLE`` = 1 and reads of 50 cycles, dies 0, 1 and 2 of a channel get a unit each in
       consecutive cycles, and the second ends after 257 to 260 or 509 to 512 beats, half of them
       with ``dat_err``. Every unit must stream within 10 cycles of its last landing beat
     - Landing-to-stream latency of short units
   * - ``test=pick_queued``
     - ``CTRL`` = 6, ``MERGE_IDLE`` = 1 and reads of 40 cycles, with ``ch<c>_cmd_ready`` held low.
       Die A gets pages 1, 2 and 3 at cycles 0, 40 and 80, and die B page 1 at cycle 120 with a read
       of 3,000 cycles. The ready rises at cycle 200 and falls as A's third array read is taken,
       and die C then gets a unit. The ready rises again 50 cycles after B's completion, and A's
       third data-out must go before B's. Three channels, with different dies
     - Oldest-first pick of an operation that waited behind its die's head
   * - ``test=pick_retire``
     - ``CTRL`` = 6 and ``MERGE_IDLE`` = 1. Dies 0, 1, 2 and 3 of a channel get a unit each, ten
       cycles apart, with reads of 40, 600, 600 and 40 cycles, and die 0 gets a second page ten
       cycles after die 3. ``ch<c>_cmd_ready`` falls as die 3's array read is taken and rises 30
       cycles after die 3's completion, while die 0's data-out waits in the command register. Die
       3's data-out must then go before die 0's second array read. A second round swaps the last
       two arrivals, and die 0's second array read must then go first. Every channel, two at a
       time
     - Oldest-first pick after a tracker retires its oldest operation

The errors run then sweeps every channel and die:

- Timeouts. In eight rounds, dies 2k and 2k+1 of every channel are held at once with a
  ``READY_TIMEOUT`` of 3 ticks, each once on its array read (it then holds a page record, a head and
  a queued operation) and once on its first cache read (a cache record, a page record, a head and a
  queued operation). The units of each held die form one command, so their retire order is checked.
  The pair of each channel and which of its two dies is held on which read follow the seed. After
  the first round of each die a unit sent to it while it is failed retires at once, each as a
  command of its own. After its second round the die reads one unit normally once its bit is
  cleared.
- Reads shorter than the timeout. With ``READY_TIMEOUT`` at 8 ticks and every read taking 1,692
  cycles, each die reads two pages (array read, cache read, cache end), so no read comes near the
  timeout while the reads together pass it. No die may fail.
- Idle dies. Every die reads a unit with a timeout of 3 ticks, then all stay idle for 5 ticks. No
  die may fail.
- Landing slots. Commands in which nearly half the units fail to decode and a quarter are short go
  to all channels, which land faster than the stream drains, until every landing slot has taken at
  least two of each (taken from the traced ``slot`` field of the data-outs, which is never checked).

The nine port runs drive one rule each at the ports, and each checks that its case really happened:

- ``done_wait`` checks that the stray done bit was taken before the array read's transfer. The
  sequencer flags the data-out offered too early, and ``EVENTS`` is read at the end.
- In the three bank runs the slow channel's unit must still be landing when the other one has
  landed, and in ``bank_stream`` it must land only after the other unit has started to stream, so
  that the stream had no contention.
- ``pick_order`` needs the second round at ``DIES`` = 4, because there the first dies of a round
  bind to the trackers in arrival order, and only the grants of the first round leave the pick with
  another order. Below eight trackers the later dies of a round bind as trackers free, and the
  binding rule of the plan puts their reads in arrival order too.
- ``pick_cache`` checks each channel's whole command sequence after the ready rises, and that die 0
  sent its two cache reads and die 1 its first data-out before the ready fell. The order it checks
  is the requirements' oldest-first pick: die 0's third unit arrived long before die 1's second.
- ``cpl_hold`` holds the delivery unit to the capacity that the plan gives it (Data flow). The
  specification does not bound how many completions the block holds while ``cpl_ready`` is low, so
  this checks the design, not the interface.
- ``reset_access`` takes a reset as meeting the access when ``core_rst_n`` falls at least three ring
  cycles before the ring edge that takes the response header (two for the ring node's reset
  synchronizer and one for its response register). The specification does not say how late a reset
  may come and still meet the access, so a later one may get either response. A normal response
  must carry ``ID``, or the written 0, and an error response to a read must carry 0. The run
  prints, for each sweep, the values of k that got an error response and those that got a normal
  one.
- ``short_unit`` checks that every unit landed and streamed, and prints each unit's cycles from
  its last landing beat to its first stream beat. Behind a full unit, three data-outs must have been
  outstanding, the units must land in the order of their descriptors, and the first unit must have
  finished streaming before the second landed. The decoder starts the third unit only once the
  second streams, so that no beats move while the second waits. Each case is measured before any
  failure is reported.
- ``pick_queued`` checks that the six commands before the ready falls are A's first array read,
  B's array read, A's data-out, A's second array read and data-out and A's third array read, that
  C's array read waits on the link and both reads have completed when the ready rises, and that
  C's array read and the data-outs of A, B and C follow. C's array read may go first, since it
  already waits on the link. The dies are 5, 2 and 7 on channel 3, 0, 6 and 3 on channel 6 and
  7, 4 and 1 on channel 0, so B's number is below A's in two cases and above it in one, and the
  three dies fit the four trackers of a ``DIES`` = 4 build.
- ``pick_retire`` checks each channel's whole command sequence: the four array reads in arrival
  order before the ready rises, then die 0's data-out, die 3's data-out and die 0's second array
  read in arrival order, and the data-outs of dies 0, 1 and 2. It also checks that the reads of dies
  0 and 3 completed while the link was closed, and that the last two pages were taken in their
  round's order before the ready rose, so that both commands were waiting. Dies 0 and 3 have trackers 0 and 3 at both
  ends of the ``DIES`` range, because below eight trackers the dies bind in the order in which their
  operations arrive. Two channels run at a time. With more, the later data-outs wait for landing
  slots, and their order then follows which unit is granted the reserved slot.

``pair_join`` checks that the units of each case were taken in consecutive cycles. The splitter
decides on a unit in the cycle after its transfer at the earliest, so each unit then meets the
decision on the unit ahead of it, which is the case the run aims at. Which place of the window an
operation takes is not seen at the ports. The RTL fills its lowest free place first, so the open
operations sent just before a case take the places below it, and the eight cases cover each place
both paired and unpaired. A copy of the splitter that reads the joined operation's pair flag from
any other place fails the run at that place (``runs/pair_join.rst``).

The main bench builds the design with the bench defines of ``design.json`` (``COWBELL_DIES=4``). The
extra bench ``bench-dies`` builds the other end of the range, ``COWBELL_DIES=8`` unless ``BENCH_DIES``
names another value, and runs ``test=mix,seed=3``, ``test=deadlock``, ``test=merge`` and
``test=pair_join``, which send work to all eight dies of the channels (R8, S3). Five runs need fewer trackers than dies and join
whichever build has them. In ``test=attach`` dies 7, 2, 4 and 0 of a channel take its four trackers,
die 7 queues a second operation, and then die 1 and die 6 get an operation each, die 1's first; the
array reads must go to dies 7, 2, 4, 0, 1 and 6 in that order, as the plan's binding rule gives (the
first free tracker takes the untracked die whose operation arrived first). In ``test=reserved`` die 0
of a channel holds the first tracker, and a 17-unit command has unit 0 on die 1 (the second tracker),
fifteen units on the other channels, which fill every pooled slot while unit 0 is read, and its last
unit on die 0; die 0's unit is refused the reserved slot, and the request must pass to the second
tracker, or no unit lands again. Both take ``+channel=N``. In ``test=heldback`` each of the four
tracked dies of channel 0 holds two operations of its command when an untracked die gets a new command.
Two runs drive the splitter's age hold (L3). In ``test=agehold`` die 0 of channel 0 is held in a
30,000-cycle read with three operations queued behind it while 90 one-unit commands go to the other
dies of that channel. In ``test=ageopen`` ``MERGE_IDLE`` is 3,000, a unit of die 0 stays open while 64
operations open on dies 1 to 3, and a new page then arrives for die 0. Both pass when every unit
streams in order with its completion. Sign-off has two extra benches, one at ``COWBELL_DIES=4`` with
``test=mix,seed=3``, ``test=mix,seed=4``, ``test=backpressure,seed=2``, and one at ``COWBELL_DIES=8``
with ``test=mix,seed=3``, ``test=deadlock`` and ``test=merge+pair_join``.

Both benches run the port runs. Sign-off takes at most twelve runs, so its list in
``design.json`` joins the port runs to four of the main runs:
``test=latency+bank_trickle+bank_pause+bank_stream+short_unit``, ``test=core_reset+reset_access``,
``test=deadlock+pick_order+trackers+pick_cache+pick_queued+pick_retire`` and
``test=gated_reset+done_wait``, ``cpl_hold`` joins ``test=backpressure+cpl_hold`` and ``pair_join``
joins ``test=merge+pair_join``; ``trackers``, ``pick_cache``, ``cpl_hold`` and ``pair_join`` run in
both benches too. Each test after the first starts from a core reset, a new reference model and the
default settings of the models, as a run of its own would.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Limit
   * - ``stream_cycles_per_unit``
     - workload
     - Mean start-to-start cycles of consecutive units while a landed unit, next in its command,
       had waited 16 cycles or more; at least 50 such pairs are needed
     - 128
   * - ``land_to_stream_cycles``
     - latency
     - Worst cycles from the transfer of a unit's last landing beat to its first stream beat valid
     - 10
   * - ``load_from_ns``, ``load_to_ns``
     - workload
     - Window of the traffic
     -
   * - ``idle_from_ns``, ``idle_to_ns``
     - idle
     - Window without requests
     -
   * - ``read_units_per_us``
     - mix
     - Random-read rate: units streamed per microsecond, counted after the first 32 units of the run
       and while the block holds at least 64 unstreamed units; at least 32 such units are needed
     -

Running
-------

- ``make -f tb/bench.mk bench`` builds the testbench in Verilator under ``build/bench/main`` and runs
  every entry of ``BENCH_RUNS``, with logs under ``build/bench/main/runs``. Below eight trackers it
  also runs the five runs for fewer trackers.
- A run may join tests with ``+`` (``+test=core_reset+reset_access``).
- ``make -f tb/bench.mk bench-dies`` builds ``COWBELL_DIES`` at ``BENCH_DIES`` under
  ``build/bench/dies<N>`` and runs ``BENCH_DIES_RUNS``.
- ``make -f tools/sim.mk bench-sim`` runs the same entries in the four-state simulator.
- One run by hand: ``build/bench/main/cowbell_tb +test=merge +seed=7 +period_ns=1.111``.

The bench takes the design's file list from ``design.json``, the macro models from ``sim/`` and the
model of the clock-gate cell from the kit's cell library in place.

Routed netlist
--------------

Three benches of their own run on the routed netlist, with the kit's cell models renamed for each
threshold flavour, and each is seen failing on an altered copy of the netlist.

- ``make scan-shift``: the chains are traced from ``scan_out`` back to ``scan_in``, and a random
  pattern longer than the longest chain is shifted through all 16 chains at 100 MHz with ``scan_en``
  and ``test_mode`` high. Every bit must come out after exactly its chain's length, with the chain's
  polarity (each SDFH inverts). The bad copy skips one flip-flop.
- ``make reset-x``: four-state, from an unknown start, with both resets held for two cycles of their
  clocks. No valid, ready or ``strm_tlast`` may be unknown from five core cycles after the core reset
  (two ring cycles after the ring reset for ``ring_out_valid``) for 300 ring cycles. The bad copy ties
  the ring reset synchronizer's input high.
- ``make idle-power``: the idle and workload runs on the routed netlist give each window's activity,
  and standard-cell power at the typical corner with the routed parasitics must be at most 15% of
  full load in the idle window. The bad copy opens every clock gate.

Known gaps
----------

- A register write and a hardware event on one bit in the same cycle are not provoked, so the rule
  that the hardware wins is unchecked.
- Units of 512 beats without ``dat_last`` are not sent, so that wrong-count rule of the interface
  specification is unchecked.
- When an own ring response goes out is not checked beyond order, packet shape and a response within
  400 ring cycles.
- Clock gating is checked only through function: nothing shows whether idle subtrees really stop.
  The same holds for a memory enable that repeats a harmless access.
- The specification does not say how many completions the block holds while ``cpl_ready`` is low
  before the stream waits, so the stream's rate is checked only in the workload run, where
  ``cpl_ready`` stays high; ``cpl_hold`` checks the plan's capacity of five held completions.
- The order in which landing ports take a bank is free, so bank arbitration is checked through the
  data that lands and, in the bank runs, through the rate of one port while another is slow.
- Scan is held off in the functional bench, and ``scan_out`` is checked only by the shift bench of the
  routed netlist; capture is not simulated.
- The merge rules are checked through data, and through the use of two-plane reads, cache reads and
  cache ends in directed cases, and ``pair_join`` checks every read of its cases. Which flash
  commands an arbitrary stream should produce is not predicted, so a missed merge shows only as
  lower throughput.
