Choice of DIES
==============

``DIES`` sets the trackers per channel and moves the block's size most. The RTL was synthesized at
three values with the project's synthesis script (scan-capable flip-flops, inferred clock gates,
registers kept), at the slow corner:

.. list-table::
   :header-rows: 1

   * - ``DIES``
     - Cells after synthesis
   * - 8
     - 86,237
   * - 6
     - 80,693
   * - 4
     - 70,383

Cells by unit at ``DIES`` = 8, after placement (repair buffers included):

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Area (um2)
   * - ``chan_arb``
     - 8
     - 43,065
     - 7,043
   * - ``landing``
     - 1
     - 19,816
     - 3,044
   * - top level (port and repair buffers)
     - 1
     - 13,617
     - 984
   * - ``delivery``
     - 1
     - 9,262
     - 1,440
   * - ``landing_port``
     - 8
     - 8,178
     - 1,850
   * - ``die_queue``
     - 4
     - 6,879
     - 1,094
   * - ``splitter``
     - 1
     - 4,208
     - 637
   * - ``regs``, ``ring_node``, ``clk_ctrl``, ring reset synchronizer
     -
     - 2,130
     - 322

No value comes near the 50,000 cells of the first estimate. About 25,000 cells are the inverters that
keep each register's polarity, because the kit's scan flip-flops have only an inverted output. The
specification's locked planned size is 100,000 cells, which 8 comes nearest.

We keep ``DIES`` = 8. Below 8 a tracker stays bound to its die while the die has queued work, so the
dies that hold the trackers can fill every slot with units that wait for a unit on a die with no
tracker (design review case S3). The ordering model shows the deadlock, and the testbench's random
mix deadlocks at ``DIES`` = 4 in our own simulator runs (it passed in sign-off's bench run of the same
seed). The fix needs an arrival stamp in every queue entry, which the design does not have.

The counts at 6 and 4 come from scratch syntheses of the RTL as it stood during the first placements;
the count at 8 is from the placed run 7 (see the record of the first placements).
