Rebuild, port constraints in the repair rounds, third round, wider TopMetal1 straps
==================================================================================

Run r14 rebuilds run r13b from synthesis with the flow of commit 1bb3684 on a new machine. Runs r16 and r17 repeat the repair rounds with the constraints read again over each extraction and a third round, r16 on r14's clock step and r17 on the clock step of run r15, which is r14 with TopMetal1 straps of 12 um in place of 10 um.

Rebuild
-------

Run r14 gives run r13b's figures exactly at every stage, so r13b is what the committed scripts of 1bb3684 build:

::

    3_place slow: setup wns -0.000 tns -0.00 hold wns 0.032 tns 0.00
    4_cts slow: setup wns 0.042 tns 0.00 hold wns 0.035 tns 0.00
    5_4_eco_before slow: setup wns -2.138 tns -51.17 hold wns -0.471 tns -15.08
    5_5_eco_extracted slow: setup wns -0.686 tns -5.43 hold wns 0.059 tns 0.00
    5_5_eco_extracted fast: setup wns 2.508 tns 0.00 hold wns -0.040 tns -0.04
    5_5_eco_extracted: 93 slew and 46 capacitance violations

On this machine placement took 10 minutes, the tree 9, global routing 8, routing 22 and each repair round about 25.

Macro clock lead
----------------

Run r13b's record gave the macro clock lead as -0.560 ns at line macro 1. On r14 the lead is 0.920 ns after the clock step, 0.922 ns after the first round and 0.923 ns on the final database with sign-off's slow extraction, at FIFO macro 1 each time. ``make clock-report`` first runs its bad case, which delays line macro 1's clock on purpose and must fail, and prints that failure. The -0.560 ns was that line, read as the design's figure. The record, the README and the pending row are corrected.

Port budgets in the repair rounds
---------------------------------

Sign-off read hold at -0.063 ns at fast on r13b, from ``pix_data[56]`` into its P0 register, where the flow's extraction gave -0.040 ns on another path. The port budgets count from the mean clock arrival, which ``at_mean_arrival`` takes when the SDC is read, and each repair round read the SDC before the extraction. On r14's second round, with the first round's extraction:

::

    SDC read before the extraction      pix_data[56] -> p0_data[56]  hold +0.061 ns at fast
    SDC read again over it              pix_data[56] -> p0_data[56]  hold -0.056 ns at fast

So hold repair never saw the port misses. Each round, and the route report, now read the SDC again over the extraction, as global routing and the mode reports already did.

Hold that repair counts as mended
---------------------------------

With the port budgets right, one endpoint still came out short after each round. In run r16's first round hold repair reported fast hold at +0.050 ns, and the extraction after the round read:

::

    Startpoint: g_fusion[3].u_lane.p5_lg[5]$_SDFF_PP1_
    Endpoint: u_ratio.sample_lg[53]$_DFF_P_
    ...
       0.210    2.323 v g_fusion[3].u_lane.p5_lg[5]$_SDFF_PP1_/Q (sg13g2_sdfrbpq_1)
       0.007    2.330 v u_ratio.sample_lg[53]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    ...
                                        -0.040   slack (VIOLATED)

The net between the two flops was the same before and after the second round's repair, which again reported +0.050 ns, so repair counted the endpoint as mended without changing its net. Why it did was not examined; repair times the nets that it changes on placement estimates, and another load of this net is a buffer (``fanout3000``). The last round therefore lists the endpoints within the hold margin on the extraction before any repair, and after the repairs puts a ``sg13g2_dlygate4sd1_1`` in front of each one whose net is unchanged, where setup has 1 ns to spare. The variable that enables this is private to the third round, since make passes a target's variables on to its prerequisites, and the first version of this step ran, finding nothing, in r16's and r17's earlier rounds.

TopMetal1 straps
----------------

The drop on VDD was 1.622% on r13b against 1.6%, and a grid probe on an earlier layout had read 1.48% with TopMetal1 straps of 12 um. Run r15 rebuilt from synthesis with 12 um straps. Placement and the tree are unchanged (TopMetal1 carries no cell), and the router's start differs:

.. list-table::
   :header-rows: 1

   * - Routed, before the clock step
     - r14 (10 um)
     - r15 (12 um)
   * - setup, slow (ns)
     - -2.163
     - -2.294
   * - TopMetal1 global-route resource (overflow)
     - 154,512 (12)
     - 151,976 (24)
   * - antenna nets after routing
     - 23
     - 34

Run r15's own repair rounds, with the old constraint order, were stopped once the cause above was found. Run r17 takes r15's clock step through the new rounds.

Three rounds
------------

.. list-table::
   :header-rows: 1

   * - Flow's extraction, corner copies
     - r14 (as r13b)
     - r17 after round 2
     - r17 after round 3
   * - setup, slow (ns)
     - -0.686, TNS -5.43
     - -0.460, TNS -13.02
     - -0.371, TNS -3.62
   * - hold, slow / fast (ns)
     - +0.059 / -0.040
     - +0.068 / +0.003
     - +0.068 / +0.044
   * - slew / capacitance violations
     - 93 / 46
     - 101 / 44
     - 87 / 39
   * - router violations after the last round
     - 178
     - 
     - 142

Run r17's first round changed 1,222 cells and its completion step routed 1,118 nets that the router had left without wires; the second changed 96 cells (43 completed), and the third 35 cells, with 7 delay cells on the 8 endpoints listed, 23 nets completed. The worst setup path is now the ratio divider's remainder update (``u_ratio.divisor[1]`` to ``u_ratio.remainder[32]``, -0.371 ns), in which a ``sg13g2_nand2_2`` drives 0.280 pF and takes 0.985 ns ahead of a ``sg13g2_buf_16`` on 0.244 pF. Lane 3's offset path, r13b's worst, now meets.

Run r16 did the same on r14's clock step. After its second round the extraction read -0.624 ns (TNS -6.36 ns), hold +0.078 ns at slow and -0.041 ns at fast, and 97 slew and 52 capacitance pins, against r17's -0.460 ns and +0.003 ns at the same point. Its second round was first lost, because its script was replaced while the round was running and the tool read the rest from the new file; run again from the first round's database, it repeated the same repair figures. Run r16 was stopped in its third round, once r17 was chosen.

Run r17's final netlist named the delay cells after the stage (``5_6_eco_hold_net_N``), which is not a Verilog identifier, and sign-off's reading of the netlist stopped on it. The names now start with a letter, and run r17b repeats r17's third round from its second round's database with them.

Sign-off of run r17b
--------------------

Run r17b's third round gave r17's figures exactly (8 endpoints listed, 7 delay cells, 23 nets completed, -0.371 ns). Sign-off ran on its final database with ``--record``, every check but DRC in one invocation and DRC in another:

::

    SIGNOFF FAIL larch_hdrc (not signed off): 21 passed; failed: mutants, ir; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
    PASS  drc          3 of 3 items passed, 1156 s

The two failures are pending rows whose items now pass, and the rows are removed. The static drop is 1.4943% on VDD and 0.973% on VSS. Mutants reach their bar, 26 of 30 caught (86.7% against 85%) with 5 others proved equivalent, where r13b's run had left one survivor undecided. Hold is met in every mode and corner. Setup misses by 0.37081 ns at 28 endpoints, in the ratio divider. One port register is 0.507 ns after the mean arrival in func and mbist (8 registers over in capture), and one clock pin has 151.17 ps of slew at typical. The routing check finds 20 shorts to the supplies, 16 of them on Metal3 in the south band, where r13b had 5 at the line-store column, and LVS one short at one of them. The cause of the Metal3 shorts was not examined.

The project's checks on the same layout: scan shift passes on all eight chains; the clock report fails on ``clk`` register skew (1.258 ns at slow, 1.079 ns at fast, against 1.00 ns) and passes the macro clock lead (0.965 ns) and utilization (54.0%); the current-density check fails on the Metal1 rails only (2.319 mA/um on VDD, 1.399 on VSS, against 0.7), with VDD's Metal5 at 97.0% of its bar; the grid report gives 1.87% on VDD and 1.22% on VSS at 1.25 times peak against 2%; the four-state run passes.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - r13b
     - r17b
   * - setup, slow (ns)
     - -0.686 at 38, TNS -5.13
     - -0.371 at 28, TNS -3.62
   * - hold, fast / typical (ns)
     - -0.063 / -0.025
     - met
   * - slew / capacitance pins at slow
     - 93 / 46
     - 87 / 39
   * - static drop, VDD (%)
     - 1.6222
     - 1.4943
   * - routing shorts / LVS shorts
     - 5 / 2
     - 20 / 1
   * - mutants
     - 25 of 30
     - 26 of 30

Run r17b is adopted. Its layout picture is ``layout.png``.
