Runs
====

Each row is one run of the flow or of synthesis alone. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns setup uncertainty, in the ``func`` mode, which is also the worst of ``capture`` and ``mbist``. Hold is the worst of both corners. Before the clock tree the clocks are ideal. A record of each run that decided something is linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Logic cells
   * - :doc:`s1 <s1_cell_count>`
     - 779d46b, ``COEF_WIDTH`` 14
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 57,000
   * - :doc:`s1 <s1_cell_count>`
     - 779d46b, ``COEF_WIDTH`` 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 54,378
   * - :doc:`p1 <p1_p2_placement>`
     - 27491f2, ``COEF_WIDTH`` 14
     - placement and repair
     - -0.519
     - -2.10
     - +0.025
     - placement 0.099, no global route
     - not run
     - 1,022,000
     - 56,041
   * - :doc:`p2 <p1_p2_placement>`
     - 779d46b
     - placement and repair
     - -0.028
     - -0.03
     - +0.026
     - placement 0.098, no global route
     - not run
     - 1,004,357
     - 54,542
   * - :doc:`p3 <p3_p4_placement>`
     - a8dab28
     - placement and repair
     - -0.956
     - -2.92
     - +0.024
     - placement 0.099, no global route
     - not run
     - 
     - 
   * - :doc:`p4 <p3_p4_placement>`
     - c04f26c
     - placement and repair
     - +0.026
     - 0
     - +0.026
     - placement 0.099, no global route
     - not run
     - 1,009,951
     - 54,192
   * - :doc:`r1 <r1_first_route>`
     - a8dab28
     - detailed route, pass 5 (stopped)
     - -1.934 (global route)
     - -117.4
     - -0.565
     - global route 31
     - 8,346 router violations
     - 1,128,431
     - 
   * - :doc:`r2 <r2_route>`
     - 905c282
     - GDS and whole sign-off run; detailed route stopped after 6 + 1 passes
     - -8.842 (sign-off); -4.432 at global route
     - -536.7 (sign-off)
     - -1.143 (sign-off)
     - global route 512
     - 10,207 router violations
     - 1,125,566 (after the clock tree)
     - 
   * - :doc:`r3 <r3_r5_band_placement>`
     - 905c282
     - clock tree (its last step failed because the script file changed during the run); global route on the tree before repair
     - -2.847 (placement)
     - -37.82
     - +0.022
     - global route 161
     - not run
     - 1,109,355 (after the clock tree)
     - 
   * - :doc:`r4 <r3_r5_band_placement>`
     - 905c282
     - placement and repair, in two variants
     - -2.783 (placement)
     - -34.13
     - +0.020
     - not run
     - not run
     - 
     - 
   * - :doc:`r5 <r3_r5_band_placement>`
     - 905c282
     - GDS and whole sign-off run; detailed route 11 + 3 passes
     - -4.347 (sign-off); -4.560 at global route
     - -196.3 (sign-off)
     - -1.312 (sign-off)
     - global route 112
     - 135 router violations; 102 in sign-off's routing check
     - 1,138,634 (final)
     - 
   * - :doc:`r6 <r6_clock_balance>`
     - 905c282
     - GDS and whole sign-off run (DRC in a run of its own); r5's placement; repair on the routed nets
     - -7.384 (sign-off); -6.292 at global route
     - -624.3 (sign-off)
     - -1.802 (sign-off)
     - global route 103
     - 18 router violations; 1 spacing violation and 5 shorts in sign-off's routing check
     - 1,162,283 (final)
     - 
   * - :doc:`r7 <r7_r10_band_tree>`
     - 905c282
     - detailed route; r5's placement; register tree rooted in the band
     - -2.699 (routed, flow's extraction); -4.796 at global route
     - -121.5 (routed)
     - -1.804 (routed)
     - global route 80
     - 37 router violations
     - 
     - 
   * - :doc:`r8 <r7_r10_band_tree>`
     - 681215d, IIR stage
     - GDS and whole sign-off run (DRC in a run of its own), fill on the routed database without repair (r8a)
     - -3.642 (sign-off); -0.000 placed, +0.044 after the tree, -1.366 at global route
     - -68.5 (sign-off)
     - -1.273 (sign-off)
     - global route 56
     - 48 router violations; 16 shorts in sign-off's routing check; DRC clean (main rules)
     - 1,183,188 (final)
     - 54,672
   * - :doc:`r9 <r7_r10_band_tree>`
     - 681215d, IIR stage; tree of 87debd2
     - GDS and whole sign-off run (DRC in a run of its own), fill on the routed database (r9a); macro lead trimmed to 1.2 ns
     - -2.163 (sign-off); +0.042 after the tree, -3.582 at global route, -1.312 routed (flow's extraction)
     - -57.2 (sign-off)
     - -0.838 (sign-off)
     - global route 101
     - 35 router violations; 9 shorts in sign-off's routing check; DRC clean (main rules)
     - 1,182,996 (final)
     - 54,672
   * - :doc:`r11 <r11_r12_routed_eco>`
     - 681215d, IIR stage
     - r9's route; one repair round inside the incremental route, clock buffers split, router again on the changed nets
     - -3.633 (routed, flow's corner copies); -0.266 before routing
     - -365.4 (routed)
     - -0.461 (routed)
     - 
     - 27 router violations
     - 1,203,948 (routed)
     - 
   * - :doc:`r12 <r11_r12_routed_eco>`
     - 681215d, IIR stage
     - GDS and whole sign-off run (DRC in a run of its own); r9's route, clock step, then repair step on its extraction
     - -0.549 (sign-off, equal to the flow's corner copies); -2.138 after the clock step, -0.487 before routing
     - -9.5 (sign-off)
     - -0.179 (sign-off)
     - 
     - 133 router violations (128 shorts, 59 of them with the Metal4 obstructions over the line store column); sign-off: 1,214 nets without wires, 6 shorts; DRC one M5.b marker (main rules)
     - 1,205,017 (routed)
     - 
   * - :doc:`r12b <r11_r12_routed_eco>`
     - 681215d, IIR stage
     - GDS and whole sign-off run (DRC in a run of its own); r12's database with its unrouted nets completed (full global route, router, two antenna rounds)
     - -2.083 (sign-off, equal to the flow's corner copies)
     - -46.7 (sign-off)
     - -0.038 (sign-off)
     - 
     - 102 router violations (shorts); sign-off: 4 shorts, DRC clean (main rules)
     - 1,205,344 (routed)
     - 
   * - :doc:`r13a <r13_rebuild>`
     - 681215d, IIR stage
     - GDS; sign-off without DRC stopped after 25 minutes; rebuilt from synthesis with the flow of 1c70c90 (clock step, one repair round, completion of unrouted nets)
     - -2.010 (sign-off, 129 endpoints)
     - -43.1 (sign-off)
     - -0.038 (sign-off)
     - 
     - sign-off: 5 shorts; DRC not run
     - 1,205,322 (routed)
     - 
   * - :doc:`r13b <r13_rebuild>`
     - 681215d, IIR stage
     - GDS and whole sign-off run (DRC in a run of its own); r13a's route with the flow of e8e9ffe (clock step over every mode's port registers, two repair rounds)
     - -0.686 (sign-off, equal to the flow's corner copies)
     - -5.13 (sign-off)
     - -0.063 (sign-off)
     - 
     - 178 router violations; sign-off: 5 shorts, DRC clean (main rules)
     - 1,207,775 (routed)
     - 
   * - :doc:`r14 <r14_r17_port_constraints>`
     - 681215d, IIR stage
     - GDS; r13b rebuilt from synthesis on a new machine with the flow of 1bb3684
     - -0.686 (flow's extraction)
     - -5.43
     - -0.040
     - 101
     - 178 router violations
     - 1,207,775 (routed)
     - 
   * - :doc:`r15 <r14_r17_port_constraints>`
     - 681215d, IIR stage
     - clock step; TopMetal1 straps 12 um; its repair rounds stopped
     - -2.294 (routed, before the clock step)
     - -107.03
     - -0.840
     - 107
     - 
     - 
     - 
   * - :doc:`r16 <r14_r17_port_constraints>`
     - 681215d, IIR stage
     - second repair round (constraints read again over the extraction); stopped in the third
     - -0.624 (flow's extraction)
     - -6.36
     - -0.041
     - 101
     - 
     - 
     - 
   * - :doc:`r17 <r14_r17_port_constraints>`
     - 681215d, IIR stage
     - GDS; r15's clock step, three repair rounds; sign-off stopped on the delay cells' names
     - -0.371 (flow's extraction)
     - -3.62
     - +0.044
     - 107
     - 142 router violations
     - 1,208,279 (routed)
     - 
   * - :doc:`r17b <r14_r17_port_constraints>`
     - 681215d, IIR stage
     - GDS and whole sign-off run with ``--record`` (DRC in a run of its own); r17's third round with valid cell names
     - -0.371 (sign-off, 28 endpoints)
     - -3.62 (sign-off)
     - +0.044 (sign-off)
     - 107
     - 142 router violations; sign-off: 20 shorts, DRC clean (main rules)
     - 1,208,279 (routed)
     - 
   * - :doc:`r18 <r18_r20_grid_placement>`
     - 681215d, IIR stage
     - clock step, then stopped in the first repair round; rebuild of r17b from synthesis, equal to r15 through the clock step
     - -2.294 (route, extracted, before the clock step)
     - -107.03
     - -0.840
     - 107
     - 141 router violations
     - 
     - 
   * - :doc:`r19 <r18_r20_grid_placement>`
     - 681215d, IIR stage
     - global route, stopped; new grid, only the ratio unit's fan-in brought into the band
     - -0.239 (placed)
     - -0.40
     - +0.022
     - 518
     - 
     - 
     - 
   * - :doc:`r20 <r18_r20_grid_placement>`
     - 681215d, IIR stage
     - GDS and whole sign-off run with ``--record`` (DRC in a run of its own); new grid, ratio unit in the band
     - -0.205 (sign-off, 11 endpoints)
     - -1.11 (sign-off)
     - +0.040 (sign-off)
     - 39
     - route 0; 44 router violations after the repair rounds; sign-off: 3 shorts, DRC clean (main rules)
     - 1,197,297 (routed)
     - 
   * - :doc:`r20b <r18_r20_grid_placement>`
     - 681215d, IIR stage
     - GDS and whole sign-off run with ``--record`` (DRC in a run of its own); r20's third round again, with a buffer at the driver of each net over its slew or load limit
     - -0.201 (sign-off, 11 endpoints)
     - -1.05 (sign-off)
     - +0.040 (sign-off)
     - 39
     - 88 router violations after the repair rounds; sign-off: 3 shorts, DRC clean (main rules)
     - 1,199,353 (routed)
     - 
   * - :doc:`r21b <r21_last_round>`
     - 681215d, IIR stage
     - last round on r20b's third round, carry chains drawn together, no sizing; stopped after its extraction
     - -0.188 (route, extracted)
     - -0.55
     - +0.038
     - 
     - 0 router violations
     - 
     - 
   * - :doc:`r21c <r21_last_round>`
     - 681215d, IIR stage
     - last round once, sizing to 0.15 ns; GDS and part of sign-off (timing, clocks, routing, LVS, antennas)
     - -0.062 (sign-off, 1 endpoint)
     - -0.06 (sign-off)
     - +0.038 (sign-off)
     - 
     - 0 router violations; sign-off: no short
     - 
     - 
   * - :doc:`r21d <r21_last_round>`
     - 681215d, IIR stage
     - GDS and whole sign-off run with ``--record`` (DRC in a run of its own); last round twice, sizing to 0.25 ns (commit 5e3f779)
     - +0.040 (sign-off)
     - 0 (sign-off)
     - +0.037 (sign-off)
     - 39
     - 0 router violations; sign-off: no short, DRC clean (main rules), LVS clean
     - 1,200,490 (routed)
     - 
   * - :doc:`r21e <r21_last_round>`
     - 681215d, IIR stage
     - GDS, stopped before sign-off; as r21d with pins within 3% of a limit buffered too (withdrawn)
     - +0.012 (route, extracted)
     - 0
     - -0.129
     - 
     - 
     - 
     - 
   * - :doc:`r21f <r21_last_round>`
     - 681215d, IIR stage
     - GDS, stopped before sign-off; r21d's first pass, second pass with pins within 3% of a limit buffered where hold had 0.15 ns (withdrawn)
     - +0.049 (route, extracted)
     - 0
     - -0.165
     - 
     - 0 router violations
     - 
     - 
   * - :doc:`r21g <r21_last_round>`
     - 681215d, IIR stage
     - GDS and whole sign-off run with ``--record`` (DRC and electrical in runs of their own); r21d's first pass, second pass sizing up the drivers of pins within 3% of a limit
     - +0.038 (sign-off)
     - 0 (sign-off)
     - +0.034 (sign-off)
     - 39
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,200,560 (routed)
     - 
   * - :doc:`r22 <r22_rebuild>`
     - 681215d, IIR stage
     - synthesis to GDS in one pass of the committed scripts (commit d9e5bba), whole sign-off in one invocation with ``--record``: SIGNOFF PASS
     - +0.043 (sign-off)
     - 0 (sign-off)
     - +0.034 (sign-off)
     - 39
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,200,550 (routed)
     - 
   * - :doc:`r23a <r23_scan_enable>`
     - 681215d, IIR stage
     - synthesis to GDS in one pass on a new machine (files of f32f3a2, flow of d9e5bba), r22 again; sign-off's timing group with the constraints of r23b
     - +0.043 (sign-off, timing group); +0.041 (route, extracted)
     - 0
     - +0.034 (sign-off)
     - 39
     - 0 router violations
     - 
     - 54,672
   * - :doc:`r23b <r23_scan_enable>`
     - 681215d, IIR stage
     - r23a's placement, then the tree to GDS with ``scan_en`` timed in shift and ``mbist_en`` in func (commit fa7b720); hand-off views; whole sign-off in one invocation with ``--record``: SIGNOFF PASS
     - +0.011 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off)
     - 39
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,200,086 (routed)
     - 54,672
   * - :doc:`r24 <r24_release>`
     - 681215d, IIR stage
     - release 1.0: ``make signoff`` on a clean clone of dd631ab, repeating r23b exactly; ``--release``: SIGNOFF PASS
     - +0.011 (sign-off)
     - 0 (sign-off)
     - +0.036 (sign-off)
     - 39
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,200,086 (routed)
     - 54,672
   * - :doc:`r25 <r25_frame_start>`
     - 7e2599f, receiver frame start
     - synthesis to GDS in one pass of the committed scripts (commit 136504a)
     - -0.615 (route, extracted)
     - -0.63
     - +0.028 (route, extracted)
     - 66
     - 0 router violations
     - 
     - 
   * - :doc:`r25b <r25_frame_start>`
     - 7e2599f
     - r25's third round, then the last round with the overflow flag's and the remainder's fan-in drawn together; stopped in its routing
     - 
     - 
     - 
     - 66
     - stopped at 344 router violations
     - 
     - 
   * - :doc:`r25c <r25_frame_start>`
     - 7e2599f
     - r25's third round, then the last rounds with the overflow flag's fan-in drawn together (commit ca07375) to GDS; hand-off views; whole sign-off in one invocation with ``--record``: SIGNOFF FAIL (slack, clocks, electrical)
     - -0.0009 (sign-off)
     - -0.0009 (sign-off)
     - +0.028 (sign-off)
     - 66
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,202,379 (routed)
     - 54,462
   * - :doc:`r26 <r26_band_tree>`
     - 7e2599f
     - r25's placement, then the tree step with band tree buffers returned to the band (commit 9854d59) to GDS; sign-off ``--only clocks,electrical``: clocks pass, one macro pin's slew fails
     - -0.080 (route, extracted)
     - -0.08
     - +0.040 (route, extracted)
     - 51
     - 0 router violations
     - 
     - 
   * - :doc:`r26b <r26_band_tree>`
     - 7e2599f
     - r26's first last-round pass, then the second pass with useful skew and a third pass to GDS; hand-off views; whole sign-off in one invocation with ``--record``: SIGNOFF OPEN (mutants, under its ``tool:`` row)
     - +0.041 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 51
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,196,174 (routed)
     - 54,462
   * - :doc:`r27 <r27_macro_lead>`
     - 7e2599f
     - r26's routed database, then the clock step with lifted copies of the FIFO capture leaves (commit ab01e53) to GDS; hand-off views; whole sign-off: SIGNOFF OPEN (mutants, under its ``tool:`` row); clock report misses the ``axi_clk`` spread (0.404 ns against 0.40)
     - +0.055 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 51
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,197,558 (routed)
     - 54,462
   * - :doc:`r28 <r27_macro_lead>`
     - 7e2599f
     - r27's second last-round pass, then the third pass with the tree spread step (commit 78aa29c) to GDS; hand-off views; whole sign-off in one invocation with ``--record``: SIGNOFF OPEN (mutants, under its ``tool:`` row); every own check passes but current density (``tool:`` row)
     - +0.055 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 51
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,197,568 (routed)
     - 54,462
   * - :doc:`r29 <r27_macro_lead>`
     - 7e2599f
     - ``make signoff`` on a clean clone of ab01e53 (views of 144cfa0), 201 min: same as r27 up to the last round, whose edit order and detailed routing differed; SIGNOFF FAIL (rebuilt, one Liberty entry 1 ps off r27's), mutants open
     - 
     - 
     - 
     - 51
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 
     - 54,462
   * - :doc:`r30 <r30_clean_rebuild>`
     - 7e2599f
     - ``make signoff`` on a clean clone of b47863a, 240 min: SIGNOFF FAIL (routing and LVS, one short between VDD and a scan-enable net left by the last pass's router; rebuilt against r28's views), mutants open; own checks pass but current density (``tool:`` row)
     - +0.051 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 51
     - 1 router violation (short); sign-off: DRC (main rules) clean
     - 1,197,515 (routed)
     - 54,462
   * - :doc:`r31 <r30_clean_rebuild>`
     - 7e2599f
     - ``make signoff`` on a second clean clone of b47863a (views of r30 pulled in before its sign-off): databases equal to r30's byte for byte; SIGNOFF FAIL (routing and LVS, the same short), rebuilt and record pass, mutants open
     - +0.051 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 51
     - 1 router violation (short); sign-off: DRC (main rules) clean
     - 1,197,515 (routed)
     - 54,462
   * - :doc:`r32 <r30_clean_rebuild>`
     - 7e2599f
     - r30's last repair pass, then the route repair stage (commit c449e48) to GDS; hand-off views; whole sign-off in one invocation with ``--record``: SIGNOFF OPEN (mutants, under its ``tool:`` row); every own check passes but current density (``tool:`` row)
     - +0.051 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 51
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,197,515 (routed)
     - 54,462
   * - :doc:`r33 <r30_clean_rebuild>`
     - 7e2599f
     - ``make signoff`` on a clean clone of 6d92365, 193 min: every database, the abstract LEF and the Liberty models equal to r32's byte for byte, the GDS but for its time stamps; SIGNOFF OPEN (mutants, under its ``tool:`` row), rebuilt passes; own checks pass but current density (``tool:`` row)
     - +0.051 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 51
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,197,515 (routed)
     - 54,462
   * - :doc:`r34 <r30_clean_rebuild>`
     - 7e2599f
     - ``make signoff`` on a clean clone of 1195e2b on a replaced build machine, 269 min: the abstract LEF and the Liberty models equal to the committed views (r32's) byte for byte; SIGNOFF OPEN (mutants, under its ``tool:`` row), rebuilt passes; own checks pass but current density (``tool:`` row)
     - +0.051 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 51
     - 0 router violations; sign-off: routing, DRC (main rules) and LVS clean
     - 1,197,515 (routed)
     - 54,462
   * - :doc:`r35a <r35_macro_diodes>`
     - 7e2599f
     - ``make gds`` of a19d1e6 in a clean clone, from synthesis to global placement copied from a build of the same scripts, stopped in the second repair round; strict antenna check on the clock step's database: 6 gate shapes above 220 on three macro nets, up to 255.35
     - -0.051 (tree stage)
     - -0.05
     - +0.019 (tree stage)
     - 51
     - 
     - 
     - 
   * - :doc:`r35 <r35_macro_diodes>`
     - 7e2599f
     - ``make signoff`` of 8938ad9 (diodes at 4,898 macro pins and cells that macros drive) from the tree stage; strict antenna check on the clock step's database: 2 gate shapes above 220 on one net (``u_line_ram_0`` ``A_BIST_ADDR[9]``, 252.17), the same after the second repair round; stopped in the third
     - -0.051 (tree stage)
     - -0.05
     - +0.019 (tree stage)
     - 62
     - 
     - 
     - 
   * - :doc:`r35p <r35_macro_diodes>`
     - 7e2599f
     - probe, not in the flow: 8938ad9 with the macro input diodes placed under their pins before global placement and released to legalization; strict antenna check on the route stage's database: 42 gate shapes above 220, one inside a macro (``u_line_ram_1`` ``A_BIST_ADDR[3]``, 352.89); on the clock step's database it passes (0 above 220, largest 200.38); stopped in the first repair round
     - +0.001 (tree stage)
     - 0
     - +0.026 (tree stage)
     - 81
     - 
     - 
     - 
   * - :doc:`r36 <r36_fixed_diodes>`
     - 7e2599f
     - ``make signoff`` on a clean clone of 0736420 (diodes fixed under the macro input pins before global placement); strict antenna check on the final GDS passes (0 above 220, largest 201.02); sign-off FAIL on slack, clocks, rebuilt and record, mutants open under its ``tool:`` row; routing, DRC and LVS clean
     - -0.109 (sign-off, recovery in capture; setup -0.013)
     - 
     - -0.066 (sign-off, fast)
     - 62
     - sign-off: routing, DRC (main rules) and LVS clean
     - 1.3052e6 (sign-off)
     - 
   * - :doc:`r37 <r36_fixed_diodes>`
     - 7e2599f
     - the flow of 644527e (diodes fixed just after global placement, whose placement then equals r35's), run on 0736420 with that change from global placement on, the later stages at the lowest priority beside r36; in the first repair round when this row was written
     - -0.031 (tree stage)
     - -0.03
     - -0.041 (tree stage)
     - 64
     - 
     - 
     - 

Logic cells count every standard cell except buffers, delay cells and tie cells, scan flops included, as the sign-off figure ``logic_cells`` does. The cell area includes buffers and ties and excludes the macros (3,259,366 um2).

Verification runs are recorded in :doc:`m1 <m1_mutants>` (mutants and coverage). The layout picture ``layout.png`` is of run r32.
