Design review
=============

The plan was reviewed before design work against the requirements alone, in passes that each worked
concrete cases through one kind of failure: ordinary operation, limits and mode changes, and budgets.
A second reading of the plan added six cases (S1 to S6). Every case below held for the plan as first
written, and the plan was fixed for each. The last column names the bench run, model or layout run
that covers it and its result at the commit given in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Unit 0 at page position 2 and unit 1 at position 1 of one page merged into one operation, so the
       two 4 KiB blocks came back swapped; with a unit interleaved on another die, one unit landed
       twice and one never.
     - serious
     - A unit joins only as the next unit of the command and the next position in the page.
     - bench run ``merge``: pass
   * - R2
     - The kit's SRAM models OR each write into the old word, so every reused slot, queue entry and
       tag returned mixed data after 16 units.
     - serious
     - Own overwrite models of both macros, named as the macro models in sign-off.
     - bench runs ``workload`` and ``merge`` (every slot, entry and tag reused): pass
   * - R3
     - A registered ``strm_tready`` lost a beat or waited a cycle, giving 256 cycles a unit.
     - serious
     - Incoming readies drive the output register's load enable; valid and data leave from flops.
     - ``FIGURE stream_cycles_per_unit`` in ``workload``: 128; ready toggling every cycle in
       ``backpressure``: pass
   * - R4
     - A long command over all channels filled the 15 ordinary slots with units waiting for unit 0;
       the reserved slot was pre-granted to a channel that could not use it, and nothing ever freed.
     - serious
     - Slot 15 is never pre-granted; it is granted for a unit that the table shows is next in its
       command.
     - bench run ``deadlock``: pass; ordering model: its broken variant deadlocks, the plan passes
   * - R5
     - One head operation per die could not drive a cache read or a plane pair.
     - serious
     - Trackers keep page and cache records apart from the head; a same-page unit on another plane
       opens the partner half; the entry holds the partner's plane, first unit and mask.
     - bench run ``merge`` (cache reads and pairs): pass
   * - R6
     - After a core reset alone, a toggle handshake replayed the last register write.
     - serious
     - Four-phase level handshake, resets synchronized into the other domain, the core waits to see
       the request low, and the ring node answers with an error during a core reset.
     - bench runs ``core_reset`` and ``ring_reset``: pass
   * - R7
     - A channel region gated during a core reset kept its slot and later wrote into a slot given to
       another channel.
     - serious
     - The core reset is ORed into every gate enable and held for at least 40 cycles.
     - bench run ``gated_reset``: pass
   * - R8
     - With ``DIES`` below 8, descriptors for the dies without a tracker were dropped or sent to the
       wrong chip enable.
     - serious
     - Trackers bind to dies that have work; queues exist for all eight dies.
     - extra bench at ``DIES`` = 4: ``mix``, ``deadlock``, ``merge``, ``agehold`` and ``ageopen`` pass (case S3)
   * - R9
     - A die that never reports ready filled its queue, stalled the descriptor port and held every
       slot.
     - minor
     - Programmable ready timeout; the die's units retire in order as error units and a register names
       the die.
     - bench run ``errors`` (every channel and die): pass
   * - R10
     - The B0 rules (10 ps hold, 90 ps transition) needed more edits than the 3% an ECO may make.
     - serious
     - A0 repair aims at a 90 ps transition and a hold margin that covers 10 ps.
     - B0 ECO on the A0 layout (``runs/b0_eco.rst``): one endpoint short at FF under B0 and one pin over 90 ps before it; 186 of 137,725 cells changed (0.135%); sign-off's ``slack`` and ``electrical`` pass on B0: pass
   * - R11
     - A tree built to 90 ps at SS reads about 66 ps at TT, above the 60 ps clock-pin limit, and the tree
       is frozen for B0.
     - serious
     - Build to 55 ps at TT and 90 ps at SS, checked after the tree.
     - clock-pin slew at TT: 43.1 ps (own check after the tree), 39.4 ps in sign-off's clock check on the routed layout of commit 232de95: pass. Routed, two trunk nets read 92.8 and 91.1 ps at SS, so the B0 ECO gives their drivers SLVT, a change of the frozen tree (``runs/b0_eco.rst``): open
   * - R12
     - Rails in the pin channels had no supply path with straps on M8 and M9 only.
     - serious
     - A VDD and a VSS strap over every pin channel and row segment, at most 40 um apart; turned SRAMs
       joined from M8.
     - sign-off's grid check passes; its static IR drop read 3.03% on VSS with strap pairs up to 36 um apart (commit d37b3af) and 1.91% with pairs up to 24 um apart (commit 232de95): pass
   * - R13
     - Write multiplexers in the pin channels needed 2,560 wires against about 2,300 tracks.
     - serious
     - Write multiplexers under their banks in the south band; channels at least 20 um wide.
     - global route overflow map (``make congestion-picture``): edges over the adjusted capacity, all with free tracks, in a column along the second bank from the west; detailed route without violations: pass
   * - R14
     - About 2,500 SRAM inputs with five hold buffers each exceeded 10% of cell area.
     - serious
     - At most one logic stage between a register and an SRAM pin; SRAM clock pins on the register
       tree.
     - hold-buffer estimate at placement: 1.5% of cell area; on the final layout of commit 232de95: 6.85% (``make check-final``): pass
   * - S1
     - A ready/busy vector still showed a die ready after its array read was accepted but before the
       die started, so the tracker read old page data with good status.
     - serious
     - The completion link carries one done bit per completed read command, never levels; a tracker
       leaves its busy state only on its own completion.
     - bench run ``gated_reset`` (stale-ready case): pass; the sequencer model checks every command
   * - S2
     - The last page of a cache read sequence stayed in the page register, and a data-out returned the
       previous page labelled as the new one.
     - serious
     - Cache end command (3Fh) when the cached operation is sent, another page is in the page
       register and no further operation is queued.
     - bench run ``merge`` (two operations on one die, nothing after): pass; the ordering model's variant without cache end fails
   * - S3
     - With fewer than eight trackers, dies holding trackers filled every slot with later units while
       unit 0 had no tracker, and the channel hung.
     - serious
     - Operations carry an arrival stamp. A free tracker binds to the untracked die with the oldest
       operation, no tracker takes a head younger than it, and a drained tracker frees for it. A
       tracker whose head is held back ends its cache reads with a cache end. ``DIES`` = 8 is
       unchanged.
     - ordering model with one tracker per channel and age binding, scenario 3 included: no error;
       main bench at ``DIES`` = 4 (every run, with the held-back head and the age hold on channels 0
       and 7 in ``deadlock``): pass. Runs outside the bench at ``DIES`` = 4 and 6 (``mix`` seeds 1
       to 20, ``deadlock`` and ``merge``, some with a random initial state) passed once.
   * - S4
     - After a core reset alone, the remaining beats of an old data-out were taken as the first new
       unit.
     - serious
     - A core reset also resets the sequencers and decoders (an integration rule), and the block takes
       beats only while a data-out is outstanding.
     - bench run ``core_reset``: pass
   * - S5
     - A core reset of four cycles fell between two ring edges; the ring node kept its request high and
       the core ignored it until it saw it low.
     - serious
     - The core reset is stretched to at least 40 cycles, four ring periods.
     - bench run ``core_reset`` (two-cycle reset during a ring access): pass
   * - S6
     - The 2,048-bit broadcast of gathered words needed more tracks across the south band than it has.
     - serious
     - Each port sends 64-bit beats to its word's bank gather register, 512 wires in all.
     - routed without router violation, open or short

Changes after the review
------------------------

Three changes to the plan came from later work and were worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The die-queue and table SRAMs turned as the plan had them left 624 SRAM pins with no access
       point, and the first global route stopped.
     - serious
     - The four die-queue SRAMs and the table stand upright with their pins west.
     - routed run: no router violation, open or short
   * - L2
     - Configuration registers at the west edge (``CTRL.cache_en``, ``MERGE_IDLE``) reached the pick
       and the splitter's idle deadline in the same cycle, and missed by up to 45 ps at placement.
     - minor
     - Each user keeps a local copy; the splitter forms its deadline a cycle ahead.
     - placement of the current RTL: -4.1 ps before repair
   * - L3
     - The arrival-order rule of case S3 (fewer trackers than dies) left its 60-openings hold, its
       stamp wrap and its cross-channel stall unreached by any bench run, and the hold stops the
       descriptor port for all channels.
     - minor
     - Two runs at ``DIES`` = 4 drive the hold (a die in a 30,000-cycle read behind 90 later commands,
       and an operation left open while 64 open behind it); the plan states the stall. The layout is
       made at ``DIES`` = 4, so the hold's one-cycle path is timed.
     - main bench at ``DIES`` = 4, run ``deadlock`` (age hold on channels 0 and 7, open age hold on
       channel 0): pass

The 1.0 GHz speed grade
-----------------------

The plan of the grade, a full-layer layout of the frozen RTL at 1.0 GHz under B0's rules in A0's
outline, was reviewed in one pass against the requirements and the released design. The plan and
the grade's limits were fixed for each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Port budgets scaled with the period (40% and 50% of 1.0 ns) leave a sequencer's 445 ps path
       to the block's port 45 ps short at the chip, and a host port 55 ps short.
     - serious
     - The grade keeps the specification's budgets in time (445 ps, 555 ps, ring 4.5 ns), so its
       port paths have 111 ps less inside.
     - the grade's early run on its placed layout, ``sdc``: 23 of 23 items pass; the whole run of
       layout g1-3: ``sdc`` 23 of 23 and ``slack`` 36 of 36 pass (setup +32.6 ps)
   * - V2
     - One design description cannot serve both clocks. On A0's 1.111 ns description the grade's
       workload runs at 900 MHz against a 1.0 ns SDC, and moved to 1.0 ns it changes A0's and B0's
       ``power`` and ``record`` figures (the bench's load time falls by 10%).
     - serious
     - The grade has a description of its own at 1.0 ns, and its bench and idle-power runs take
       that period. ``design.json`` stays at 1.111 ns.
     - the grade's ``bench`` at 1.0 ns: 16 of 16 items pass, 128 cycles a unit, 9 cycles from
       landing to stream; A0's and B0's ``record`` in the release 1.0.1 runs: 22 of 22
   * - V3
     - A0's core holds 48% to 49% only up to 14,152 um2 of cells. Placed by the 48% rule instead, a
       faster netlist that grows by more than about 3% moves the die over the outline's bound, and
       the band split moves the macros.
     - serious
     - A0's die, core, macro places and pins are taken as coordinates. Speed comes from thresholds
       and placement rather than area, and a larger netlist would be listed and the outline decided
       from the measured figure.
     - the grade's floorplan checks: utilization 48.0% (13,331 um2 of cells), macros, pins and
       chains pass
   * - V4
     - The locked pending list of one row ``*`` was read as stopping a level's rows from being
       listed.
     - none
     - No fault. Rows for the grade and for the project's own checks pass the lock check under it.
     - ``signoff lock`` with a row of the grade and a row of an own check in the pending list: pass
