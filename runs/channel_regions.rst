Placement regions for the landing ports
=======================================

In the first placements the placer drew every landing port towards the gather registers of
``u_landing``, 100 to 170 um above its pins, and the channel inputs were the worst paths. The floorplan
of the plan keeps each channel's slice in the south band above its pins, so we tried one inclusive
region for each ``u_landing_port[c]``: slice c of the core, from the lower edge to 2 um under the die
queues. Each region held about 1,450 cells.

.. code-block:: text

    slack  startpoint                                endpoint
   -138.8  u_die_queue[2]/full[13]$_DFF_P_/QN        u_splitter/write_data[174]$_DFFE_PP_/D
    -66.5  u_die_queue[2]/stored[3]$_DFFE_PP_/QN     u_clk_ctrl/enable[8]$_DFF_P_/D
    -56.4  u_landing_port[5]/buffer[6]$_DFFE_PP_/QN  u_landing/gather_data[8]$_DFFE_PP_/D

The beat buffers of the landing ports feed the gather registers through logic, so the path became a
wire of some 100 um plus that logic; and the die queue logic, pushed out of the band, moved away from
the splitter. The regions were taken out again. The RTL meanwhile gave the landing ports input registers
(``pin_beat``), and the channel inputs left the worst paths for a while without regions.

.. list-table::
   :header-rows: 1

   * - Run (87,031 cells)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
   * - With regions
     - -138.8
     - -1303.5
     - 65
   * - Without regions (rtl_place_4)
     - -17.1
     - -17.1
     - 1

Link stages only
----------------

When the channel inputs failed again (run 7, 86,504 cells), we tried smaller regions: only the
registers that take a channel's inputs within four gates, those gates, and the registers that drive the
channel's outputs, about 625 cells for each channel, in the same boxes.

.. code-block:: text

    slack  startpoint                                endpoint
   -126.9  u_splitter/wr_die[0]$_DFFE_PP_/QN         u_splitter/wr_die[15]$_DFFE_PP_/D
    -34.7  u_splitter/wr_die[0]$_DFFE_PP_/QN         u_splitter/open_op[233]$_DFFE_PP_/D

The channel inputs met, but the loop from the splitter through the die queues' ``full`` flags and back
grew long, and 124 endpoints failed instead of 3. These regions were taken out too.

.. list-table::
   :header-rows: 1

   * - Run (86,504 cells)
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing endpoints
   * - Without regions (rtl_place_7)
     - -158.0
     - -211.2
     - 3
   * - Link stages in regions
     - -126.9
     - -1823.4
     - 124

Regions would pay only if a register stage stood at both ends of the rise from a port to the banks, and
if the channel's input registers took the pins' values with no logic before them.
