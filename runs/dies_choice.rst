Choice of DIES
==============

``DIES`` sets the trackers per channel, within 4 to 8, and moves the block's size most. The plan sets
it to the value whose synthesized count comes nearest the specification's 50,000 cells.

Sweep
-----

The final RTL (with the descriptor wake-up and the pair read words) was synthesized at every value
with the project's synthesis script (scan-capable flip-flops, inferred clock gates, registers kept,
hierarchy kept), at the slow corner. The value was set with the ``COWBELL_DIES`` define on a copy of
the sources.

.. list-table::
   :header-rows: 1

   * - ``DIES``
     - Cells
     - Registers
     - Inverters
   * - 4
     - 81,232
     - 20,694
     - 21,941
   * - 5
     - 86,725
     - 22,046
     -
   * - 6
     - 92,324
     - 23,406
     -
   * - 7
     - 98,567
     - 24,774
     -
   * - 8
     - 86,185
     - 24,706
     - 23,615

Values 5 to 7 are larger than 8 because below 8 trackers the arrival-order binding of review case S3
is live: every queue entry carries an arrival stamp and each tracker compares them. At 8 the binding
is constant and synthesis removes it. No value comes near 50,000, and 4 is nearest, so ``DIES`` is 4
(RTL default, the bench's define in ``design.json``). The plan's planned size is now the measured
81,232 cells. The bench also runs at ``DIES`` = 8 as an extra bench, so both ends of the range stay
tested.

Cells by unit
-------------

Counted in the synthesized netlists by the first level of each instance name. ``u_landing`` holds the
eight bank wrappers, ``u_die_queue`` the four queue wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 4
     - Cells at 8
     - Standard-cell area at 4 (um2)
   * - ``u_chan_arb`` (8)
     - 32,734
     - 40,688
     - 4,424
   * - ``u_landing``
     - 17,707
     - 17,504
     - 2,611
   * - ``u_die_queue`` (4)
     - 8,321
     - 6,669
     - 1,229
   * - ``u_landing_port`` (8)
     - 7,674
     - 7,711
     - 1,501
   * - ``u_delivery``
     - 5,740
     - 5,765
     - 998
   * - ``u_splitter``
     - 3,754
     - 3,460
     - 577
   * - ``u_regs``, ``u_ring_node``, ``u_clk_ctrl``, ring reset synchronizer
     - 2,033
     - 1,961
     - 282
   * - top level
     - 3,269
     - 2,427
     - 202

Inverters behind the registers
------------------------------

The kit's flip-flops that have a scan twin (DFFHQN, swapped for SDFH after the floorplan) have only an
inverted output, so a register whose value is needed in its own polarity gets an inverter. At
``DIES`` = 4, 14,744 of the 21,941 inverters stand behind a register. By what they drive:

.. list-table::
   :header-rows: 1

   * - Readers of the inverter
     - Inverters
   * - logic only
     - 6,634
   * - logic and register data pins
     - 1,554
   * - register data pins only (register to register copies)
     - 3,422
   * - SRAM pins (wrapper input registers)
     - 2,436 (and 62 with logic)
   * - output ports
     - 577 (and 59 with logic; 8 of them also drive register data pins)

Of the logic pins that these inverters drive, 14,629 are AO32 cells: the hold multiplexers of
registers without a clock gate, which read the register's own value. A copy into another register,
an SRAM pin and a port need the true value, so these inverters stay as long as every register keeps
its polarity. We tried the settings that could keep them, each at ``DIES`` = 8 against 85,784 cells:

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Inverters
   * - As built (hierarchy kept, registers kept, same polarity)
     - 85,784
     - 23,614
   * - Without the same-polarity rule
     - 85,784
     - 23,614
   * - Without register keeping
     - 85,573
     - 23,426
   * - Register policy free
     - 85,281
     - 23,388
   * - Register policy free and without register keeping
     - 84,764
     - 23,157
   * - Flat, names joined by a slash
     - 83,821
     - 21,757
   * - Flat, with the small inverting cells (``*xp*``) allowed
     - 78,012
     - 17,518

The polarity rule changes nothing, and register keeping little. A flat build saves 1,963 cells at 8
and 2,798 at 4 (77,858 against 80,656 before the pair read words), but every instance then has one
escaped name (``u_clk_ctrl\/u_gate\[10\]\/u_cell``), which the flow's clock preparation did not find
and which the scan stitch, the checks and the crossing list would all have to follow. It is not taken
in this round. The small inverting cells are barred by the platform's cell list for the router and
stay barred. (The 78,012 was built with names joined by a dot, where the constraints' crossing
exceptions named nothing, so it is not comparable with the other rows.)

Random-read rate
----------------

See ``runs/read_rate.rst``.
