Pairing behind a join
=====================

The splitter decides on a unit while the unit ahead of it is being placed. When the unit ahead joins
an open operation, the unit behind it may pair with that operation only if the operation has no
partner yet, and the splitter reads that pair flag from the joined operation's place in the window.
A copy of the splitter that reads place 0's flag from place 1 passed every run of the bench and of
sign-off's bench check. The directed two-plane case of ``test=merge`` joins an unpaired operation,
and the random runs check data alone, so a pair missed there costs only an extra read.

The bench run ``pair_join`` (test plan, Runs) covers the decision at every place, with the flag set
and clear and the other places holding the opposite flag. It needs no RTL change.

Runs
----

All runs are of commit 19c52f6 or of copies of it with one line of ``rtl/splitter.sv`` changed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Result
   * - As committed
     - ``make bench`` and ``make bench-dies`` (Verilator, ``DIES`` = 4 and 8), and ``pair_join`` in
       the simulator at 4 and 8
     - pass, every run; ``pair_join`` takes 41,195 cycles at 4
   * - As committed
     - Sign-off's bench check (``signoff run signoff/cowbell.toml --only
       lock,design,bench,coverage,mutants``)
     - all five pass: bench 16 of 16 (``test=merge+pair_join`` in 183,824 cycles), coverage 99.9%
       of lines and 99.7% of branches, mutants 86.7% (26 of 30) and 95% in control logic, with the
       four survivors that the README lists
   * - Place 0 reads place 1's flag
     - ``merge+pair_join`` (Verilator, 4), ``pair_join`` in the simulator at 4 and 8
     - FAIL at place 0, unpaired: ``die 1 got reads plane0 plane1``
   * - The same
     - The simulator at 4 with the unpaired cases left out (a local copy of the bench, not committed)
     - FAIL at place 0, paired: ``two-plane array read of die 1 names plane 0 twice``
   * - Each place reads one of the other three places' flags (12 copies)
     - The simulator at 4
     - each FAIL at its own place, unpaired
   * - The flag term left out; the term set on every join
     - The simulator at 4
     - FAIL at place 0, paired (term left out) and unpaired (term on every join)

The sign-off checks on commit 19c52f6 (lines of the command's output):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 2312 s
   PASS  coverage     3 of 3 items passed, 3771 s
           note: lines: 99.9% by the design's own bench alone, which is what binds at a release
           note: branches: 99.7% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 5546 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The times are those of a loaded machine, with bench builds and a clean-clone CI run beside it.

The faulted copy in the sign-off form of the run stops at cycle 147,556:

.. code-block:: text

   cowbell_tb: pair_join place 0, unpaired: reads of die 1: plane0 plane1
   ERROR cycle 147556: ch0, place 0, unpaired: die 1 got reads plane0 plane1, where the case gives one two-plane read of planes 0 and 1

The RTL as committed gives, at every place:

.. code-block:: text

   cowbell_tb: pair_join place 0, unpaired: reads of die 1: two-plane/0+1
   cowbell_tb: pair_join place 0, paired: reads of die 1: two-plane/0+1 plane0

The check that the units of a case were taken in consecutive cycles failed once, in a first version
of the run that sent the case in the same cycles as the operations ahead of it: the table write of an
operation ahead held the case's first unit for a cycle. The case now starts 20 cycles after those
operations are taken.

Not run
-------

The whole sign-off runs and the release run were not repeated with the new run, and the gate-level
and netlist benches were not run with it.
