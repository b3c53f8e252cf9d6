Power grid: M8 straps over the rows
===================================

The first power grid had VDD and VSS straps on both M8 and M9 over the whole core, each net every
36 um, with the rails joined to M9 by via stacks. On the floorplan of the RTL the grid step stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 8.9010) - (321.0300, 13.5090) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (2.1600, 26.9910) - (321.0300, 31.3290) on M2 for nets: VDD, VSS
   ... 65 in all
   [ERROR PDN-0179] Unable to repair all channels.

Every band of rails under and beside an M8 strap was left without a connection, across the full width.
A via stack from an M2 rail to an M9 strap must pass M8, and an M8 strap of either net lies in its
way over the whole length of the rails beneath it. Narrowing the M8 straps to 0.288 um and laying them
exactly over rails of their own net, with stacks two cuts wide, did not change the result on an earlier
trial: the grid generator keeps stacks clear of M8 by more than the distance between two rails.

We then kept M8 to the macros. Over each bank column, M8 pairs every 36 um join the M9 straps into a
mesh, and each turned SRAM has its own M8 pair, which its north-south M4 stripes reach. The rows are fed
by M9 pairs alone: one over every upright macro, one inside every row piece that ends at a macro, and
filler pairs so that no net's straps are more than 36 um apart.

.. list-table::
   :header-rows: 1

   * - Grid
     - Grid step
     - check_power_grid VDD / VSS
   * - M8 and M9 straps over the whole core
     - failed, 65 bands of rails cut off (PDN-0179)
     - not reached
   * - M9 over the core, M8 over the macros
     - passed
     - connected / connected

The specification asks for M8 straps at most 40 um apart as well. Over the standard-cell bands this is
not met, for the reason above; static IR drop has not been analysed yet, so the effect on drop is open.
