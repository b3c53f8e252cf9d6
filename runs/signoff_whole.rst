Whole sign-off of A0 and B0
===========================

Both runs judge the layouts of commit 1900acf: A0 (layout run d4-5) with ``signoff run
signoff/cowbell.toml -j 8 --record``, and B0, the ECO on it, with ``signoff run
signoff/cowbell_b0.toml -j 8 --record``, each on a saved copy of the build (``-D layout=... -D
netlist=...``) so that the flow could go on. The testbench and configuration are those of commit
0def6ed and later, which change no layout. ``runs/signoff_excerpt.txt`` holds the check lines.

A0
--

.. code-block:: text

   PASS  slack        36 of 36 items passed, 975 s
   PASS  drc          3 of 3 items passed, 3096 s
   PASS  gatesim      24 of 24 items passed, 2167 s
   OPEN  mutants      1 of 2 items passed, 3189 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN cowbell (not signed off): 27 passed; open: mutants

Every check passes but ``mutants``, which is listed in ``signoff/pending``. Setup at SS is +112.1 ps
(func); hold at SS, TT and FF is +16.4, +15.5 and +11.1 ps, within 0.9 ps of the flow's final report
(+19.0 and +12.2 ps at SS and FF). The static drop is 1.66% at the M9 strap pins. The gatesim
``errors`` run, which failed on the earlier layout, passes on both netlists from all four starts.

Mutants
-------

Five of 30 drawn mutants survive. Three attempts raised the count from 23 to 25:

- The idle run now checks that every region's input readies stay low while the region is stopped,
  as the interface specification says. It catches channel 2's region enable held at 1.
- New seeds of the random runs in the extra bench at ``DIES`` = 4 catch channel 0's reserved-slot
  ask pointer.
- The arrival-order cases (held-back head, age hold, open age hold) moved into the main bench's
  ``deadlock`` run, on channels 0 and 7. In a copy of the RTL where channel 7's ``ahead`` word is
  held at 0, the age hold on channel 7 fails; the drawn mutant, which drops one link of that OR
  chain, still passes.

The survivors are channel 5's ``write_hit`` inverted and channel 7's ``ahead`` term (both change which
of several waiting dies binds first, which the bench's checks of data and order do not see), a
landing bank pointer's encoder constant (fairness among channels), die queue 3's SRAM enable held at 1
(reads while idle) and the front region's clock gate held open. A copy with ``write_hit`` inverted in
all eight arbiters passed every run. The check is open in both steppings.

B0
--

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 418 s
   OPEN  electrical   9 of 13 items passed, 827 s
   PASS  slack        36 of 36 items passed, 835 s
   PASS  drc          3 of 3 items passed, 3116 s
   OPEN  mutants      1 of 2 items passed, 3258 s
   SIGNOFF OPEN cowbell_b0 (not signed off): 27 passed; open: mutants, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but ``mutants`` (the same bench and RTL as A0) and ``electrical``, both listed in
``signoff/pending``. The frozen-layout check passes on ports, pins, pin order, outline, clock tree,
logic and the M8 and M9 supply layers. Setup at SS is +112.1 ps; hold at SS, TT and FF is +11.4,
+10.5 and +6.1 ps under B0's 10 ps uncertainty. One pin of the frozen tree, on the landing region's
trunk net, reads 99.1 ps at SS and 91.2 ps at TT against 90 ps; the flow's extraction reads that net
under 90 ps, and the ECO may not change the tree (``runs/a0_closure.rst``).


Not run
-------

The release bars (``--release``) were not applied, since items stay open in both runs.
