Port faults mended in release 1.2
=================================

Four faults showed at the ports of the RTL frozen at commit aa3b528, at ``DIES`` = 4 and at 8. Each
got a directed bench run that fails on that RTL, the RTL was mended, and A0 was laid out again from
it (layout d4-8) with B0 redone by its ECO on that layout. The bench runs were written from the
interface specification apart from the RTL changes.

Bench runs
----------

Each new run failed on commit aa3b528's RTL in both builds (``make bench``, ``make bench-dies``) and
passes on the mended RTL, with every earlier run still passing (23 runs at ``DIES`` = 4 and 9 at 8).

.. list-table::
   :header-rows: 1

   * - Run
     - On the frozen RTL
     - On the mended RTL
   * - ``done_wait``
     - data-out for die 0 offered 1 cycle after its array read was sent, before its completion
     - the done bit taken at cycle 405 is ignored (read sent at 408), ``rb_unexpected`` set, the
       data-out waits for the real completion
   * - ``bank_trickle``
     - channel 5 landed its 512 beats in 10,441 cycles (10,440 at ``DIES`` = 8)
     - 1,023 cycles at both ends
   * - ``bank_pause``
     - 3,969 cycles
     - 1,023 cycles
   * - ``bank_stream``
     - first stream beat 3,079 cycles after the last landing beat
     - 9 cycles
   * - ``pick_order``
     - array reads to dies 6 0 1 2 3 4 5 7 at ``DIES`` = 8; 3 2 6 4 0 7 1 5 in the second round at 4
     - 6 3 1 7 4 5 2 0, and 3 6 2 4 0 7 1 5, the arrival orders
   * - ``reset_access``
     - from k = 39 a read of ``ID`` met by a core reset got a normal response carrying 0, and writes
       from k = 38 a normal response although the reset had undone them
     - every access the reset meets, k = 0 to 47, gets an error response

The sign-off bench takes at most twelve entries, so the six runs join four existing ones there
(``latency``, ``core_reset``, ``deadlock`` and ``gated_reset``), each later test starting from a core
reset.

Mends
-----

- Done bit: a tracker still enters its busy state at the pick, so the ready timeout counts the wait
  for ``ch<c>_cmd_ready``, but it accepts a done bit only from the second cycle after the command's
  transfer. An earlier bit is ignored and sets ``EVENTS.rb_unexpected``. This holds for array reads,
  cache reads and cache ends alike.
- Bank hold: a landing port asks for a bank only once it holds every beat of a word, and sends the
  beats one a cycle from the cycle after a registered grant, so a gather register is owned only while
  a word moves into it. The port buffer grows from four to six beats to keep one beat a cycle, and a
  unit counts as landed at the first beat of its last word, which keeps the latency at 9 cycles.
- Pick order: for each pair of trackers the arbiter counts, for each of the first tracker's up to
  three operations, the second tracker's operations that arrived before it. An operation arrives
  when its tracker asks for it as the head, and leaves with the last unit of its cache record. The
  pick reads one registered bit a pair, as before. A first version ranked operations from their
  refill and had the die queues serve refill requests oldest first, which took 224 more flops and
  put the floorplan at 49.1% (below).
- Register access and core reset: the register side no longer clears ``ack``, ``rdata`` and
  ``error`` on a core reset, so the response word is stable whenever the ring node may take it, and
  the ring node settles the response's type only after ``ack`` has fallen, by when its synchronizer
  shows any core reset that came before the word was taken. An access takes about three ring cycles
  longer.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after synthesis
     - Registers
     - Standard cells at the floorplan (um2)
     - Utilization in the 313.04 x 260.82 um core
   * - aa3b528 (release 1.1)
     - 81,232
     - 20,694
     - 13,332
     - 48.0%
   * - mended, refill order in the die queues
     - 85,653
     - 22,086
     - 14,212
     - 49.1% (over 48 +- 1)
   * - mended, request order (d4-8)
     - 84,432
     - 21,862
     - 14,040
     - 48.9%

At 48% the mended RTL would set a core of 83,602 um2 and a die of 86,129 um2, over the
specification's die area of 83,300 to 85,000 um2. The core is therefore kept at the first freeze's
313.04 x 260.82 um, so the die stays where it was and the mended RTL starts at 48.9%. The macro rows
and the pins follow the placed cells, and the grade takes them again from d4-8.

Layouts
-------

The flow's own figures, from its final reports:

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed setup (ps)
     - Routed setup SS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - Overflow edges
     - Router violations
   * - d4-7 (release 1.1)
     - +25.2
     - +112.3
     - +22.7 / +10.6
     - 7.12%
     - 80
     - 0
   * - d4-8
     - -21.1 (bound -55.6)
     - +102.3
     - +21.6 / +11.2
     - 7.17%
     - 88
     - 0

The placed worst path of d4-8 runs from a die queue's ``full`` flag into the splitter's queue write,
logic that the mends do not touch; repair and the tree close it. B0's ECO on d4-8 added 8 buffers of
137,452 cells, moved, resized or removed none, and kept all 23,595 registers (``make check-eco``).
A second build of d4-8 from commit 2c3773e on a new machine gave the same final DEF (MD5
f2a82757577b292798ddcec5a7ebd38f).

Sign-off runs
-------------

- A0, ``signoff run signoff/cowbell.toml --record`` on d4-8 (RTL of commit dc76efe): SIGNOFF FAIL,
  27 checks passed and ``mutants`` failed, 76.7% (23 of 30) against 85%. Setup +104.8 ps and hold
  +10.5 ps at the worst corner, 104.5 mW on the workload, die 84,144 um2, ``electrical`` 13 of 13.
  The survivors: in ``chan_arb.sv`` the lowered count when the second tracker of a pair retires
  (channel 4), the write hit of the tracker age logic (channel 5) and the shifted count when an
  operation arrives (channel 6); in ``landing.sv`` a bit of the bank pointer; in ``delivery.sv``
  ``record_write + 1`` with bit 1 stuck at 1; the registered chip enable of a die-queue SRAM; the
  front region's clock-gate enable.
- B0, ``--record --only timing`` on the ECO of d4-8 with slew repaired to 5% under 90 ps: FAIL on
  ``electrical``, 90.69 ps at ``u_landing/rebuffer14035/A`` (func and shift, SS), where the ECO's own
  extraction read 85.3 ps. Hold +5.5 ps, setup +104.8 ps.
- B0, ``--record --only project,function,logic,layout,decks``: every check passed but ``mutants``,
  which reads as A0's.
- The ECO now repairs slew to 12% under the limit: 69 buffers added of 137,452 cells, none moved,
  resized or removed, all 23,595 registers kept (``make check-eco``, final DEF MD5
  ba39875e898219b95a775fbeb0e2b30f). ``signoff run signoff/cowbell_b0.toml --only electrical`` on it:
  13 of 13, worst slew 88.5 ps at SS on a scan-enable pin.

- B0, ``signoff run signoff/cowbell_b0.toml --record`` on a clean clone of commit 2affc3d, with the
  layouts that a ``make signoff-builds`` of that clone's parent c2b1c8a rebuilt bit for bit (A0 final
  DEF f2a82757..., B0 ba39875e..., grade 219e3ecb...), which the later commits do not touch: SIGNOFF
  OPEN, 28 checks passed and ``mutants`` open at 83.3% (the pending row). Setup +104.3 ps at SS,
  hold +16.0 / +12.2 / +5.5 ps at SS / TT / FF, worst transition 88.5 ps (``electrical`` 13 of 13),
  104.5 mW, cell area 17,491 um2, lines 99.9% and branches 99.7% by the main bench, ``gatesim`` 24
  of 24 with the new runs on B0's netlists, ``frozen`` 9 of 9. The audit's four checks reported at
  6,121 s. The run renewed B0's rows of ``runs/signoff.csv``.

- A0, ``signoff run signoff/cowbell.toml --record`` on the same clone after B0's run: SIGNOFF OPEN, 27
  checks passed and ``mutants`` open at 83.3%; every recorded figure equal to the d4-8 record (setup
  +104.8 ps, hold +10.5 ps, 104.5 mW, 17,486 um2), ``gatesim`` 24 of 24 with the new runs on A0's
  netlists. The audit's four checks reported at 6,776 s.

Mutants
-------

The bench run ``trackers`` was added for the age-logic survivor. It fails on a copy of the RTL in
which die 5's whole write hit reads inverted (a tracker binds to die 5 at reset and never lets it go,
so the run sees three array reads in flight where four trackers serve four dies), and the RTL passes
it. The drawn mutant is narrower: it inverts the die compare of one write slot
(``pending_die[4 + s] == 3'(d)`` in channel 5), so die d looks live only while another die's
operation waits in that slot for its queue write. ``signoff run signoff/cowbell.toml --only
mutants`` on the bench with ``trackers`` (commit db9a8c8, 568 s) read the same 76.7% (23 of 30) with
the same seven survivors, and 95% (19 of 20) in control logic. The order survivors and this one need
a run that predicts the pick while dies hold several operations and queue writes wait; until then
``signoff/pending`` lists the mutant check of A0 and B0.

Two bench runs followed (commit 2affc3d). To see which bit each survivor changes, sign-off's own
mutated netlist of the record run (``mutants/mutated.v``, where ``+signoff_mutant=N`` switches
mutant N on) was simulated with the bench in the simulator, one run per mutant and test, and the
registers named in the netlist were traced:

- Survivor 0 is the lowered count of pair 0-1 for the first tracker's third operation in channel 4,
  not for its oldest one: a run in which the second tracker retires while the first holds one
  operation (kept out of the tree) moved the mutated netlist's count for index 2 from 0 to 3 and
  left the pick unchanged. ``pick_cache`` gives die 0 three operations (the first cache read holds
  a cache record, a page record and a head), lets die 1 read and retire a unit meanwhile, and holds
  the link while die 0's second cache read ends; die 0's cache end must then go before die 1's next
  array read. It fails on mutant 0 in channel 4 alone and passes on the RTL at ``DIES`` = 4 and 8.
- Survivor 5 (bit 1 of ``record_write + 1`` stuck at 1) adds 2 to the count of started units after
  every other start, so with ``cpl_ready`` low the stream stops with three completions held instead
  of five. ``cpl_hold`` holds ``cpl_ready`` low while eight single-unit commands land and checks that
  five units stream and five completions wait, in four rounds that start at each count of started
  units modulo 4. It fails on mutant 5 in its first round. The specification does not bound this
  number, so the run checks the capacity that the plan now states (Data flow).

``signoff run signoff/cowbell.toml --only design,bench,mutants`` on commit 2affc3d: bench 16 of 16,
mutants 83.3% (25 of 30) against 85%, control 95% (19 of 20), the bench figures unchanged. The five
survivors, as read from the RTL and from port traces of the mutated netlist against the unmutated
one in the bench runs workload, idle, mix, gated_reset, backpressure, merge and deadlock:

- 22, ``operations[i] == 2'(k + 1)`` stuck at 1 in channel 6's shifted count: when a tracker with one
  operation retires it and takes a new one in the same cycle, the mutant also writes the entry of a
  second operation, which the tracker does not hold; the next arrival writes that entry before it is
  read. No port trace differed.
- 8, die queue 3's registered SRAM enable stuck at 1: the SRAM repeats its last access while idle,
  which rewrites the same word or reads data that nothing takes. No port trace differed.
- 13, the front region's clock-gate enable stuck at 1: the region's clock never stops.
  ``desc_ready`` falls a cycle earlier as the region stops, while no descriptor is offered. A probe
  that offered a descriptor at 64 offsets after the one before saw it wait one cycle at most, with
  and without the mutant, where the specification allows two.
- 21, channel 5's write-slot die compare for die 6 inverted: die 6 looks live while another die's
  operation waits in that slot, for a cycle at a time, and its tracker binding shifts by a cycle or
  two. Command timing differs in the deadlock and mix runs; the binding and pick orders that the
  bench checks hold.
- 4, a bit of landing's bank pointer forced to 1: after an even port wins that bank the next odd
  port loses its turn. Port traces differ in ``dat_ready``; the specification leaves the order in
  which ports take a bank free, and in a probe with all eight decoders sending every cycle each port
  landed its units at the same rate with and without the mutant.

The probes and traces used copies of the bench that are not kept in the tree. No check at the ports
grounded in the specification or the plan was found for these five, so ``signoff/pending`` lists the
mutant check of A0 and B0 at 83.3%, and release 1.2 cannot be signed off on this draw.

The grade's mutant check on the same bench (``signoff run signoff/cowbell_1g.toml --only mutants``,
commit 816d662, 1,395 s) draws the same 30 and catches 26 (86.7%, at least 85) and 20 of 20 in
control logic, so its pending row is gone. Survivor 21 is caught there by the errors run, at the
grade's period of 1.0 ns: the run's goal that every landing slot take at least two decode errors and
two short units was missed. That goal checks the run's own stimulus, and which slot a unit takes
follows command timing, which the mutant shifts; at 1.111 ns the same mutant left the goal met.

The 1.0 GHz grade was laid out again from the mended RTL (``make grade``, layout g1-4, final DEF MD5
219e3ecbe30eaceb3838a1ee3168ee77): utilization 49.0% at the floorplan in A0's core, routed setup
+38.2 ps at SS and hold +23.0 / +10.2 ps (SS / FF) in the flow's own timing, hold buffers 5.72%;
every own check passed and failed on its bad input. Its sign-off run was not made again.


Short units and queued operations
---------------------------------

Two cases of the landing and pick faults were left by the mends above, both at the ports of the RTL
of commit dc76efe at ``DIES`` = 4 and 8. A unit that ends inside its last word streamed up to 12
cycles after its last landing beat: a last word of one to three beats waited for the four beats of
the word ahead to drain before it could ask for its bank. An operation queued while its die's head
register was full ranked from the cycle its tracker asked for it, behind later operations of other
dies. Two bench runs were written from the specification for them, and a third for the new pick
logic:

.. list-table::
   :header-rows: 1

   * - Run
     - On the RTL of commit dc76efe
     - On the mended RTL
   * - ``short_unit``, units alone (one data-out outstanding, a beat every other cycle)
     - 11 cycles for 5, 9, 129, 257 and 509 beats, with and without ``dat_err``; 9 for the others
     - 8 cycles for every length from 1 to 9, 129, 255 to 260 and 509 to 512
   * - ``short_unit``, second of three data-outs (a beat every cycle)
     - 12 cycles for 257 and 509 beats, 11 for 258 and 510, 10 for 259 and 511, 9 for 260 and 512
     - 8 cycles, and 9 for 512 beats with ``dat_err``, which is read from the banks
   * - ``pick_queued``, three channels
     - B's data-out 9 cycles before A's third, on every channel
     - A's third data-out first, on every channel
   * - ``pick_retire``, every channel, both orders of the last two arrivals
     - passes (written after the mend)
     - passes

The mends:

- Landing: a unit of the wrong length is streamed as zeros and never read, so its port now lands it
  in the cycle after its last beat reaches the input register (``zu_valid``, ``zu_slot``), and the
  bank path no longer lands such a unit. Its words still drain to the banks before the stream's 128
  zero beats free the slot.
- Pick: every operation takes its stamp when it opens in the splitter, at every ``DIES``. A refill
  enters its tracker's order with the count of the other trackers' operations that are older by
  stamp, and adds one to the counts of their younger operations. Each tracker keeps the stamps of
  its up to three operations and marks one old at 63 openings, before the count wraps, so a long-held
  operation stays ahead of every refill. The age hold that kept waiting operations under 64 openings
  at ``DIES`` below 8 is now built at 8 too, and a tracker waiting for a refill keeps its region's
  clock running, which keeps a refill at most 62 openings old when it is ranked.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after synthesis
     - Registers
     - Standard cells at the floorplan (um2)
     - Utilization
   * - dc76efe, 313.04 x 260.82 um core
     - 84,432
     - 21,862
     - 14,040
     - 48.9%
   * - mended, same core
     - 90,983
     - 22,654
     - 14,928
     - 50.0% (``check-floorplan`` FAIL, target 48 +- 1)
   * - mended, 316.28 x 264.06 um core
     - 90,983
     - 22,654
     - 14,928
     - 48.8%

The arbiters take 85% of the growth (about 88 um2 each, from 591 to 679 um2), the landing ports
10 um2 each. With the old core the floorplan check failed, and at 48% the die would have grown to
about 87,500 um2, over the specification's 85,000. The die therefore keeps its 317.36 x 265.14 um,
and the core reaches to 0.54 um (two rows) of its edge instead of 2.16 um. Nothing but pins stands
in that margin; the pins, macro rows and grade coordinates follow the new core.

Layouts
~~~~~~~

Built by ``make place``, ``make handoff-a0`` and ``make -k signoff-builds`` on commit 5ebd46f, in the
flow's own timing:

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed setup (ps)
     - Global route setup SS (ps)
     - Routed setup SS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - Overflow edges
   * - A0 d4-9
     - -11.4
     - +48.4
     - +86.8
     - +18.4 / +11.2
     - 7.58%
     - 79 (``runs/congestion_a0_d4_9.png``)
   * - grade g1-5, at 1.0 ns
     - not reported
     - +40.1
     - +29.7
     - +27.2 / +10.6
     - 3.80%
     - 21

The router reported 0 violations on both. B0's ECO on d4-9 locked all 147,535 A0 cells and 24,380
registers and placed 104 cells, with no move in legalization; its own timing under the B0
constraints reads setup +86.8 ps and hold +13.4 / +6.2 ps (SS / FF), with no pin over its limit.
Every own check of the three layouts passed and failed on its bad input. On the old core, before the
outline change, the same RTL reached global route at +44.0 ps with 49 edges over.

Sign-off run of d4-9
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cowbell.toml -j 12 --record`` on commit cfe1459 (layout d4-9, 7,043 s): SIGNOFF
FAIL, 27 checks passed and ``drc`` failed. Setup +103.2 ps and hold +9.2 ps at the worst corner, 104.8
mW on the workload, cell area 18,539 um2, ``gatesim`` 24 of 24, ``mutants`` 86.7% (26 of 30) and 95%
in control logic, ``bench`` 16 of 16 (excerpt in ``runs/signoff_excerpt_d4_9.txt``). The run rewrote
A0's rows of ``runs/signoff.csv``.

::

   FAIL  drc          3 of 4 items passed, 4859 s
           fail rule/M5.W.3: 102 of 'M5 horizontal width may not be an even integer multiple of its
           minimum width' at (135.80, 249.93) in cowbell, (135.80, 249.99) in cowbell, (178.91, 83.73)
           in cowbell and 99 more; stock blocks have none

Every marker lies on a via stack of the supply grid under an M9 strap that covers an edge with part
of its width. At x = 135.8 the VDD strap of the pair at 138.9 um overlaps the east end of bank 1's and
bank 5's M4 supply stripes (136.085 um) by 0.573 um; at x = 178.9 the VSS strap of the pair at 178.4
um ends 0.525 um over the rails, which stop at bank 2's and bank 6's halo (179.225 um). There the
stacks are one cut wide, and the grid's 54 nm M5 fill around them is 0.48 um long. The wider core had
moved the macros and the straps that are placed between them; the drc check of d4-8 had passed. In
the floorplan database of d4-9, 749 M5 fills shorter than 1 um stood at four strap
positions (x = 103.1, 135.8, 178.9 and 238.8 um).

Grid clearance and layout d4-10
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid now moves a strap pair clear of every macro's halo edge and of the ends of its M4 stripes,
by the smaller step plus 0.1 um, before the straps are drawn (``flow/grid.tcl``, Clearance at macro
edges). Four pairs moved (105.0 to 104.6, 138.9 to 139.6, 178.4 to 179.1 and 240.8 to 240.2 um, as
the grid prints them), and the floorplan database then held no M5 fill shorter than 1 um, against 749 before.

A0, B0 and the grade were built again from commit 1871472 in a clean clone (``make -k
signoff-builds``). Every own check of A0 and the grade passed and failed on its bad input, and so did
B0's ECO, final, route, scan-shift and reset checks; B0's idle-power and equivalence checks were
still running when this record was written.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed setup SS (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - Overflow edges
     - Final DEF MD5
   * - A0 d4-10
     - +29.4
     - +21.7 / +12.6
     - 7.93%
     - 41 (``runs/congestion_a0_d4_10.png``)
     - aafdd8faa9cadc76226711ed9f925d12
   * - B0 on d4-10 (61 cells placed, all 24,380 registers kept)
     - +29.4
     - +16.7 / +7.6 (B0 constraints)
     - as A0's, and 61 cells
     - not read
     - fb2ffce389566cbc3157d9545005e785
   * - grade g1-6, at 1.0 ns
     - +38.2
     - +16.8 / +9.9
     - 4.78%
     - 32
     - 019246f7d3262dfb18d56211fa1b67ba

``signoff run signoff/cowbell.toml --only drc`` on d4-10 (1,891 s): ``drc`` 3 of 3, on 173 of
the 864 windows. ``--only grid,ir``: ``grid`` 7 of 7 and ``ir`` 2 of 2, with a static drop of 2.71%
(18.9 mV) against 1.70% on d4-9 and the 3% limit. The pair at 178.4 um moved east, off the rails that
end at bank 2's halo, since that step was the smaller one, so that row piece lost a VSS strap; moving
such a pair onto the rails instead would keep the drop nearer d4-9's and was not tried. Setup fell from +86.8 to +29.4 ps in the flow's own timing, with the placement
that the moved straps gave; no whole sign-off run was made on d4-10, so A0's recorded figures in
``runs/signoff.csv`` are those of d4-9.

Recorded figures of d4-10, its ECO and g1-6
-------------------------------------------

The layouts above were judged in part with ``signoff run ... --record --only`` in clean clones of
commit 2e8ee51 whose build folder held them (every stage's inputs had the same content as at commit
1871472; only the grade's floorplan and placement were made again, since the header of its
coordinates file had changed, and gave the same final DEF). Each run renews only its checks' figures
in ``runs/signoff.csv``:

- A0: ``design, size, routing, slack, power`` and then ``placement``. Every check passed.
- B0: ``design, size, bench, routing, slack, power``, then ``placement``, then
  ``constrained, exceptions``. Every check passed.
- Grade: ``design, size, bench, routing, slack, power``, then ``placement, constrained,
  exceptions``. Every check passed.

Two runs of ``placement, corners, parasitics`` were stopped before they ended, since ``placement``
alone gives the area figures; they wrote nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 d4-10
     - B0 on d4-10
     - grade g1-6
   * - Setup slack at sign-off (ps)
     - +46.0
     - +46.0
     - +46.9 (at 1.0 ns)
   * - Hold slack at sign-off (ps)
     - +12.1
     - +7.1
     - +6.6
   * - Power on the workload (mW)
     - 104.67
     - 104.68
     - 118.39
   * - Cell area (um2)
     - 18,561
     - 18,566
     - 19,089
   * - Wire length (um)
     - 991,160
     - 991,212
     - 1,017,100
   * - Bench: read units per us (mix, seed 1)
     - 2.058 (d4-9's run, same RTL and bench)
     - 2.058
     - 1.741

Sign-off's setup slack of d4-10 (+46.0 ps) lies above the flow's own final report (+29.4 ps) and
below d4-9's (+103.2 ps).

Release run of release 1.2
--------------------------

``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` ran in a clean clone of commit 7912af1
whose build folder held the layouts above. The make ran ``signoff-builds`` again first: the handoff
views and every own check of A0, B0 and the grade, with their bad inputs, passed as before, and no
layout stage was redone. B0's recorded timed endpoints and the grade's rows were renewed by the runs
above while the release run went on, and the clone was moved forward during B0's run, to commit
989fd11 (B0's rows) and then to 622349e (the grade's rows), before B0's and the grade's ``record``
checks read them; the commits in between change ``runs/signoff.csv``, the message model and
documents, none of which a check reads besides ``record``.

- A0: **SIGNOFF PASS**, 29 checks passed, 5,048 s; ``record`` 22 of 22. Setup +46.0 ps (func, SS, from
  ``ch5_cmd_ready`` to a pair count of channel 5's arbiter), hold +12.1 ps (FF), max transition
  92.9 ps, IR drop 2.11% (VDD) and 2.71% (VSS), ``drc`` 3 of 3, mutants 86.7% and 95%, coverage
  99.9% of lines and 99.7% of branches.
- B0: **SIGNOFF PASS**, 30 checks passed, 6,939 s; ``frozen`` 9 of 9, ``record`` 22 of 22. Setup
  +46.0 ps (the same path), hold +7.1 ps (FF), max transition 88.0 ps (limit 90), IR drop 2.11% and
  2.70%, ``drc`` 3 of 3, mutants 86.7% and 95%.
- Grade: stopped unfinished about 20 minutes in, since it could not end before this record was written, after ``lock``,
  ``size``, ``design``, ``structure``, ``grid``, ``equiv`` and ``crossings`` had passed; the stop
  ended the mutant check's compile (shown as an error). The grade is not signed off on this RTL.

Excerpts: ``runs/signoff_excerpt_release_1_2.txt``.
