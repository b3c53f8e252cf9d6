Whole sign-off of A0 and B0
===========================

Layout d4-7
-----------

Both runs judge layout d4-7, which commit ff828dc and every later commit build: A0 with ``signoff
run signoff/cowbell.toml -j 14 --record``, and B0, the ECO on it, with ``signoff run
signoff/cowbell_b0.toml -j 14 --record``, each on a saved copy of the build (``-D layout=... -D
netlist=...``, and ``-D start=...`` for B0's frozen start). The testbench is that of commit a07bb2d.
``runs/signoff_excerpt.txt`` holds the check lines.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 969 s
   PASS  slack        36 of 36 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 2071 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  clocks       16 of 16 items passed, 3578 s
   SIGNOFF PASS cowbell: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A0 passes every check. Setup at SS is +112.3 ps (func); hold at SS, TT and FF is +22.7, +17.4 and
+10.6 ps, within 2 ps of the flow's final report (+20.7 and +11.4 ps at SS and FF). The worst
transition is 88.2 ps, on a data pin, against A0's 120 ps. The static drop is 1.47% at the M9 strap
pins.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 540 s
   PASS  electrical   13 of 13 items passed, 722 s
   PASS  slack        36 of 36 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 2356 s
   SIGNOFF PASS cowbell_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 passes every check. The frozen-layout check passes on ports, pins, pin order, outline, clock tree,
logic and the M8 and M9 supply layers. Setup at SS is +112.3 ps; hold at SS, TT and FF is +17.7,
+12.4 and +5.6 ps under B0's 10 ps uncertainty. The worst transition is 88.2 ps at SS against 90 ps,
on the data pin that is A0's worst too; no pin of the frozen tree is among the worst. B0's control
mutants are a draw of their own and are all caught.

Layout d4-6
-----------

On layout d4-6 (commit efc5b98), the whole A0 run passed with 28 checks (setup +73.8 ps at SS, hold
+21.6 / +17.7 / +11.7 ps). The B0 run's electrical check read the pin of the frozen tree that had
failed on d4-5, on the landing region's first net, at 93.2 ps at SS and 88.1 ps at TT against 90 ps,
and the run was stopped once the fix was under way (``runs/a0_closure.rst``). Its figures were
recorded for A0 and replaced by those of d4-7.

Layout d4-5
-----------

The runs of the layout of commit 1900acf (layout d4-5) ended SIGNOFF OPEN: A0 with 27 checks passed
and ``mutants`` open (25 of 30), B0 with ``mutants`` and ``electrical`` open, one pin of the frozen tree
at 99.1 ps at SS (91.2 ps at TT). Setup at SS was +112.1 ps; hold at SS, TT and FF was +16.4, +15.5 and
+11.1 ps in A0, and +11.4, +10.5 and +6.1 ps in B0.

Mutants
-------

26 of the 30 drawn mutants are caught, all by the main bench alone, and 19 of the 20 control
mutants in A0's run (20 of 20 in B0's control draw). Against the run of layout d4-5, two directed cases in the main bench's ``deadlock`` run
caught two more (``doc/verification.rst``):

- The attach case checks the order of a channel's first array reads against the plan's binding rule
  when two untracked dies wait behind four tracked ones. Channel 7's ``ahead`` term that the draw
  breaks drops the dies 0 to 4 from die 6's comparison, so die 6 took the second tracker ahead of
  the older dies 2, 4, 0 and 1 (reads 7 2 4 6 0 1 instead of 7 2 4 0 1 6). A first version of the case, which checked only that
  all work finished, passed that mutant.
- The reserved-slot case fills every pooled landing slot with units that wait behind a unit 0 on the
  channel's second tracker, while the first tracker asks for the reserved slot with a unit that is
  not next. Channel 0's request pointer that the draw breaks keeps asking for the first tracker, and
  no unit lands again (the watchdog fails the run). Before, only the random mix with seed 3 in an
  extra bench caught it.

The four survivors: a landing bank pointer's encoder constant, which only changes which port wins a
bank next; die queue 3's SRAM enable held at 1 (the SRAM repeats
its last access while idle); the front region's clock gate held open (the region is clocked while
idle); and channel 5's ``write_hit`` term for die 6 inverted, which changes the age that die 6 shows
while an operation waits for its queue write. The attach case on channel 5 does not catch that one.
The control survivor holds channel 0's ``win_command`` at 1 in the page-command term. These stay
listed as weaknesses of the bench.

Release runs
------------

The release runs (``--release``) follow the recorded runs, on the same saved layouts. A0's, ``signoff
run signoff/cowbell.toml -j 14 --release``, from the checkout of commit 9122306 with B0's figures just
recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowbell: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 comes from one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of
commit 71919d5, with an empty build folder. It built synthesis, the flow to GDS, the B0 ECO and the
hand-off views of both steppings, ran every own check of both layouts with its bad input, and then the
release runs of A0 and B0 on what it had built, in 169 minutes (63 of them before the first sign-off
run). The layouts it built are those of the recorded runs: A0's final DEF and B0's DEF have the same
MD5 sums as the saved copies that the recorded runs read (33fed333... and b2f8d27c...).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1950 s
   PASS  clocks       16 of 16 items passed, 3386 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowbell: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 518 s
   PASS  electrical   13 of 13 items passed, 577 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowbell_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs pass with the release bars, and each one's figures equal the recorded ones (setup
+112.3 ps at SS; hold +22.7, +17.4 and +10.6 ps for A0 and +17.7, +12.4 and +5.6 ps for B0; worst
transition 88.2 ps; IR drop 1.47%; power 102.3 mW; mutants 86.7%). The control draws of these runs
differ from the recorded ones, and both are caught in full (20 of 20). In A0's run the lock check
found no locked limits beside the clone's folder and was not applicable; the lock check run alone in
the same checkout afterwards, with them in place, passed (2 of 2). B0's release run compared them.

Release 1.0.1
-------------

Release 1.0's clean ``make signoff`` failed on another machine of the same kind when sign-off's timing
audit ran past its 60-minute time-out (``runs/audit_time.rst``). Both configurations now set
``patience = 4``, and nothing that A0's or B0's build reads changed. Release 1.0.1 comes from one
``make -k signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 844cccf beside the locked
files, with an empty HOME and the Makefile's defaults (``THREADS=8``, ``SIGNOFF_JOBS=14``). The
machine was busy with other work throughout: the grade's flows, own checks and sign-off checks ran
beside it, and the one-minute load average during A0's audit was 13.8 on average and 24.4 at most, on
15 cores. The run took 176 minutes, 56 of them before the first sign-off run. A0's final DEF and B0's
DEF have the same MD5 sums as release 1.0's (33fed333... and b2f8d27c...), every own check passed,
and each failed on its bad input.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2147 s
   PASS  exceptions   3 of 3 items passed, 3644 s
   PASS  clocks       16 of 16 items passed, 3645 s
   PASS  constrained  19 of 19 items passed, 3645 s
   PASS  sdc          23 of 23 items passed, 3647 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowbell: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 638 s
   PASS  exceptions   3 of 3 items passed, 3509 s
   PASS  clocks       16 of 16 items passed, 3510 s
   PASS  constrained  19 of 19 items passed, 3510 s
   PASS  sdc          23 of 23 items passed, 3512 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowbell_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared the lock (3 of 3) and the recorded figures (22 of 22): setup +112.3 ps at SS, hold
+22.7, +17.4 and +10.6 ps for A0 and +17.7, +12.4 and +5.6 ps for B0, IR drop 1.47%, mutants 86.7%
with the control draws caught in full, coverage 99.7% and 99.5%.

The four checks that share the audit end with it. Each audit's timer session, timed from its script's
start to its table's last write, against the time-out of 240 minutes:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Audit session
     - Four checks reported at
     - Room left in the time-out
   * - A0
     - func
     - 50.5 min (3,028 s)
     - 3,645 s
     - 189.5 min
   * - A0
     - shift
     - 47.4 min (2,842 s)
     - 3,645 s
     - 192.6 min
   * - B0
     - func
     - 46.4 min (2,782 s)
     - 3,512 s
     - 193.6 min
   * - B0
     - shift
     - 43.2 min (2,590 s)
     - 3,512 s
     - 196.8 min

A0's functional audit here came within 9.5 minutes of the old time-out, and its checks reported
past 60 minutes of the run. The session started about 10 minutes into the run, after extraction.

Release 1.1
-----------

Release 1.1 adds the 1.0 GHz grade to ``make signoff``, which now builds the grade's layout, views and
own checks in a make of the grade's level beside A0's and B0's, and then runs the whole sign-off of
A0, B0 and the grade one after the other. Nothing that A0's or B0's build reads changed. The run
was one ``make -k signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 7a34215 beside the
locked files, with an empty HOME and the Makefile's defaults (``THREADS=8``, ``SIGNOFF_JOBS=14``),
started at 12:24. CI ran on another clean clone beside it for its first 52 minutes, and the builds of
the three levels ran side by side; the first sign-off run started 106 minutes in.

The final DEFs have the MD5 sums of the recorded layouts: A0 33fed333..., B0 b2f8d27c... and the
grade's g1-3 1b104f8e.... Every own check of the three layouts and netlists passed, each failed on its
bad input, and the routed netlists of A0, B0 and the grade were proved equivalent to the RTL. A0 and
B0 passed with the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 2998 s
   PASS  exceptions   3 of 3 items passed, 5062 s
   PASS  constrained  19 of 19 items passed, 5064 s
   PASS  clocks       16 of 16 items passed, 5064 s
   PASS  sdc          23 of 23 items passed, 5067 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowbell: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 848 s
   PASS  slack        36 of 36 items passed, 1036 s
   PASS  mutants      2 of 2 items passed, 3621 s
   PASS  exceptions   3 of 3 items passed, 5779 s
   PASS  clocks       16 of 16 items passed, 5780 s
   PASS  constrained  19 of 19 items passed, 5781 s
   PASS  sdc          23 of 23 items passed, 5784 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowbell_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared the lock (3 of 3) and the recorded figures (22 of 22): setup +112.3 ps at SS, hold
+10.6 ps (A0) and +5.6 ps (B0) at FF, power 102.3 mW, coverage 99.7% and 99.5%, mutants 86.7% (26 of
30) with the control draws caught in full (20 of 20). The audit sessions, timed as above:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Audit session
     - Four checks reported at
     - Room left in the time-out
   * - A0
     - func
     - 69.4 min (4,164 s)
     - 5,067 s
     - 170.6 min
   * - A0
     - shift
     - 62.0 min (3,722 s)
     - 5,067 s
     - 178.0 min
   * - B0
     - func
     - 78.7 min (4,722 s)
     - 5,784 s
     - 161.3 min
   * - B0
     - shift
     - 79.4 min (4,766 s)
     - 5,784 s
     - 160.6 min

The audits took longer than in release 1.0.1 on the same layouts. A0's ran beside A0's other checks
for their first 36 minutes and alone after that (load average about 1); B0's ran beside B0's other
checks, at a load average of about 14 on 15 cores. The longest, 79.4 minutes, uses a third of the
240-minute time-out.

The grade's release run, the third sign-off run of the make, started at 17:12, 168 minutes in. It was
stopped at 18:15, 63 minutes in, because it could not end within the session that release 1.1 had to
land in; the make then ended with its status (143). Its audit sessions had started at 17:30 and had
written about half of the table that A0's wrote. Every check that had reported passed but
``mutants``, which failed as in the recorded run, with the same survivor and the pending row's text:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1108 s
   PASS  bench        16 of 16 items passed, 1426 s
   PASS  ir           2 of 2 items passed, 3366 s
   PASS  drc          3 of 3 items passed, 3515 s
   PASS  routing      6 of 6 items passed, 3644 s
   FAIL  mutants      1 of 2 items passed, 3656 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

``exceptions``, ``clocks``, ``constrained`` and ``sdc`` did not report, and no verdict was written,
so this run counts for nothing beyond the lines above. The grade's recorded whole run
(``runs/grade_closure.rst``), on the same layout, reported every check and ended SIGNOFF FAIL on
``mutants`` alone. The grade is not signed off.
