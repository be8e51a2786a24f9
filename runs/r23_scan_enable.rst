Scan-enable timing
==================

Up to run r22 the constraints held ``scan_en`` at 1 in ``shift`` and at 0 in the other modes, and the flow's SDC set a false path from ``scan_en``, ``test_mode`` and ``mbist_en`` once the clock tree was built. The network from ``scan_en`` to the scan-enable pin (``SCE``) of every scan flop and clock gate therefore had no setup or hold check in any mode, and the repairs after the tree never saw it. ``mbist_en``, which one register of the BIST sequencer samples and which may rise in functional mode with the clocks running, was held constant in every mode as well.

Fix
---

- ``shift`` leaves ``scan_en`` free, with its 10 ns input budget at the 40 ns shift clock, so both inputs of every scan flop and the whole scan-enable network are timed there. ``func`` leaves ``mbist_en`` free, with the 5 ns budget of the test pins. ``test_mode`` stays constant in every mode, because it is set before the clocks start.
- The flow's SDC keeps a false path from ``test_mode`` only. Paths from ``scan_en`` get the shift period after the tree, four ``clk`` or two ``axi_clk`` periods (``set_multicycle_path -end`` for each capturing clock), with their hold check at the launch edge. The reason stands beside the exception in ``constraints/flow.sdc``, and sign-off's ``shift`` mode times the same paths at 40 ns with no exception.
- The clock step no longer counts the registers and clock gates on ``scan_en`` as port registers, whose bar in ``shift`` is 1.2 ns, wider than the whole tree's spread.

Runs
----

The machine was new and every build was gone. Run r23a rebuilt r22 with ``make gds`` from an empty build folder on the files of commit f32f3a2, whose flow is d9e5bba's, at 8 threads in 2 hours 57 minutes. It repeats r22 up to the last pass, which sized one more cell:

::

    4_cts slow: setup wns 0.012 tns 0.00 hold wns 0.039 tns 0.00
    5_7_eco: 94 cells sized up, setup wns 0.045 ns on the extraction
    5_8_eco: 24 cells sized up, setup wns 0.045 ns on the extraction
    5_8_eco_extracted slow: setup wns 0.041 tns 0.00 hold wns 0.039 tns 0.00
    5_8_eco_extracted fast: setup wns 2.495 tns 0.00 hold wns 0.034 tns 0.00

Sign-off's timing group on r23a with the new constraints (``--only timing``) passes every item, setup +0.043 ns and hold +0.034 ns, so the r22 layout already met the new checks. Run r23b starts from r23a's placement, whose stages read the same constraints before the tree, and runs the rest of the flow with the new constraints. Two attempts were stopped:

- With one multicycle for both clocks (commit 9b1f4e3), the hold multiplier counted ``clk`` periods against ``axi_clk``'s setup edge, and the tree stage read ``hold wns -25.958`` at fast on the ``axi_clk`` chain. Hold repair put 136 buffers on the network and setup fell to -4.703 ns. Commit a15c7a9 gives each capturing clock its own pair with ``-end``.
- The clock step then counted 7,493 port registers against r23a's 4,387, since every scan flop and clock gate sits on a path from ``scan_en``, and lifted 99 leaves instead of 70. A clock gate sees the clock about 3 ns ahead of the mean, so the leaves of the fusion lane gate and the offset filter's write gate got 25 and 24 repeaters, and the first repair round started at ``setup wns -9.771``. Commit fa7b720 leaves ``scan_en`` out of the clock step. A probe of sign-off's clocks and slack checks on that route showed that in ``shift`` it counts 6,909 scan flops as port registers against a bar of 1.2 ns and no clock gate.

The third attempt lifts r23a's 70 leaves. Its route differs from r23a's, because the global-route stage's repair also sees the paths from ``mbist_en`` and ``scan_en`` (before the clock step: -3.506 ns against -2.806 ns), and the rounds end slightly lower:

::

    5_7_eco: 62 cells sized up, setup wns 0.008 ns on the extraction
    5_8_eco: 14 cells sized up, setup wns 0.013 ns on the extraction
    5_8_eco_extracted slow: setup wns 0.012 tns 0.00 hold wns 0.060 tns 0.00
    5_8_eco_extracted fast: setup wns 2.537 tns 0.00 hold wns 0.036 tns 0.00

Sign-off
--------

``make handoff`` wrote the views of r23b, which are committed under ``views/`` and held to the rebuilt ones by sign-off's rebuilt check. Sign-off then ran every check in one invocation (``signoff run signoff/larch_hdrc.toml -j 10 --record``) in 21 minutes:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        84 of 84 items passed, 284 s
    PASS  clocks       32 of 32 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  drc          3 of 3 items passed, 1246 s
    PASS  lvs          13 of 13 items passed, 1260 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS larch_hdrc: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off
     - r22
     - r23b
   * - Setup, worst item (every mode)
     - +0.043 ns
     - +0.011 ns (recovery of ``rst_n`` at ``g_fusion[0].lane_p5_tag[8]`` in ``capture``)
   * - Worst setup path, ``func`` at slow
     - +0.134 ns
     - +0.248 ns, ``u_rate_ctrl.line_bits[1]`` to ``u_rate_ctrl.stat_word[14]``
   * - Worst setup, ``shift`` at slow
     - +24.07 ns, ``axi_awvalid`` to ``reg_addr[14]``
     - +21.33 ns, ``scan_en`` to the offset filter's write gate
   * - Hold, every mode
     - +0.034 ns at fast
     - +0.036 ns at fast, ``g_fusion[2].u_lane.p5_hg[4]`` to ``u_ratio.sample_hg[36]``
   * - Port registers in ``shift``, slow
     - (``scan_en`` constant)
     - 0.544 ns from the mean against 1.2 ns, 6,909 registers
   * - Exceptions
     - 12
     - 10
   * - Cell area
     - 1,200,550 um2
     - 1,200,086 um2
   * - Power at the peak workload
     - 204.9 mW
     - 204.9 mW

The scan-enable network, before (r23a, the r22 layout) and after (r23b), by ``make scan-enable-report`` on sign-off's extraction in ``shift``, one corner a session. The insertion delay counts from the input delay, so it includes the chip's driver. The network holds 7,310 loads (7,298 scan flops and 12 clock gates).

.. list-table::
   :header-rows: 1

   * -
     - r23a slow
     - r23b slow
     - r23a fast
     - r23b fast
   * - Setup from ``scan_en``
     - +22.02 ns
     - +21.33 ns
     - +26.32 ns
     - +26.01 ns
   * - Hold from ``scan_en``
     - +0.599 ns
     - +1.182 ns
     - +0.216 ns
     - +0.466 ns
   * - Insertion delay, earliest to latest
     - 0.682 to 4.569 ns
     - 1.248 to 5.220 ns
     - 0.250 to 1.993 ns
     - 0.487 to 2.310 ns
   * - Worst slew in the network
     - 1.100 ns
     - 1.081 ns
     - 0.596 ns
     - 0.713 ns
   * - Repeaters, levels
     - 1,328, 13
     - 1,329, 14
     - 
     - 

The worst hold from ``scan_en`` is at ``p0_data[76]``, a pixel input register beside the south pins, and the latest load is in the ratio unit. The project's checks on r23b (``make -k checks four-state scan-enable-report``) give scan shift on all eight chains, four-state, the clock report (``clk`` skew 0.996 ns and ``axi_clk`` 0.092 ns at slow, macro lead 0.832 ns at FIFO macro 1, utilization 53.9%), rail current (0.382 and 0.324 mA/um) and the grid report (``views/grid_report.rst``, 1.46% and 1.28% at 1.25 times peak), and current density fails on the Metal1 rails in sign-off's current file as in r22 (1.072 and 1.030 mA/um), under its pending row. Each check rejected its bad case in the same run. The scan-enable report has no bar and judges nothing.

The kit's extra DRC rules, which the configuration leaves out, were run afterwards on r23b's GDS by sign-off's drc check alone, in a second project root whose configuration differs only in ``extra_rules = true`` (``--only drc -j 4``):

::

    PASS  drc          3 of 3 items passed, 4622 s
            note: density was not checked

Not done: r23b was not built from synthesis in one pass. Its stages up to placement are r23a's, made by the same scripts with the same constraints before the tree, and a ``make signoff`` from a clean clone has not been run on these files.
