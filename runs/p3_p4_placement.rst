Placement after the register-block fixes
========================================

The placement of commit 5379ff2 (not recorded as a row) and of commit a8dab28 (p3) came out worse than p2, although the changes since p2 did not touch the paths that limited p2. The placer and the repair do not repeat across netlists, so each run showed a different long path that had been close before.

p3 failed setup by 0.956 ns on one path only, the count of dropped lines in the output FIFO:

.. code-block:: text

   Startpoint: u_out_fifo.dropped_count[0]
   Endpoint:   u_out_fifo.dropped_count[31]
   0.399  dropped_count[0]/Q
   ...    31 stages of nor2_2 and inv_16, about 0.36 ns each
   10.321 data arrival time
   -0.956 slack (VIOLATED)

Synthesis built the 32-bit increment as a ripple chain. A frame never drops 65,535 lines, so the count is now 16 bits and saturating (commit c04f26c), in the RTL, the model and the interface description. The run before p3 (commit 5379ff2) had failed by 0.81 ns from the shadow copy of ``OVERLAP_HIGH`` through the band compare and the four-lane sum, which commit a8dab28 had already split into two stages.

.. list-table::
   :header-rows: 1

   * - Mode
     - p3 setup WNS / TNS (ns)
     - p4 setup WNS / TNS (ns)
     - p4 hold, slow / fast (ns)
   * - func
     - -0.956 / -2.92
     - +0.026 / 0
     - +0.033 / +0.026
   * - capture
     - -0.956 / -2.92
     - +0.026 / 0
     - +0.033 / +0.026
   * - mbist
     - -0.956 / -2.92
     - +0.026 / 0
     - +0.033 / +0.026
   * - shift
     - +24.21 / 0
     - +23.62 / 0
     - +0.033 / +0.026

In p4 the worst paths are the prediction loop of coder lane 0 (+0.026 ns from its P11 tag, and +0.026 ns from the line-store select into the reconstruction), the offset write data (+0.046 ns) and a fusion lane's low-gain scaling (+0.046 ns). The SRAM captures keep at least +1.116 ns (``u_black.u_offset_ram_2``) before the early macro clock.

p4 placed 54,192 logic cells (6,966 of them scan flops), 9,153 buffers and 5,563 tie cells, 1,009,951 um2 of cells, on a core of 4020.0 x 2011.0 um at 53% utilization. Global placement ended at an overflow of 0.099. The chains hold 939 or 940 flops on ``clk`` and 389 on ``axi_clk``.

Not checked at this stage: global routing, the clock tree and extracted parasitics.
