Second route, first GDS
=======================

Run r2 took commit 905c282 (the line-above word registered beside the coder lanes, clock gates opened by the reset request) from synthesis through the clock tree, global route and a limited detailed route, and on to fill, GDS and the whole sign-off run.

RTL changes from r1
-------------------

Both came from the r1 reports. Coder lane 0's prediction loop started at ``u_line_store.data_select`` and went through a fan-out tree and a 0.2 pF wire from the line-store column (r1: -1.934 ns at global route). The line above is now read in P9, selected in P10 and registered, so the loop starts from flops beside the lanes. In capture mode the core reset reached the fusion lanes' clock-gate enables straight from ``rst_n`` (r1: -0.720 ns). The gates now open on the reset request, a flop output two cycles ahead of the reset. The bench (15 of 15 runs) and coverage pass. The mutant draw changed with the RTL and now catches 25 of 30 over all modules, one short of the bar (see ``signoff/pending``).

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
   * - placement (ideal clocks)
     - -0.003 / -0.01
     - +0.022
   * - clock tree, flow constraints
     - +0.011 / 0
     - +0.029
   * - clock tree, each mode's constraints
     - +0.011 / 0 in ``func``, ``capture`` and ``mbist``
     - -0.137 (pixel inputs)

The macro clock lead is 1.121 ns at the worst macro (wanted 0.8 ns). Hold in the mode reports is worse than in the flow because the port budgets count from the mean clock arrival when the SDC is read, and the flow read it before any wire parasitics were estimated. Global routing and the mode reports now read the SDC after the parasitics.

Global route
------------

The r1 detailed route was run again for four passes on the r1 database to see where it failed (``-drc_report_iter_step``). After the first pass 2,077 of the 2,516 Metal4 shorts were between signal wires and ``VDD`` or ``VSS`` over the macros, and 3,544 Metal5 shorts lay over the macros. The macros' LEF covers Metal4 with supply stripes and obstructions that leave 0.26 um slits, which global routing counted as tracks. Metal4 is now closed over every macro by an obstruction, and Metal5 is derated by 0.3 in place of 0.1.

With those settings global routing ended with 80 overflows (at most one a cell), and timing fell to -4.957 ns:

.. code-block:: text

   1    0.367    3.443    2.497   10.773 v _122481_/Y (sg13g2_nand2_1)
   2    0.201    2.824    3.367   14.140 ^ _122491_/Y (sg13g2_a21oi_1)
   ...
                                   -4.957   slack (VIOLATED)

The path is a partial product of fusion lane 3's low-gain multiplier. Half of the standard-cell area (about 0.33 of 0.70 mm2 of unnamed logic) was placed in the channels and gaps of the macro field rather than in the south band, and this multiplier was split between the channels above and below ``u_offset_ram_3``. Its nets run through the congested channel between the offset macros: one guide wanders 430 um west along that channel before it turns north.

Three repairs at global route were tried on the saved routes:

- ``repair_design`` and ``repair_timing`` between ``global_route -start_incremental`` and ``-end_incremental`` made no pass in 25 minutes and were stopped.
- Repair with the routes' parasitics and no incremental routing took 3 minutes and reached +0.050 ns on estimated wires (257 buffers, 148 resized), but a second global route put the detours back: -4.258 ns setup and -0.908 ns hold.
- The same with ``-critical_nets_percentage 10`` gave the same figures.

Repair at global route is therefore left out of the flow until the placement keeps the pixel pipeline in the band. A trial with a partial placement blockage (25%) over the whole macro field moved most of that logic into the band (0.04 mm2 left in the field), but pushed 0.12 mm2 into the north strip, the macros' own capture flops included, so it was not taken further.

Detailed route
--------------

On the global route above (before any repair), detailed routing went from 37,695 violations after the first pass to 18,899, 19,830, 12,636 and 11,777. After the fourth pass every remaining violation but a few hundred lay over a macro: 3,717 Metal5 shorts, 3,567 TopMetal1 spacing errors, 1,819 TopMetal1 shorts and 868 Metal4 shorts against the new obstruction. TopMetal1 wires need 1.64 um of width and 1.64 um of space, so only two of every three of its 2.28 um tracks can be used. TopMetal1 is now derated by 0.31, and the first detailed route stops after five passes, because over the macros it does not converge.

With TopMetal1 derated, global routing on the same placement ended with 512 overflows (173 on TopMetal1, 263 on Metal4) and -4.432 ns. Detailed routing then ran six passes (36,550, 18,961, 18,988, 12,065, 11,343 and 10,789 violations), antenna repair added 1,259 diodes and 15 jumpers, and one more pass left 10,207:

.. code-block:: text

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0      0      0      7      0      0      0
   Metal Spacing      157      5     72      0    226      0   3342
   Short              357    384   1564      2   2578     24   1488

Fill (278,792 cells, no decap) and the GDS followed, so the layout is complete but not clean.

Sign-off
--------

``signoff run signoff/larch_hdrc.toml`` ran on this layout with every check, in all four modes at the slow, typical and fast corners with extracted parasitics. Its ``[power] sources`` were the landing pads of the provisional outline (``VDD`` at 700.1, 2020.1 and 3340.1 um along the north edge and at 1300.1 and 2740.1 um at mid-height). The configuration now names the pads of the frozen outline.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage
     - pass
   * - structure, equiv, crossings, gatesim (final netlist, 22 runs)
     - pass
   * - placement, grid, corners, parasitics, constrained, exceptions
     - pass
   * - slack
     - setup -8.842 ns at slow in ``func``, ``capture`` and ``mbist`` (582 endpoints), hold -1.143 ns at slow and -0.593 ns at fast (pixel inputs), recovery -0.430 ns in ``capture``
   * - clocks
     - port-register skew 1.109 ns at slow (limit 0.5 ns), clock slew up to 573 ps at typical (limit 150 ps)
   * - electrical
     - 380 slew, 119 capacitance and one fanout violation
   * - antenna
     - 5 nets over the ratio
   * - mutants
     - 25 of 30, one short of the bar
   * - rtl, macros, power
     - pass
   * - ir
     - 2.38% on ``VDD`` (28.5 mV at the east edge) and 1.69% on ``VSS``, against 1.6%
   * - routing
     - the router's own checker found the same violations over the macros (3,350 TopMetal1 spacing, 1,675 Metal4 shorts and the rest)
   * - lvs
     - 224 shorts between nets, ``VDD`` with ``VSS`` among them, from the router violations; twelve of thirteen items pass
   * - drc
     - not finished when these results were recorded

The worst setup path is again fusion lane 3's low-gain multiplier (``p3_lg[10]`` to ``p4_lg_low[14]``). The hold misses come from the clock tree, whose register arrivals spread over 1.28 ns at slow, with the pixel input flops at the south pins clocked last.

Project's own checks
--------------------

``make scan-shift`` on the final netlist rejected the cut chain of its bad case and then passed all eight chains (948 and 949 flops on ``clk``, 389 on ``axi_clk``). ``make clock-report`` rejected its late macro clock (-0.193 ns) and then passed: utilization 54.3%, register skew 1.279 ns on ``clk`` and 0.382 ns on ``axi_clk`` at slow, macro clock lead 1.120 ns. ``make current-density`` on the IR run's currents failed, as below. ``make grid-report`` needs the run's ``report.json``, which was not written yet.

.. code-block:: text

   CURRENT-DENSITY FAIL: VDD Metal1: 3.149 mA/um at (1434.27, 1391.41), over 0.7
   CURRENT-DENSITY FAIL: VDD Metal4: 1.711 mA/um at (2741.14, 1102.74), over 1.4
   CURRENT-DENSITY FAIL: VDD Metal5: 1.667 mA/um at (1308.35, 986.11), over 1.4
   CURRENT-DENSITY FAIL: VSS Metal1: 2.372 mA/um at (720.15, 494.93), over 0.7
   CURRENT-DENSITY FAIL: VSS Metal4: 2.333 mA/um at (2679.32, 1081.38), over 1.4

The two mid-height landing pads sit over macros, so their current reaches the rows down the macros' own Metal4 supply pins and the Metal5 straps over them. The worst drop is at the east edge, beyond the FIFO column, where the band has no Metal5 straps and hangs on the TopMetal1 straps and the Metal1 rails. The Metal1 figures are on supply pins 0.26 um wide, and whether a cell pin should be held to the strap limit was not looked into.

Next
----

The placement has to keep the pixel pipeline in the south band and leave the channels to each macro's own logic, so that only pixel data crosses the macro field. The trial blockage above shows the direction, but the macros' capture flops must be held beside their macros by name first. The clock tree must then be balanced across band and channels before hold repair, and repair has to run on the routed database.
