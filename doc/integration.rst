Integration notes
=================

Cowbell-FRS is delivered as one flat hard block, ``cowbell``, with its GDS, LEF, Liberty views for the
slow, typical and fast corners, the routed netlist, SPEF and the SDC of each mode. The interface
specification gives the port behaviour; this note lists what the chip around the block must provide.

Both steppings are delivered. A0 is closed on 5 ps of hold uncertainty and a 120 ps transition
limit, and B0 on 10 ps and 90 ps. B0 is an ECO on the A0 layout with the same outline, pins, macros,
flop placement, clock tree and supply straps, so the two are interchangeable in the floorplan. The B0
ECO adds six buffers on data nets with slow edges and changes nothing else. Their views stand in
``build/cowbell/handoff/a0`` and ``b0``. The SRAM views are typical only, so every timing figure
through a macro, in both steppings' Liberty views, is an estimate. A faster grade of the same RTL at
1.0 GHz has a layout of its own in A0's outline; its differences are listed at the end.

Placement and pins
------------------

- The eight channel sequencers abut the south edge, channel 0 at the west. Their links are timed with
  445 ps outside the block and 4 fF of load, so the sequencer's registers must sit at the pins.
- Descriptor, stream and completion ports are on the north edge with 555 ps outside and 8 fF.
- The register ring enters and leaves on the west edge with ``ring_clk`` and ``ring_rst_n``.
- ``core_clk``, ``core_rst_n``, ``scan_*`` and ``test_mode`` are on the east edge.
- Signals use M1 to M7. The block's supply straps are on M8 and M9; the chip grid joins them from
  above.

Clocks and resets
-----------------

- ``core_clk`` is 900 MHz (1.0 GHz in the speed grade). The block's clock tree is built inside, so the chip delivers the clock to
  the pin only. ``ring_clk`` is 100 MHz and asynchronous to ``core_clk``. Every path between the two
  goes through the block's own synchronizers.
- ``core_rst_n`` is asynchronous at the pin and synchronized inside. The block stretches it by 40
  core cycles, so that the ring, sampling every 10 ns, sees it. It resets the scheduler, the landing
  slots, delivery and the registers' core side.
- ``core_rst_n`` must also reset the eight channel sequencers and their decoders. They drop every
  pending command and beat, and hold ``ch<c>_cmd_ready`` low until their dies are idle. A reset pulse
  lasts at least two cycles of its clock.
- ``ring_rst_n`` resets the ring node only. Resetting the ring alone leaves the core running.
  Resetting the core alone keeps the ring node answering, with error responses until the core is out
  of reset.

Timing views
------------

- Each Liberty view is written in a session with only its own corner loaded, from the functional SDC
  without its driving cells, so no arc carries another corner's delays or the port's driving cell.
  The arcs include the block's own clock insertion from ``core_clk`` and ``ring_clk``, with no source
  latency.
- The smallest hold slack inside the block is +10.6 ps in A0 and +5.6 ps in B0, at FF with each
  stepping's hold uncertainty. We recommend timing the block flat, with its netlist and SPEF, at the
  chip's sign-off as well as through the views, because the hold of the links to the sequencers
  depends on where the chip's clock arrives against the block's insertion.

Sequencer obligations
---------------------

- Execute the commands of a die in the order sent, and return the data-outs of a channel in the order
  sent, 512 beats each.
- Send one completion message for each array read, cache read and cache end, when the die's cache
  register can be read. Before a cache read or cache end, wait for the die's array to be ready.
- Keep the completion link free of level reports: a ``done`` bit means one command finished.

Test
----

- Sixteen scan chains: ``scan_in[14:0]`` to ``scan_out[14:0]`` on ``core_clk`` (14 chains of 1,368
  flip-flops and one of 1,354) and chain 15 on ``ring_clk`` (188). No chain inverts. Shift at 100 MHz
  with ``scan_en`` and ``test_mode`` high. ``test_mode`` opens the coarse clock gates and ``scan_en``
  the gates that synthesis inferred.
- Hold ``scan_en`` and ``test_mode`` low in functional operation.

Power
-----

- One supply pair, VDD and VSS, at 0.63 V at the slow corner. The block's grid ends in VDD and VSS
  strap pairs on M9, at most 24 um apart, and every M9 strap is a pin (19 of VDD and 20 of VSS),
  which the chip grid must join along its length. The block's static drop at those pins is its own share (the
  README gives the figure of the last whole run, under 3%); the chip's grid adds its own.
- The block stops whole clock subtrees when idle (``CTRL.gate_en``), so its idle power is a small
  fraction of full load with the clock running.

The 1.0 GHz speed grade
-----------------------

The grade ``cowbell_1g`` is the same RTL laid out again with ``core_clk`` at 1.0 GHz, under B0's
rules. ``make handoff`` writes its views, beside A0's and B0's, to ``build/cowbell_1g/handoff/1g``
(``make LEVEL=cowbell_1g handoff-1g`` builds them alone): the same set of files as A0's. In release
1.1 the grade's layout and views are delivered but not signed off: its whole sign-off run misses the
testbench's mutant bar alone, which the README's status gives with its figure.

- The die (317.36 x 265.14 um), the core, the SRAM places and orientations, every pin's layer and
  place and the M8 and M9 straps are A0's, taken as coordinates from A0's routed layout, so the grade
  takes A0's place in the floorplan with the same abutments.
- The port budgets are A0's in time: 445 ps outside for the channel links, 555 ps for the
  descriptor, stream and completion ports and 4.5 ns for the ring. The neighbours' paths do not
  shrink with the block's clock, so the grade's port paths have 111 ps less inside than A0's.
- Hold uncertainty is 10 ps at SS and FF and the transition limit 90 ps, as for B0.
- ``ring_clk`` and the scan shift stay at 100 MHz.
- The scan chains have A0's ports, clocks and lengths, but they are stitched from the grade's own
  placement and each is then ordered by gated subtree and clock leaf once the tree stands. Test
  patterns must take the chains from the grade's netlist.
- The standard cells and the tree differ from A0's throughout, so A0's or B0's views never stand in
  for the grade's. The smallest hold slack inside the grade is given in the README with the run that
  measured it.
