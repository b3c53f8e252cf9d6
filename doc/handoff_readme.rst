Cowbell-FRS @NAME@ hand-off views
@RULE@

These are the views of the routed and filled ``cowbell`` block of @WHICH@, built by
``@TARGET@`` from the layout in ``@LAYOUT@``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cowbell.gds``
     - Layout with the kit's cells and the SRAM macros merged
   * - ``cowbell.lef``
     - Abstract of the block with its pins and obstructions
   * - ``cowbell_slow.lib``, ``cowbell_typical.lib``, ``cowbell_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT and FF, each written in a session of its own corner
   * - ``cowbell.v``
     - Routed netlist without fill
   * - ``cowbell_slow.spef``, ``cowbell_typical.spef``, ``cowbell_fast.spef``
     - Extracted parasitics for each corner
   * - ``cowbell_func.sdc``, ``cowbell_shift.sdc``
     - Constraints of the functional and the scan shift mode as the timer holds them after the tree,
       each port budget counted from a register clock pin at the mean clock arrival

Notes
-----

- The SRAM macros have typical views only. Every timing view carries them with a 10% derate on their
  arcs, so the slow and fast views, and every arc through a macro in any view, are estimates.
- The kit has one set of extraction rules, so the three SPEF files hold the same extraction. Each is
  named for the corner that it is read with.
- The timing views hold the block's own clock latency and no source latency. The SDC files keep the
  driving cells and loads of the ports that the block was closed against.
