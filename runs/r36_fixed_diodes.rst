Diodes fixed under the macro pins
=================================

Commit 0736420 gives each of the 4,258 macro inputs an ``sg13g2_antennanp`` fixed (``FIRM``) before global placement, in the first of the three rows under the halo with a free place straight under the pin, else in the nearest free place to the side. On this floorplan the farthest is four sites to the side. The diodes stay unconnected until the clock tree stands. From the tree stage on, ``add_macro_diodes`` first joins each of them (property ``macro_pin``) to its pin's net as the stage leaves it, and then adds a diode, as before, at each macro pin or cell input that a macro drives and that has none of its own within 120 um. The diode master has no placement padding, so that the diodes can stand side by side.

Run r36
-------

Run r36 is ``make signoff`` on a clean clone of commit 0736420 with an empty home folder, at 8 threads, started at 07:15 on the build machine. Beside it ran a CI dry run during its placement (``.ci/run`` on a clean clone of 0736420 with an empty home folder, which passed in 32.5 min), the strict check on its clock step's database (4 threads, 08:58 to 09:24), probe r37's placement, tree stage and global route (10:22 to 11:01, below), and from 11:15 probe r37's later stages at the lowest priority.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Figures
   * - Placement (``3_place``)
     - 07:37
     - setup +0.034 ns, hold +0.015 ns at slow on estimates (r35: -0.093 and +0.018)
   * - Tree stage (``4_cts``)
     - 07:49
     - 4,258 diodes joined to their pins' nets, 640 added beside the cells that macros drive; after the stage's repair 91 of the 4,898 pins have no diode of their own within 120 um, the farthest diode 66.5 um away; setup +0.018 ns, hold +0.032 ns on estimates (r35: -0.051 and +0.019); macro clock lead 1.061 ns
   * - Global route (``5_1_global_route``)
     - 07:57
     - overflow 62 (r35: 62)
   * - Route stage (``5_route``)
     - 08:27
     - 0 router violations; the stage's antenna repair inserted 1,901 diodes and 17 jumpers on 15 nets, and its own check left 16 nets
   * - Clock step (``5_3_clock``)
     - 08:45
     - 101 diodes joined again to their pins' nets, none added, every pin with a diode within 24.0 um; antenna rounds: 20 nets, 44 diodes, 2 nets, 2 diodes, 3 nets left
   * - Repair rounds (``5_4_eco`` to ``5_6_eco``)
     - 09:27, 09:51, 10:10
     - 56 diodes joined again in each, none added; each ends with 0 antenna violations by ``check_antennas``. Between ``5_4_eco`` and ``5_5_eco`` the diodes that changed nets are those of macro pins on fanout trees that each round's repair builds anew, such as the ``A_BIST_DIN`` pins of ``u_stats_ram_1`` (``fanout16384`` in the first round, ``fanout17415`` in the second)
   * - Last round, first pass (``5_7_eco``)
     - 11:02
     - 4 detours, 10 macro pins and 2 drivers buffered, 3 clock leaves, 119 cells sized up

Strict antenna check at the clock step
--------------------------------------

The clock step's database was written as DEF, streamed with ``flow/stream.py`` (no fill) and judged by ``scripts/antenna_strict.py`` at 4 threads (1,440 s)::

    ANTENNA-STRICT FAIL: 34 items on 6 shapes fail (Ant.b_Metal2 4, Ant.b_Metal3 6, Ant.b_Metal4 6, Ant.b_Metal5 6, Ant.b_TopMetal1 6, Ant.b_TopMetal2 6), 20 stand, largest Ant.b ratio 608.84

No failing gate is inside a macro. The six shapes are the inputs of three standard cells, on the three nets that the clock step's own ``check_antennas`` still lists in ``5_3_clock_antenna.rpt``: ``fanout3831/A`` on ``net3835`` (608.84), ``_131131_/A1`` on ``net2619`` (289.11 on Metal2, 308.17 summed to TopMetal2; ``check_antennas`` gives 288.36 on Metal2) and ``u_black.filter_delta[134]/D`` on ``net540`` (370.50). The first repair round's antenna rounds end with no net listed. Of the shapes that stand, two are at 201.02 in a standard cell at (257.4, 306.8) um and two at 200.33 inside ``u_fifo_ram_3`` at (4020.2, 1365.3) um, the largest ratio of any gate inside a macro.

Timing on the extraction
------------------------

The extraction before each repair round read a setup WNS near -4 ns at slow (-3.701 ns before the clock step, -3.716, -4.048 and -3.976 before the three repair rounds, -4.080 before the last round's first pass), against -3.041, -3.022, -1.609 and -1.076 ns on r35. The worst path runs from ``u_black.g_lane[3].stored_hg[6]`` to ``g_fusion[3].u_lane.p3_hg[14]``, through ``_147817_`` (``sg13g2_xnor2_1``), which drives 0.387 pF at a slew of 4.93 ns to ``_147819_`` 450 um south in the band. Global placement put ``_147817_`` at (1439.6, 908.4) um, in the channel between the lower and upper offset macros; r35's global placement, without the fixed diodes, put it at (1460.0, 186.3) um beside its load. The repair rounds left the net as it was, and the last round's first pass, which buffers detours and drivers on the extraction, brought the WNS to -0.116 ns before its second pass, with hold at -0.098 ns at slow (a scan input of ``g_fusion[0].u_lane.p6_weight[7]``, whose clock gate's branch is 1.36 ns later than the launching lane's) and -0.028 ns at fast.

Final layout of r36
-------------------

The last round's third pass lifted the clocks of more than 4,000 registers toward the spread floor, and the extraction after it read setup at -0.110 ns and hold at -0.019 ns at slow and -0.066 ns at fast. The flow reached GDS at 13:09 and the hand-off passed. ``scripts/antenna_strict.py`` on ``build/flow/6_final.gds`` (6 threads, 1,959 s, beside sign-off)::

    ANTENNA-STRICT PASS: 0 items fail, 20 Ant.b items up to 220 stand, largest Ant.b ratio 201.02

The shapes that stand are a standard cell at (257.4, 306.8) um at 201.02 and a gate inside ``u_fifo_ram_3`` at (4020.2, 1365.3) um at 200.33. Sign-off (``make signoff``'s own run, ``-j 8``)::

    SIGNOFF FAIL larch_hdrc (not signed off): 25 passed; failed: slack, clocks, rebuilt, record; open: mutants; not applicable: lock, frozen, levels, faults

- slack: setup -0.0127 ns in ``func`` and ``capture`` at slow (``u_ratio.p6_clear`` to ``u_ratio.hg_low[19]``), hold -0.0193 ns at slow (``g_fusion[0].u_lane.p6_weight[0]`` to ``p7_weight[0]``), -0.0178 ns at typical and -0.0663 ns at fast (``u_regs.ratio_count[11]`` to ``cfg_ratio_count[11]``, 10 endpoints) in ``func``, ``shift`` and ``capture``, recovery -0.109 ns in ``capture`` (``rst_n`` to ``u_ratio.lg_high[7]``);
- clocks: clock slew 164.33 ps at typical against 150 (``u_ratio.hg_high[19]``, 4 pins) in every mode, port skew 0.615 ns in ``capture`` against 0.5;
- rebuilt: the committed views are r32's; record: cell area 1.3052e6 um2, power 227.72 mW and wire length 6.5609e6 um against r32's record;
- mutants: 83.3%, under its ``tool:`` row;
- routing, antenna, DRC (main rules), LVS, IR, electrical, power, gate-level simulation and the rest pass.

The project's own checks that ``make signoff`` runs after sign-off had not finished when this was written.

Run r37: diodes fixed after global placement
--------------------------------------------

Run r37, first run as a probe and then committed as the flow of commit 644527e, moves the call that fixes the diodes to just after global placement, so that the placer sees the band's full rows, and legalization moves aside the cells that stand in the diodes' places; only fixed cells count as taken when the diodes' places are chosen. Its global placement equals r35's (``_147817_`` at 1460.0, 186.3 um; 540 registers of ``u_ratio`` brought back into the band, as in r35). It was run in a clean clone of 0736420 with that change (the same scripts as 644527e but for one comment in ``flow/settings.tcl``), at 8 threads, from global placement on, with synthesis, floorplan, scan and grid copied from r36, whose scripts for those stages are the same:

- placement: setup -0.001 ns, hold +0.018 ns at slow on estimates, the placement checks pass;
- tree stage: 4,258 diodes joined, 640 added, 93 pins without a diode within 120 um after the repair; setup -0.031 ns, hold -0.041 ns at slow on estimates;
- global route: overflow 64.

From the route stage on it runs at the lowest priority beside r36. The extraction read setup at -2.777 ns and hold at -0.665 ns at slow before the clock step and -2.738 and -0.513 ns before the first repair round (r36: -3.701, -0.914, -3.716, -0.339; r35: -3.041, -0.574, -3.022, -0.232), and -1.511 and -0.034 ns before the second repair round (r36: -4.048 and +0.045; r35: -1.609 and +0.050). The clock step joined 107 diodes again to their pins' nets and added none.
