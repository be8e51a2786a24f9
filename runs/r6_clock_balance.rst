Balanced register tree and repair on the routed nets
====================================================

Run r6 kept the netlist of commit 905c282, the frozen outline and the placement of run r5, and changed the clock tree and the stages after routing. It started from r5's placement database, which the committed scripts rebuild exactly (the CI dry runs of commits 4d8392b and f8c5cd9 reproduced its -1.911 ns).

Clock tree
----------

In r5 the register arrivals of ``clk`` spread over 1.015 ns at slow after the tree (placement estimates), and over 2.3 ns on the routed wires with sign-off's extraction. The clock paths to the latest registers in the sign-off reports held single branches of 0.4 to 0.6 pF, each with 0.57 to 0.82 ns of delay at slow. The tree builder keeps its buffers off the macros, and in the trees traced here a branch's buffers zig-zag by up to 400 um around the macro columns. The pixel input flops were the latest, 0.704 ns after the mean (1.344 ns at sign-off).

Variants of the tree step were built on r5's placement and compared after the tree, before repair (register arrivals of ``clk`` at slow, estimated from placement):

.. list-table::
   :header-rows: 1

   * - Variant
     - Spread (ns)
     - 5% to 95% (ns)
     - Port registers from the mean (ns)
     - Note
   * - r5 as built
     - 1.015
     - 3.135 to 3.628
     - -0.191 to +0.704
     -
   * - long clock wires buffered above 250 um
     - 2.132
     - 3.763 to 4.999
     - -0.259 to +1.153
     - the repeaters delay only the long branches
   * - registers above the band on a tree of their own
     - 0.988
     - 3.530 to 4.043
     - -0.273 to +0.609
     -
   * - buffers every 100 um
     - 1.148
     - 3.695 to 4.259
     - -0.193 to +0.815
     -
   * - automatic sink clustering
     - 0.689
     - 3.054 to 3.463
     - -0.191 to +0.481
     - leaves drive up to 31 sinks, over the fanout limit of 8
   * - ``-balance_levels``
     - 1.015
     - 3.135 to 3.628
     - -0.191 to +0.704
     - the same tree
   * - two levels of sink clustering
     - 1.022
     - 3.214 to 3.729
     - -0.228 to +0.690
     -
   * - buffers placed freely, legalized after
     - 0.800
     - 3.042 to 3.463
     - -0.137 to +0.448
     - chosen
   * - clusters of 120 um
     - 0.757
     - 3.139 to 3.566
     - -0.215 to +0.506
     - macro clock lead 0.785 ns, under 0.8
   * - both of the last two
     - 0.980
     - 3.039 to 3.443
     - -0.068 to +0.721
     -
   * - r6: buffers placed freely, early leaves lifted
     - 0.497
     - 3.295 to 3.618
     - -0.112 to +0.270
     - 1,400 repeaters

The tree step now places its buffers freely, and then lifts every leaf buffer that clocks its flops more than 0.08 ns ahead of the 90th percentile of register arrivals, one ``sg13g2_buf_2`` repeater a round in front of it (five rounds, 1,400 repeaters). The mean arrival rose from 3.313 to 3.396 ns and the macro clock lead from 0.834 to 1.043 ns. After the tree's repair, setup was -2.343 ns (r5 -2.243 ns), still in the offset filter of lanes 2 and 3, and hold was met at both corners (r5 -0.422 ns).

Global and detailed route
-------------------------

Global routing ended with 103 overflows (Metal4 55, TopMetal1 29, Metal5 11, Metal2 and Metal3 8) and 8.28 m of wire, against 112 in r5. With the global-route parasitics setup was -6.292 ns and hold -1.029 ns at slow and -1.251 ns at fast: single clock branches that had been short on the placement estimate now carried 0.39 to 0.96 ns of delay at the fast corner, so the routed tree spreads again. Detailed routing converged in ten passes (violations after each):

.. code-block:: text

   23,546  6,821  6,189  548  174  123  101  86  66  65  35

Antenna repair found 773 violations and placed diodes, and the router then took 22,492 violations down to 41 in ten passes. ``check_antennas`` still finds 26 nets over the ratio on that route.

Offset filter placement
-----------------------

The offset filter of lanes 2 and 3 is again the worst path at placement (-1.911 ns, unchanged from r5). Four other starting placements were tried on r6's inputs, each followed by the committed placement and repair, and judged by the worst slack into the write registers of ``u_offset_ram_2`` and ``u_offset_ram_3`` at slow:

.. list-table::
   :header-rows: 1

   * - Start of the filter's cells
     - Lane 2 (ns)
     - Lane 3 (ns)
     - Placement WNS / TNS (ns)
   * - squeezed into the band with the rest (r5, r6)
     - -0.526
     - -1.911
     - -1.911 / -25.3
   * - moved to the channel under the upper offset macros (1,455 cells)
     - -0.409
     - -1.542
     - -1.542 / -11.7
   * - the same with the lanes' sample flops (1,503 cells)
     - -0.841
     - -0.964
     - -1.407 / -17.5 (rate control)
   * - each lane under its own macro
     - -1.289
     - -2.034
     - -2.034 / -165.0
   * - held in the channel during global placement
     - 
     - 
     - legalization failed (DPL-0036)

Global placement pulls about a third of the moved cells back to the band whichever start it is given, and the results move by up to a nanosecond in either direction between starts that differ little. None is a fix, so the flow keeps r5's start. The filter reads a word, adds a shifted difference to it and writes it back in one cycle over about 45 cell levels, with one end at the macro pins and the other at the pixel samples in the band.

Repair on the routed nets
-------------------------

The routed database is now extracted in a session of its own (OpenRCX with the kit's rules, one nominal extraction for both corners, as sign-off extracts) and repaired in stage ``5_3_repair`` before fill. On r6's route the extraction read setup -5.709 ns (TNS -192.8 ns) and hold -0.458 ns at slow and -0.572 ns at fast. The worst setup path was the offset filter of lane 2, whose sample flop drove 0.38 pF at 2.4 ns of slew, since nothing repairs slew after placement and the clock tree.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_design``
     - 509 slew, 69 fanout and 25 capacitance violations; 154 cells resized, 249 buffers
   * - ``repair_timing -setup``
     - 125 cells resized, 148 pin swaps, no buffer (the buffering moves failed), -3.147 ns left
   * - ``repair_timing -hold``
     - 472 endpoints, 636 hold buffers (2,174 in the trial on r5)
   * - incremental route
     - 3,119 cells new, resized or moved; 5,195 nets routed again; 25,376 violations down to 6 in ten passes
   * - antenna, first round
     - 119 nets, 279 diodes; the router went from 6,805 to 12 violations
   * - antenna, second round
     - 9 nets, 18 diodes; the router went from 812 to 18 violations; ``check_antennas`` then finds one net

After repair the stage's closing report reads setup -3.147 ns (TNS -93.8 ns) at slow and hold +0.090 ns at slow and +0.030 ns at fast, but see the sign-off section for why these are the repair's own figures. The two worst setup groups are the offset filter of lane 2 (-3.147 ns) and rate control's bucket update (-2.746 ns). The bucket path runs through two hold delay cells from the repair after the tree (1.3 ns) and four wires of 0.3 to 0.5 pF between the band and the north strip.

Sign-off
--------

Sign-off ran on the r6 layout as two invocations of ``signoff run signoff/larch_hdrc.toml``, every check but DRC in one and DRC alone in the other, because the kit's deck runs for hours at this size. Lock, design, bench, coverage, gatesim, size, equivalence, RTL, structure, crossings, placement, macros, grid, parasitics, corners, power, constraints, SDC and exceptions pass, as in r5.

.. list-table::
   :header-rows: 1

   * - Check
     - r5
     - r6
   * - setup, slow
     - -4.347 ns, 142 endpoints
     - -7.384 ns, 330 endpoints (rate control's bucket update)
   * - hold, slow / fast
     - -1.312 / -0.989 ns
     - -1.802 / -1.407 ns (coder lane 2 into the packer)
   * - port registers from the mean clock arrival, slow
     - 1.344 ns
     - 1.839 ns (607 of 681 over 0.5 ns)
   * - clock pins over 150 ps at typical
     - 34 (299 ps)
     - 14 (366 ps)
   * - slew / capacitance over the limit, slow
     - 236 / 67 pins
     - 505 / 116 pins
   * - antenna
     - 18 nets
     - 1 net
   * - routing check
     - 102 rule violations, 70 shorts
     - 1 spacing violation, 5 shorts (Metal3 to a supply)
   * - static drop on VDD
     - 1.601%
     - 1.645%
   * - LVS shorts
     - 25
     - 2 (VDD and VSS, each with two signal nets, at the Metal3 shorts)
   * - DRC
     - 19 M2.b and 3 M4.b markers (3 h 10 min)
     - one M2.b marker in the metal-stack pass; the front-end and well passes clean; the maximal deck still running when this was recorded

The clock report on sign-off's extraction puts the ``clk`` registers at 3.013 to 6.179 ns at slow (3.167 ns of skew, 0.497 ns on the placement estimates after the tree), the latest being the line-store captures in the macro field. The upper levels of the routed tree hold single nets of 0.43 to 0.67 pF, each taking 0.66 to 1.14 ns at slow. They are detours round the macros. Placed freely and then legalized, the tree's upper buffers sit in the channels between the macros, and their vertical branches have to cross a macro, where only TopMetal1 runs vertically (Metal4 is closed there). In the DEF of the final database:

.. list-table::
   :header-rows: 1

   * - Net
     - Ends (um)
     - Routed (um)
   * - ``clknet_1_1_3_clk_regs``
     - (2936.6, 888.3) to (2936.6, 491.4)
     - 3,096 (Metal5 2,139, Metal4 865)
   * - ``clknet_1_1_4_clk_regs``
     - from (2936.6, 491.4), three loads
     - 2,962 (Metal5 1,622, Metal4 798)
   * - ``clknet_2_2_0_clk_regs``
     - (3088.8, 892.1) to (3148.3, 491.4)
     - 2,263 (Metal5 1,756, Metal4 452)
   * - ``clknet_2_1_0_clk_regs``
     - (1345.9, 918.5) to (1345.9, 1357.0)
     - 2,046 (Metal5 886, Metal3 677, Metal4 483) Balancing on placement estimates therefore does not survive routing here. The repair stage's closing report showed hold met and setup at -3.147 ns, exactly the figures that its repair had left before the reroute. ``extract_parasitics`` fills the database but does not annotate the timer: in a session of its own, the stage's database read the same -3.655 ns and +0.030 ns with the SPEF of the route before repair, the same again after ``extract_parasitics``, and -6.220 ns of setup at slow and -1.584 ns of hold at fast once the extraction was written out and read back. The stage now reads its extraction back through a SPEF before its report. The figures after repair given above are therefore the repair's own, not those of the routed result.

The record check failed, because ``runs/signoff.csv`` did not exist yet. A second run of the same checks with ``--record`` gave the same figures (setup -7.3843 ns, hold -1.8022 ns, 2 LVS shorts) and wrote the file, which is committed as that command wrote it.

The project's own checks on the final database: scan shift passes through all eight chains; the clock report fails on ``clk`` skew (3.167 ns at slow against 1.00 ns) and passes the macro clock lead (1.291 ns), ``axi_clk`` skew (0.327 ns) and utilization (53.5%); current density fails only on the Metal1 rails at the band's top row (2.644 mA/um on VDD against 0.7); the grid report puts VDD at 2.06% at 1.25 times peak against its 2% budget.

What is next
------------

The register tree has to be balanced where it is routed. Under the global route's parasitics, the tree of r6 spreads over 1.764 ns (5% to 95% over 1.2 ns), and a tree rooted in the band, with the registers above the band on a tree of their own, over 1.460 ns (5% to 95% over 0.45 ns, with a late tail up to 1.05 ns after the mean in the offset, coder, gain and line-store units). A single lift of the band-rooted tree's early leaves on those parasitics (2,412 ``sg13g2_buf_2`` repeaters at an assumed 0.1 ns a link, then a second global route) narrowed its spread to 1.211 ns but widened the 5% to 95% range to 3.685 to 4.325 ns, and the second global route left some clock pins without a route (EST-0026), so that figure is not reliable. Lifting the early end leaves the late tail as it is. The next run builds the band-rooted tree, balances it on global-route parasitics with a route after each round, and keeps the branches of the register tree from crossing the macros.

