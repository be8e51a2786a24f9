Trial placement
===============

The first placement (p1) of the complete RTL with scan flops, clock gates, OCV and uncertainty reached a slow-corner WNS of -0.519 ns after repair, just outside the 0.5 ns allowed at this stage. Seven endpoints failed. The two worst paths were both long wires that the RTL could shorten:

.. code-block:: text

   Startpoint: u_ratio.accepted (ratio_valid)
   Endpoint:   g_fusion[2].u_lane.p6_scale_low[22]
   slack -0.519   (about 3.5 ns is the fan-out of the select across the four lanes)

   Startpoint: g_fusion[3].u_lane.p5_hg[3]
   Endpoint:   u_ratio.p6_lg[16]
   slack -0.311   (band compare and add after a wire across the die)

The ratio output was a multiplexer between the accepted estimate and ``RATIO_INIT`` that fed every lane's low-gain multiplier. It is now a register in ``hdrc_ratio``. The lane samples are registered beside the ratio unit before the band compare, which moves the ratio update one cycle later, still 19 cycles after the frame end reaches P5 against the 28 allowed. The coefficient width also went from 14 to 10 (record s1).

.. list-table::
   :header-rows: 1

   * - Mode
     - p1 setup WNS / TNS (ns)
     - p2 setup WNS / TNS (ns)
     - p2 hold, slow / fast (ns)
   * - func
     - -0.519 / -2.10
     - -0.028 / -0.03
     - +0.035 / +0.026
   * - capture
     - -0.519 / -2.10
     - -0.028 / -0.03
     - +0.035 / +0.026
   * - mbist
     - -0.519 / -2.10
     - -0.028 / -0.03
     - +0.035 / +0.026
   * - shift
     - +24.09 / 0
     - +24.38 / 0
     - +0.035 / +0.026

The worst path of p2 runs from the shadow copy of ``OVERLAP_HIGH`` in the north strip to the band compare in ``hdrc_ratio`` (-0.028 ns). The next are the registered ratio into a lane's multiplier (+0.057 ns) and the line-store select into the prediction loop (+0.077 ns). The SRAM read captures have at least +1.15 ns before the early macro clock is added (``u_gain.u_gain_ram_lg`` into ``u_gain.table_lg``).

p2 placed 54,542 logic cells (6,831 of them scan flops), 9,153 buffers and 5,434 tie cells on a core of 4016.6 x 2011.0 um at 53% utilization. The eight chains hold 920 or 921 flops on ``clk`` and 388 on ``axi_clk``. The floorplan check, the flow's checks for unconstrained endpoints, unmatched constraints, macro legality and supply connection, and early sign-off passed on p1.

Not checked at this stage: global routing (so no routing overflow), clock tree, and parasitics from extraction. p2 used the RTL before the last register-block fixes of commit 5379ff2, which do not touch the paths above.
