Gatesim errors run on the routed netlist
========================================

Sign-off's gatesim check failed the bench run ``errors`` on the routed netlist of layout run 16 from
all four starts, while the synthesized netlist passed. The check alone on that layout and netlist
(``signoff run --only gatesim``, run ``gatesim_before``) gave the same miss:

.. code-block:: text

   OPEN  gatesim      23 of 24 items passed, 2606 s
         fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL some landing slot
         took fewer than two decode errors or two short units

   routed:       short units by slot '{'hf, 'h1, 'he, 'h10, 'ha, 'h9, 'ha, 'hd, 'h3, 'h4, ...}
   synthesized:  short units by slot '{'h5, 'h7, 'h4, 'h4, 'h2, 'h8, 'h7, 'h4, 'h3, 'h9, ...}

Cause
-----

The design was not at fault. The testbench fed the two netlists different stimulus.

We rebuilt sign-off's zero-delay models of both netlists with a dump of every flip-flop and latch
(26,671 states, in cell-name order) and every port at each falling core clock edge, and ran
``test=errors`` from the all-ones start. Every state and every output (``scan_out`` aside, which the
synthesized netlist lacks) is the same in both runs up to cycle 398. At cycle 399 only inputs differ:
the sequencers of channels 1 and 6 present a completion (``ch1_rb_valid`` with die 3,
``ch6_rb_valid`` with die 2) in the synthesized run and nothing in the routed run. The first
registers to differ follow one edge later, at cycle 400: ``u_chan_arb[1].rb_done[3]`` and
``u_chan_arb[6].rb_done[2]``, which take the completion link, together with the latches of the clock
gates in those two arbiters whose enables follow from them.

The clock network does not separate the two runs. ``u_chan_arb[1].rb_done[3]`` is clocked as follows:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Clock path of ``u_chan_arb[1].rb_done[3]``
   * - Synthesized
     - ``core_clk``, ``u_clk_ctrl/u_gate[1]`` (ICGx1), DFFHQNx1
   * - Routed
     - ``core_clk``, four tree buffers (BUFx8, BUFx5, BUFx24, BUFx5), ``u_clk_ctrl/u_gate[1]``
       (ICGx1), five tree buffers (BUFx8, BUFx24, BUFx24, BUFx12f, BUFx12), SDFHx1

Sign-off's models turn buffers into plain assignments, and in both models every one of the 24,706
registers has the same chain of gates from its clock pin (269 straight from ``core_clk``, 9,777
behind one gate, 14,472 behind two, 188 on ``ring_clk``). The input that differs comes from the
bench, which drives it with a nonblocking assignment at the rising edge, so it is not a race at the
design's inputs either.

The bench drew its random numbers from ``$urandom``. Verilator serves every ``$urandom`` of every
process from one generator per thread, and ``$urandom(seed)`` reseeds that one generator, so the
"own seed" of each process did not give it a stream of its own. Which process gets which number then
depends on the order in which the compiled model runs the processes of an edge. That order is fixed
for one build, which is why the four starts agree, but it follows the netlist. In the generated code
of the two models the processes that draw run in this order:

.. code-block:: text

   synthesized:  FTL driver, stream monitor, ring master, decoders 1 3 5 7, sequencers 0 to 7, ...
   routed:       FTL driver, stream monitor, decoder 4, sequencer 4, ring master, decoder 5,
                 sequencer 5, decoder 3, sequencer 3, ...

From the random starts, the values that the SRAM models return while disabled are drawn from the
same generator as well. Every run on the two netlists therefore ran other stimulus. The workload run,
for example, checked 294 units in 125,559 cycles on the synthesized netlist and 331 units in 101,554
cycles on the routed one, and both passed. The errors run was the one to fail, because its last sweep
stops after 80,000 cycles when a slot has not taken two short units, and on the routed netlist's
course slot 1 took one. The processes also shared the reference model without a fixed order. A
completion taken by the stream monitor, for example, frees its tag for the FTL driver in the same
edge or in the next one, depending on which process runs first.

Fix
---

The testbench now keeps its course on any netlist (commit "Draw bench randomness per process and
step the port models in a fixed order"):

- Each process draws from a generator object of its own (``random_stream``, splitmix64, seeded from
  ``+seed`` and the process's number as before), and nothing calls ``$urandom`` or ``shuffle``.
- The stream monitor, the eight sequencers and decoders and the FTL driver no longer have processes
  of their own. One process steps them on each core clock edge in that fixed order, ahead of the
  watchdog.

The checks are unchanged, and so are the goals of every run, the 80,000-cycle limit of the landing
sweep among them. The random draws are new, so every run takes a new course on the RTL as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - gatesim
     - ``errors``, routed netlist
     - ``errors``, synthesized against routed
   * - ``gatesim_before``
     - before the fix
     - OPEN, 23 of 24 (the pending row)
     - FAIL from all four starts, slot 1 took one short unit
     - other courses from cycle 399
   * - ``gatesim_after``
     - fixed
     - 24 of 24 (and the stale pending row, now removed)
     - PASS from all four starts, every slot took at least three short units
     - the same logs

The after run read:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 2288 s
         fail pending/final/test=errors: nothing fails under the pending row
         cowbell:gatesim:final/test=errors: remove the row

All 48 logs of the after run (twelve runs, four starts) are the same on the two netlists but for
their run times, and each run's log from the seed-1 start is the same as the RTL run's in the
project's own Verilator bench. With the fixed bench, the twelve runs on the RTL and the six at
``DIES`` = 4 pass, with the same figures as before (128 cycles a unit on the workload, 9 cycles
from landing to stream). Sign-off's bench and coverage checks alone (``--only bench,coverage``)
pass 16 of 16 and 3 of 3, with 99.6% of lines and 99.4% of branches, as before the fix.

Open
----

- The main process of the bench still waits on the same edges as the models and reads what they
  write. In Verilator a waiting process resumes before the clocked processes of its edge, whatever the
  netlist, but the language leaves that order to the simulator.
- No whole sign-off run has been made with the fixed bench, mutants were not run, and neither was
  the bench in the four-state simulator (``make bench-sim``).
- The state dumps came from copies of sign-off's two models with a dump process added, built
  outside the project. Those copies and their scripts are not kept.
