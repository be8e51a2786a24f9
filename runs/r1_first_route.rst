First clock tree and route
==========================

Run r1 took the placement of commit a8dab28 (the same netlist as p3) through the clock tree, global route and four passes of detailed routing. It did not reach a routed database, so there is no GDS and no whole sign-off run yet. The layout also predates the 16-bit dropped-line count of commit c04f26c.

Clock tree
----------

The macros hang on an early branch of the ``clk`` tree so that they are clocked ahead of their capture flops. Unbuffered, that branch gave the macros 3 ns of latency and a lead of -0.016 ns:

.. code-block:: text

   u_black.u_offset_ram_0.u_macro   macro late 3.657  capture early 3.642  lead -0.016  flops 32
   worst lead -0.016 ns, wanted 0.80 ns

The branch now has repeaters every 450 um along the control strip and one under each macro of every column, and the clock buffers are spaced 200 um apart in place of 100. The worst lead became 0.817 ns (``u_black.u_offset_ram_0``, the farthest west), the others 0.96 to 1.79 ns. The CTS stage now stops when the lead is short. Register insertion at the slow corner is 3.27 ns on average for ``clk`` (2.77 to 4.10 ns) and 3.27 ns for ``axi_clk``, which is balanced to ``clk`` at the slow corner only and sits 0.35 ns early at the fast corner.

Global route
------------

At the stock layer adjustments (0.15 above Metal3) global routing overflowed by 1,750 over the gain and line-store columns, because Metal4 in the gaps and TopMetal1 over the macros carry every vertical wire across the macro field. With 0.05 on Metal4, 0.1 on Metal5 and none on TopMetal1, 31 overflows were left, at most 2 per cell, with 8.0 m of wire.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
   * - placement
     - -0.956 / -2.92
     - +0.026 / 0
   * - clock tree
     - -0.909 / -2.79 (capture -5.35)
     - -0.139 / -1.49
   * - global route
     - -1.934 / -117.4 (capture -120.0)
     - -0.565 / -39.4

The worst setup path at global route is coder lane 0's prediction loop, from ``u_line_store.data_select`` through a four-level fan-out tree of about 1.2 ns into ``g_coder[0].u_lane.recon``. A copy of the line-above select in each coder lane would remove the tree. In capture mode the core reset reaches the fusion lanes' clock-gate enables directly, and those gates are clocked about 1.7 ns ahead of their registers. Hold fails on scan, reset and port paths, which the hold repair after extraction has not yet seen.

Detailed route
--------------

Detailed routing was started to see where it fails, although global routing was not yet clean in timing. The violations went from 41,026 to 17,062, 16,366 and 8,346 over four passes, and the run was stopped in the fifth. Most of what is left are Metal5 shorts (3,956), Metal4 shorts (2,342) and Via4 cut spacing (187), near the Metal5 straps and Via4 arrays of the macro grid. Metal2 and Metal3 were nearly clean.

Partial sign-off
----------------

On the RTL: lock, design, bench, coverage and mutants passed. On the clock-tree netlist: structure, equiv, crossings and gatesim (22 of 22 runs from random and all-ones starts) passed, and rtl failed because that netlist has 32 dropped-count registers against 16 in the RTL. Every check that needs the final database stands in ``signoff/pending``.

Not done: fill, antenna repair, GDS, extraction, the whole sign-off run, the grid report and current density at the peak workload, and the scan shift simulation on a routed netlist (it passes on the placed netlist).
