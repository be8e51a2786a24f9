Rebuild from synthesis, one and two repair rounds
=================================================

Run r13 rebuilds the layout from a clean synthesis with the committed scripts and takes the route through the stages after it in two ways. Run r13a uses the flow of commit 1c70c90 (clock step over the functional port registers, one repair round). Run r13b uses the flow of commit e8e9ffe (clock step over the port registers of every mode, two repair rounds, the second on the extraction of the first). Both start from the same route.

Synthesis to route
------------------

The rebuilt netlist, placement, tree and route give run r9's figures exactly, so r9's route is what the committed scripts make:

::

    3_place slow: setup wns -0.000 tns -0.00 hold wns 0.032 tns 0.00
    4_cts slow: setup wns 0.042 tns 0.00 hold wns 0.035 tns 0.00
    5_3_clock_before slow: setup wns -2.163 tns -60.02 hold wns -0.838 tns -44.09
    5_3_clock_before fast: setup wns 2.477 tns 0.00 hold wns -0.441 tns -55.75

The route stage took 45 minutes after a global route of 11 minutes, and its antenna check leaves 23 nets, as in r9.

Run r13a: one repair round
--------------------------

The clock step found 938 port registers and lifted 120 leaves, as in r12. The repair round changed 1,313 cells and routed 2,550 nets again. The router then left 1,214 nets without wires, and the completion step (full global route, router, two antenna rounds) routed them. On the extraction of the result:

::

    5_4_eco_extracted slow: setup wns -2.010 tns -44.03 hold wns 0.080 tns 0.00
    5_4_eco_extracted fast: setup wns 2.548 tns 0.00 hold wns -0.038 tns -0.05
    5_4_eco_extracted: 179 slew and 75 capacitance violations

These are run r12b's figures within 0.07 ns, so r12b's result is what the committed scripts of 1c70c90 rebuild. Sign-off without DRC was started on r13a's final database and stopped after about 25 minutes, once r13b's extraction had come out better. The checks that had finished gave setup -2.0099 ns at 129 of 16,553 endpoints (TNS -43.11 ns) from ``u_black.g_lane[3].stored_hg[6]`` to ``g_fusion[3].u_lane.p3_hg[14]``, hold -0.038 ns at fast (22 endpoints) and -0.0026 ns at typical (``pix_data[16]``), 179 slew and 73 capacitance pins over at slow, and 5 routing shorts between the line store's read data and the supplies at the line-store column. Antennas pass. DRC was not run on r13a.

Run r13b: two repair rounds
---------------------------

The clock step now counts the port registers of every mode, which with the ``capture`` constraints are 4,387 registers, and lifted 172 leaves. It changed 479 cells and routed 618 nets again, all of which got wires. The first repair round changed 1,237 cells, and its completion step routed the 1,138 nets that the router had left without wires. On that extraction setup was at -2.355 ns, worse than r13a's first round (-2.010 ns), while hold was met at slow (+0.056 ns) and missed by 0.040 ns at fast.

The second round repaired against that extraction, so the nets that the first round had timed on placement estimates were now timed on their wires. It changed 201 cells and routed 426 nets again, and the completion step routed 136 nets left without wires:

::

    5_5_eco_repaired slow: setup wns -0.381 tns -2.02 hold wns 0.056 tns 0.00
    5_5_eco_extracted slow: setup wns -0.686 tns -5.43 hold wns 0.059 tns 0.00
    5_5_eco_extracted fast: setup wns 2.508 tns 0.00 hold wns -0.040 tns -0.04
    5_5_eco_extracted: 93 slew and 46 capacitance violations

The worst path is the one that r12b had, from a stored high-gain offset of lane 3 into the fusion lane's P3 register. A hold buffer (``hold20099``, ``sg13g2_dlygate4sd3_1``) from the first round drives 0.169 pF with 1.07 ns of slew and takes 1.386 ns, and at the end of the subtraction a ``sg13g2_xnor2_1`` drives 0.134 pF with 1.71 ns of slew. The second round resized neither, and why was not examined. The next miss is the ratio divider's remainder update (-0.370 ns).

.. list-table::
   :header-rows: 1

   * - Flow's extraction, corner copies
     - r13a (one round)
     - r13b (two rounds)
   * - setup, slow (ns)
     - -2.010, TNS -44.03
     - -0.686, TNS -5.43
   * - hold, slow / fast (ns)
     - +0.080 / -0.038
     - +0.059 / -0.040
   * - slew / capacitance violations
     - 179 / 75
     - 93 / 46
   * - cell area (um2, macros excluded)
     - 1,205,322
     - 1,207,775

Sign-off of run r13b
--------------------

Sign-off ran on r13b's final database in two invocations, every check but DRC, then DRC alone. It reads setup at -0.6856 ns at 38 endpoints (TNS -5.13 ns), the flow's figure, and hold at -0.063 ns at fast (19 endpoints) and -0.025 ns at typical (2), worst from ``pix_data[56]`` into its P0 register; slow meets. The port registers of every mode now lie within 0.5 ns of the mean arrival, and one clock pin is over 150 ps of slew at typical (161.67 ps). 93 slew and 46 capacitance pins are over at slow, none over fanout. Antennas pass, so the antenna row left ``signoff/pending``. The routing check finds 5 shorts between the supplies and the line store's read data on Metal4 and Via4 at the line-store column, and LVS finds the 2 matching shorts. The drop on VDD is 1.6222%. DRC on the kit's main rules is clean (37 minutes). Mutants stay at 25 of 30, and sign-off now reports 4 others proved equivalent.

::

    SIGNOFF FAIL larch_hdrc (not signed off): 20 passed; failed: antenna, record; open: mutants, routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults; not run: drc

The antenna failure is the stale pending row, and the record failure compares r13b's figures with ``runs/signoff.csv``, which holds r9a's, because this run was not made with ``--record``. The project's scan shift passes on all eight chains. The clock report fails on ``clk`` register skew, 1.485 ns at slow and 1.299 ns at fast against 1.00 ns. The macro clock lead passes at 0.923 ns (FIFO macro 1), as found on run r14, which rebuilt this layout exactly. This record first gave -0.560 ns at line macro 1, which is the figure of the check's own bad case (a macro clock delayed on purpose) read in place of the design's. The current-density and grid reports were not run on r13b.

Run r13b is adopted, and the README, the layout picture and the pending rows carry its figures.
