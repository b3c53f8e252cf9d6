Hold buffers of A0
==================

The released A0 layout (d4-7) holds 15,874 hold buffers, 7.12% of the cell area, under the
specification's limit of 10% but about one buffer for every 1.3 registers. We classed every buffer
by the pins that its string of buffers reaches, timed the worst hold path of every endpoint that a
string serves, and looked for the cause of each large class. The work is analysis only. No change to
the flow follows from it yet, and B0 was not looked at.

Runs
----

- ``scripts/hold_buffer_classes.tcl`` in OpenROAD 26Q2, one session for each mode and corner (func
  and shift at SS and FF), one thread each. The inputs were the released DEF (MD5 33fed333...),
  sign-off's extraction of the release run for the same corner, the constraints of the mode (hold
  uncertainty 5 ps) and the kit's Liberty. Every endpoint was timed (``SAMPLE=all``): 11,285
  endpoints and string ends with buffers, and the 12,315 scan inputs without a buffer for
  comparison. A session took 12 to 13 minutes, about 3 of them to load.
- The script's merge step over the four tables, which finds the view that binds each endpoint. The
  shares of same leaf and same gate by region in the scan table below were counted from the shift
  table at FF, which is the binding view of every endpoint.
- The same script in the flow's layout program on its own database, shift mode at FF. It gives the
  same class table. Scan paths agree within 0.13 ps and SRAM paths within 0.8 ps, but paths to and
  from ports differ by up to 31.5 ps, because the two programs handle the reference register of the
  port budgets differently. We have not traced that difference.
- The counts of the three hold repairs, read from the layout's flow logs. The repairs number their
  buffers in sequence, so we also counted each class by repair from the buffer names in the DEF.
  That count was a one-off and is not part of the script.

In OpenROAD the kit's sequential libraries stop the clock at every clock gate in the shift mode.
There the test enable is held high by case analysis, and the gates' falling arc carries the condition
``(ENA) + (!ENA * SE)``, which is then always true. No rising edge passes the gate, so a register
behind a gate has no hold check, and no warning is given. Taking that condition out lets the edge
through again. We found this on a small layout of our own with one gated register. The script now
checks that every register clock pin sees both clock edges. On A0 in the shift mode it stops on the
kit's files, with 20,250 of the 20,707 register clock pins missing an edge. We ran with copies of
the sequential libraries, kept outside the repository, in which that one ``when`` line of each clock
gate is removed. The copies are byte for byte those that sign-off times with. The flow's layout
program gives the same figures on A0 with either file.

Classes
-------

A buffer takes the class of the pins that its string reaches. A string that reaches two kinds of pin
is mixed. No string ends on a clock-gate enable. The counts agree exactly with the earlier reading
of the DEF.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Share of cell area
     - Strings
     - Endpoints
     - Added after the tree / global route / detailed route
   * - Scan input (``SI``)
     - 11,146 (70.2%)
     - 816.3
     - 4.93%
     - 8,320
     - 8,359
     - 5,558 / 2,114 / 3,474
   * - Data input
     - 2,607 (16.4%)
     - 204.3
     - 1.23%
     - 1,316
     - 1,316
     - 1,494 / 697 / 416
   * - Logic only
     - 1,384 (8.7%)
     - 104.6
     - 0.63%
     - 994
     - 998 string ends
     - 790 / 117 / 477
   * - SRAM pin (estimate)
     - 568 (3.6%)
     - 41.6
     - 0.25%
     - 502
     - 502
     - 205 / 335 / 28
   * - Mixed
     - 102 (0.6%)
     - 8.0
     - 0.05%
     - 63
     - 61 string ends
     - 68 / 18 / 16
   * - Port
     - 67 (0.4%)
     - 5.6
     - 0.03%
     - 49
     - 49
     - 31 / 36 / 0
   * - Total
     - 15,874
     - 1,180.4
     - 7.12%
     - 11,244
     -
     - 8,146 / 3,317 / 4,411

The repair passes match the flow logs: 8,146 buffers after the tree on placement wires with an 8 ps
margin, 3,317 after global routing with 8 ps, and 4,411 after detailed routing on exact extraction
with 10 ps. Buffers are never taken out again, so 72% of them were placed on estimated wires.

The timer also refines two classes. Of the 998 logic-only string ends, 515 reach an SRAM pin
through logic, 381 a register and 102 a port. Of the 1,316 data inputs, 607 are reached from an
input port (the channels' ``ch<c>_dat_data`` into the landing ports, ``ring_in_data`` and some
readies), and 709 from a register.

Where hold binds
----------------

Every endpoint binds at FF, and the functional and shift modes give the same slack to within 0.05 ps
for all 23,600 endpoints timed in the four views. The scan flip-flops' ``SI`` hold check has an
unconditional arc, which the timer keeps in the functional mode with ``scan_en`` tied low. The clock
paths are also the same in both modes. SS leaves two to four times the slack.

Skew is the capture clock's arrival minus the launch clock's at the register clock pins, as the
timer has them (late capture, early launch, 5% derates). Net skew is that skew less the pessimism
removed on the common part of the two clock paths. Figures are at FF, medians unless stated.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack FF / SS (ps)
     - Skew, CRPR (ps)
     - Net skew, 10% to 90% (ps)
     - Capture later
     - Endpoints short without their buffers
   * - Scan input
     - 26.1 / 60.9
     - 45.2, -33.6
     - 11.2, 6.5 to 30.0
     - 100%
     - 1,730 of 8,359 (21%)
   * - Data input
     - 28.6 / 73.7
     - 45.1, -12.7
     - 34.9, 13.1 to 49.1
     - 100%
     - 561 of 1,314 (43%)
   * - Logic only
     - 27.9 / 103.2
     - 19.3, -25.6
     - 2.9, -21.2 to 42.4
     - 53%
     - 204 of 998 (20%)
   * - SRAM pin (estimate)
     - 24.6 / 109.0
     - 15.2, -30.8
     - -11.7, -17.7 to 12.1
     - 10%
     - 228 of 502 (45%)
   * - Mixed
     - 26.7 / 63.5
     - 50.5, -25.6
     - 22.9, 9.9 to 45.8
     - 93%
     - 33 of 61 (54%)
   * - Port
     - 63.9 / 144.0
     - 3.7, 0.0
     - 3.7, 1.4 to 4.7
     - 100%
     - 0 of 49
   * - Scan input without a buffer
     - 19.2 / 44.9
     - 43.0, -41.2
     - 0.3, 0.0 to 6.5
     - 89%
     -

"Short without their buffers" means the least slack over the four views is below 0 once the delay of
each string, from the first buffer's input to the load pin, is taken out of the path. The driver's
lighter load is not counted, so this is an estimate. Sorted by that slack, the buffers on the worst
paths fall as below. Buffers shared by several worst paths are counted on each, so the total is
16,446 against 15,874.

.. list-table::
   :header-rows: 1

   * - Slack without the strings
     - Scan input
     - Data input
     - Logic only
     - SRAM pin
     - Mixed
     - Port
     - All
   * - Under 0 ps (A0 needs them)
     - 4,334
     - 1,778
     - 607
     - 433
     - 84
     - 0
     - 7,236
   * - 0 to 5 ps (B0 needs them)
     - 888
     - 172
     - 167
     - 131
     - 18
     - 0
     - 1,376
   * - 5 to 10 ps (the routed repair's margin)
     - 2,605
     - 195
     - 276
     - 110
     - 7
     - 0
     - 3,193
   * - 10 ps and over
     - 3,368
     - 637
     - 523
     - 37
     - 9
     - 67
     - 4,641

Causes
------

Scan inputs
~~~~~~~~~~~

The chains are stitched after the first global placement, before the tree, by height band and then
by x (``flow/scan_stitch.tcl``). Neighbours in a chain are close (2.4 um apart at the median), but
the order ignores which clock gate a register hangs on. The data path of a shift step is a bare wire
from ``QN`` to ``SI``, 31 to 33 ps at FF, so each step is short of hold by the amount of skew that it
meets beyond about 20 ps.

.. list-table::
   :header-rows: 1

   * - Scan step
     - Steps
     - Same leaf / same gate
     - Net skew (ps)
     - Buffers on paths
     - Short without buffers
   * - Buffered, launch and capture in two regions
     - 1,704
     - 0% / 0%
     - 29.6
     - 4,244
     - 1,444
   * - Buffered, one region
     - 6,649
     - 0% / 13%
     - 9.7
     - 6,941
     - 284
   * - Not buffered, one region
     - 12,250
     - 62% / 77%
     - 0.3
     - 0
     -
   * - Not buffered, two regions
     - 55
     - 0% / 0%
     - 1.5
     - 0
     -

The buffers follow the gates and not the distance. Of the 1,759 steps that cross from one coarse
region to another, 97% carry buffers (2.5 on average), and they account for most of the steps that
A0 needs buffered. In every buffered step the capture clock arrives later than the launch clock. Our
example is the worst step, from the landing region into channel 4's region (gates 9 and 4 at the die
centre). The two clock paths share only the first three tree buffers, and six hold buffers close the
gap:

.. code-block:: text

   Startpoint: u_landing/offer[5]$_DFF_P_      Endpoint: u_chan_arb[4]/do_slot[1]$_DFFE_PP_
    17.602  134.821 ^ u_clk_ctrl/u_gate[9]/u_cell/GCLK (ICGx2_ASAP7_75t_R)
     0.351  244.768 ^ u_landing/offer[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...six hold buffers...                 357.143   data arrival time
    12.317  168.760 ^ u_clk_ctrl/u_gate[4]/u_cell/GCLK (ICGx1_ASAP7_75t_R)
    19.943  304.154 ^ u_chan_arb[4]/clockgate$_54/GCLK (ICGx1_ASAP7_75t_R)
     1.654  325.179 ^ u_chan_arb[4]/do_slot[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -12.701  317.478   clock reconvergence pessimism
             32.734   slack (MET)   -45.3 ps without the six buffers

Within one region, 87% of the buffered steps run between two register-level gates, and the buffered
steps meet 9.7 ps of net skew at the median, against 0.3 ps for the unbuffered ones. The pessimism
on the clock paths below the split is not removed, so it counts as skew. That leaves about 10 ps of
slack without a buffer, near the repairs' margins of 8 and 10 ps, and such a step got one buffer.
Only 284 of these 6,649 steps are short for A0 itself. The scan class is therefore a matter of
shift-mode hold against capture clocks that arrive later at the chain's next register. The
functional mode repeats the same check and adds no demand of its own.

Input ports
~~~~~~~~~~~

Port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``), with a
minimum input delay of 0. The timer takes that reference at its early arrival and the capture
register at its late arrival, and removes no pessimism between the two paths. At FF the reference is
a landing-port register at 274.5 ps, and the landing ports' input registers are clocked at about 317
ps, so net skew is 42.2 ps at the median. An internal path of about 40 ps then falls short. Of the
605 data inputs reached from a port and timed in all four views, 505 need their buffers for A0, and
so do 93 of the 120 logic string ends reached from a port. Their paths carry 1,842 and 362 buffers.
The worst of them needs four buffers after its input buffer:

.. code-block:: text

   Startpoint: ch6_dat_data[53] (input port clocked by core_clk)
     0.955  274.542 ^ u_landing_port[0]/in_last$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.759  314.507 ^ u_landing_port[6]/in_data[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.000  319.507   clock reconvergence pessimism
            27.183   slack (MET)   -38.6 ps without the four buffers

Register-to-register data paths (709) need far less. Only 56 of them are short without their
buffers, 41 of those across two regions.

Repair passes and margin
~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired three times with a margin, and no pass removes what an earlier one added. The
buffers on paths that keep 10 ps or more without their strings (4,641) cannot have come from the
routed pass, which only works on paths under 10 ps. They were placed after the tree or after global
routing, where the estimated wires read worse than the extraction does now. Another 3,193 sit in the
routed repair's 5 to 10 ps band, which neither stepping needs. The routed repair's final view read
11.4 ps against sign-off's 10.6 ps, so the margin covers much more than the gap between the two
extractions.

SRAM pins
~~~~~~~~~

The SRAM views ask 50 ps of hold at every input. The registers in front of the pins sit beside them,
and their clocks arrive 11.7 ps after the SRAM's at the median, which helps. Even so, 228 of the 502
pins (mostly ``wd_in``) and 515 logic-only string ends rest on that figure. The views are typical
only, so these figures are estimates.

Fixes for a new layout
----------------------

We propose the following and have tried none of them.

- Stitch the chains again after the tree: by region gate first, then by register-level gate and leaf
  net, then by placement. Cross from one region to the next only where a lock-up latch sits on the
  launch side, open while its clock is low, which gives half a shift period of hold. This targets
  the 4,244 buffers on the 1,704 crossing steps and most of the 6,941 on steps between gates within
  a region. Ordering by gate lengthens the chains' wires and makes the 16 chains harder to balance,
  and the latches are new cells for the scan checks.
- Leave hold out of the repairs after the tree and after global routing, and repair hold once on the
  routed extraction. Set the margin from B0's extra 5 ps plus the measured gap between the flow's and
  sign-off's extraction (0.8 ps on this layout) instead of 10 ps. The risk is that the routed pass
  then adds several thousand buffers into a routed layout, against the 4,411 that it added here.
- For the input ports, ask the chip for the sequencers' and the host's minimum output delay, and
  use it in place of 0 with its reason in the constraints. Failing that, clock the landing ports'
  input registers from a branch that arrives near the reference register.
- Leave the SRAM class until the macros' real views give their hold figures.

Not done
--------

- TT was not run. Hold binds at FF in every class, and SS leaves two to four times the FF slack.
- The slack without buffers removes whole strings and keeps the wire from the driver to the first
  buffer. It does not count the driver's lighter load or the rerouted wire, so it is an estimate.
- Two data endpoints have no hold check in the functional mode: the first stages of the two reset
  synchronizers, whose hold the constraints cut. Both are timed in the shift mode.
- 230 nets have no parasitics in sign-off's extraction. They are unused input bits
  (``ch<c>_rb_data[15:8]``, 73 ``desc_data`` bits), unused SRAM outputs and carry outputs of adders
  that drive nothing, so none of them is on a timed path.
- The port-path difference between the two timers was not traced.

Script
------

The script reads one corner of one mode per session, as sign-off does. It fails with a message and
exit status 1 if an input is missing, if more than 1% of drivers have no parasitics, if a register
clock pin misses a clock edge, if no hold buffer is found, or if a class has no timed path.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``DB``, or ``DEF`` with ``LEFS``
     - The routed layout
   * - ``LIBS``
     - Liberty files of one corner. In the shift mode the sequential files must have the clock
       gates' conditional falling arc made unconditional, as sign-off's copies have.
   * - ``SPEF``, ``SDC``, ``CORNER``
     - Parasitics and constraints of that corner and mode
   * - ``MODE``
     - Mode name, by default the SDC's file name
   * - ``SAMPLE``
     - Endpoints timed per class, evenly spread in name order, 200 by default, or ``all``
   * - ``REPORT``, ``TABLE``
     - The text report and the table of timed endpoints (by default the report's name with ``.tsv``)
   * - ``TABLES``
     - Several tables of one layout. The script then loads nothing and writes the binding view of
       each endpoint to ``REPORT``.

.. code-block:: text

   DEF=build/cowbell/route/final/cowbell.def LEFS="..." LIBS="..." CORNER=FF \
     SPEF=build/signoff/a0_release/parasitics/FF.spef SDC=constraints/shift.sdc SAMPLE=all \
     REPORT=OUT/shift_FF.txt openroad -no_init -exit -threads 1 scripts/hold_buffer_classes.tcl
   TABLES="OUT/func_SS.tsv OUT/func_FF.tsv OUT/shift_SS.tsv OUT/shift_FF.tsv" REPORT=OUT/binding.txt \
     openroad -no_init -exit scripts/hold_buffer_classes.tcl

Timing every endpoint with ``-through`` for the logic class takes about 0.45 s each in OpenROAD.
