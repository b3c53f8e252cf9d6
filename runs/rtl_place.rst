First placements of the RTL
===========================

The RTL went through synthesis, floorplan and placement as soon as it linked. Timing is at the slow
corner after detailed placement, with ideal clocks, 5% derates, 30 ps setup uncertainty and the scan
flip-flops and clock gates in place. The SRAM views are typical only, so paths through them are
estimates. The RTL changed between the runs: 85,704 cells after synthesis at the very first placement
(worst slack 11.9 ps, between the die queues and the splitter), then 85,916 to 87,468 cells in the
runs below.

First run
---------

.. code-block:: text

    slack  startpoint                                endpoint
    -36.5  ch0_dat_last                              u_landing_port[0]/ready_q$_DFF_P_/D
    -23.2  u_chan_arb[0]/head_valid[1]$_SDFF_PP0_/QN scan_out[4]
    -12.8  ch0_dat_last                              u_landing_port[0]/open_units[4]$_DFF_P_/D
     -7.9  u_splitter/wr_die[13]$_DFFE_PP_/QN        u_splitter/head[23]$_DFFE_PP_/D

The worst path enters at ``ch0_dat_last`` with its 445 ps budget and spends 340 ps in nine buffers
and inverters before reaching the logic of ``u_landing_port[0]``, whose cells the placer put at
(148, 168) um, in the middle of the die and about 160 um from the channel's pins. The landing ports
are drawn towards the gather registers of ``u_landing``. The input also passes seven gates before its
first register, so it is not registered at the boundary.

The scan output path ran from a chain's last register in the south-west to its pin on the east edge.
Chains were cut from a serpentine order, so their ends lay anywhere.

Fix: each chain now starts and ends at its two registers nearest the east edge, where the scan ports
are (the rule that no chain ends on a synchronizer's first stage still holds).

Second run
----------

.. code-block:: text

    slack  startpoint                                endpoint
     35.0  ch0_dat_last                              u_landing_port[0]/ready_q$_DFF_P_/D
     41.7  u_splitter/wr_die[10]$_DFFE_PP_/QN        u_splitter/head[22]$_DFFE_PP_/D
     53.6  ch5_dat_valid                             u_landing_port[5]/ready_q$_DFF_P_/D
     59.1  u_chan_arb[2]/head[0][36]$_DFFE_PP_/QN    scan_out[0]

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS, ideal clocks (ps)
     - SLVT share
     - Hold buffers, estimate
   * - First
     - -36.5
     - -132.9
     - -3.3
     - not measured
     - not measured
   * - Second
     - 35.0
     - 0.0
     - -2.7
     - 10.9%
     - 1.5% of cell area

The channel input path passed in the second run with the same placement of the landing ports, so its
slack moves with the RTL and the placer's draw rather than with the fix. It remains the worst path, and
its cause (logic before the first register of a 445 ps input, and a landing port placed far from its
pins) is open. Either the landing port registers ``dat_*`` at once, as the architecture asks of every
input but the readies, or the channel slices get placement regions in the south band.

Later runs
----------

.. code-block:: text

   run 3    6.9  ch6_dat_last                  u_landing_port[6]/ready_q$_DFF_P_/D
   run 4  -17.1  scan_in[5]                    u_die_queue[1]/ring_memory/addr_q[4]$_DFFE_PP_/SI
   run 5   55.6  ch0_dat_valid                 u_landing_port[0]/pin_beat[8]$_DFFE_PP_/D
           57.7  scan_in[14]                   u_delivery/slot_tag[35]$_DFFE_PP_/SI

   run 6   32.9  desc_valid                    u_clk_ctrl/enable[8]$_DFF_P_/D
           52.8  ch6_dat_valid                 u_landing_port[6]/pin_beat[8]$_DFFE_PP_/D

   run 7 -158.0  ch4_dat_valid                 u_landing_port[4]/pin_beat[8]$_DFFE_PP_/D
          -47.8  ch1_dat_valid                 u_landing_port[1]/pin_beat[8]$_DFFE_PP_/D
           -5.4  ch5_dat_valid                 u_landing_port[5]/pin_beat[8]$_DFFE_PP_/D

In run 4 the RTL had new input registers in the landing ports (``pin_beat``), and the worst path became
a scan input. The
chains were still cut from one serpentine order through bins, so a chain could be the western part of a
row of bins, and its head lay far from the east edge. The chains are now bands of equal count by height,
each running west through the lower half of its band and back east through the upper half, so that
both ends lie at the east edge. Run 5 is the same netlist and floorplan with that order. Run 6 is a
clean build of later RTL; its worst path is the wake term of the front region's clock gate enable, which
takes ``desc_valid`` from the north edge to the clock control near the middle of the die.

Run 7 (later RTL again, and a repeatable result: a second build gave the same figures) brings the
channel inputs back. ``u_landing_port[4]/pin_beat[8]`` stands at (178, 169) um, 169 um above its pin
at (186, 0): the register has logic before it (the valid is combined with the port's own state) and
its loads in the middle of the die, so the placer puts it near its loads, and eight slew buffers
carry the input up. The three failing ends are all of this kind; the placement regions tried against
it are in the record on channel regions.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - 3
     - 87,468
     - 6.9
     - 0.0
     - 6.8
   * - 4
     - 87,031
     - -17.1
     - -17.1
     - -2.9
   * - 5
     - 87,031
     - 55.6
     - 0.0
     - -2.7
   * - 6
     - 86,237
     - 32.9
     - 0.0
     - 4.5
   * - 7
     - 86,504
     - -158.0
     - -211.2
     - 4.4

Not checked here: clock tree, routing, parasitics, the fast corner and the shift mode's timing. The hold
estimate runs hold repair on ideal clocks at the fast corner with 10 ps of uncertainty and leaves the
skew of the tree out, so it is a lower bound.

Run 8
-----

The landing port now registers ``dat_*`` with nothing in front of the input register but the AND of
valid and ready, and counts beats behind it. Because the beat taken in a cycle is not yet decoded,
``dat_ready`` stays high only while a data-out would still be owed beats after that beat, so a port
with a single data-out open takes a beat every other cycle. The bench's latency (9 cycles) and stream
rate (128 cycles a unit) did not move.

.. code-block:: text

    slack  startpoint                                endpoint
     67.0  u_splitter/now[0]$_DFF_P_/QN              u_splitter/deadline[30]$_DFFE_PP_/D
     76.9  u_regs/cache_en$_DFFE_PP_/QN              u_chan_arb[7]/command_plane[0]$_DFFE_PP_/D
     78.9  desc_data[46]                             u_splitter/head[46]$_DFFE_PP_/D
     90.7  u_landing_port[3]/buffer_read[1]$_DFFE_PP_/QN  u_landing/gather_count[1]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS, ideal clocks (ps)
     - SLVT share
     - Hold buffers, estimate
   * - 7
     - 86,504
     - -158.0
     - -211.2
     - 4.4
     - 6.7%
     - 1.5%
   * - 8
     - 85,815
     - 67.0
     - 0.0
     - 9.2
     - 6.6%
     - 1.5%

No channel input is among the worst paths any more. Placed timing at the slow corner is met with 67 ps
to spare, which is inside the 5% of the period that the trial netlist aims at.

Run 9
-----

The die-queue and table SRAMs now stand upright (see the record of the clock tree and routing), which
moved the splitter and the channels. Placement then read -34.2 ps on the sum of the splitter's cycle
count and ``MERGE_IDLE`` from the register block, and -44.8 ps on ``CTRL.cache_en`` into channel 0's
command register. Both configuration values are now copied locally, and the idle deadline is formed
a cycle ahead.

.. code-block:: text

    slack  startpoint                                 endpoint
     -4.1  u_delivery/access_second[0]$_DFF_P_/QN     u_delivery/u_table/wdata_q[62]$_DFFE_PP_/D
     -3.8  u_delivery/access_second[0]$_DFF_P_/QN     u_delivery/u_table/wdata_q[63]$_DFFE_PP_/D

The remaining 17 endpoints miss by at most 4.1 ps with ideal clocks, inside the 5% of the period that
the trial netlist aims at; the repair after the tree closed larger misses on the earlier netlist.
