Macro clock lead at the FIFO column, axi_clk tree spread and a clean rebuild
===========================================================================

Run r26b signed off on every check except the mutants bar (``tool:`` row), but the project's clock report found FIFO macro 0 leading its read capture flops by 0.437 ns and FIFO macro 1 by 0.771 ns, against the specification's 0.8 ns after OCV. Run r27 mends the lead in the clock step on the routed tree. Its clock report then found the ``axi_clk`` register tree at 0.404 ns against 0.40, which run r28 mends in the last pass. Run r29 is ``make signoff`` on a clean clone, which rebuilt r27 but not exactly.

Macro lead
----------

The four FIFO macros take their clock from one chain down the column, a ``sg13g2_buf_8`` repeater under each macro. On the routed extraction each step of the chain takes 0.31 to 0.37 ns, against 0.12 to 0.17 ns on the placement estimates with which the tree step delayed the macro branch to a lead of 1.2 ns:

.. list-table::
   :header-rows: 1

   * - Macro clock at slow
     - tree step, estimates
     - r26b, extracted
   * - FIFO macro 3 (top)
     - 2.561 ns
     - 2.667 ns
   * - FIFO macro 2
     - 2.728 ns
     - 3.037 ns
   * - FIFO macro 1
     - 2.894 ns
     - 3.397 ns
   * - FIFO macro 0 (bottom)
     - 3.014 ns
     - 3.708 ns

The repeaters see 0.26 ns of input slew from the wire over the macro above them and take 0.27 ns each. The root delay is shared by all fifteen macros, and the paths into the gain and FIFO macro 3 inputs keep only 0.55 to 0.58 ns of setup slack, so the branch cannot be taken earlier as a whole. The capture flops are the other end of the lead. Their setup paths from the macros keep 2.7 to 3.9 ns, and those they launch keep 1.4 ns or more.

A first version of the step lifted the capture flops' leaf buffers themselves. Those leaves also clock ``cod_data`` output registers, which the step holds within 0.3 ns of the mean arrival for the port bar, so it could give the worst leaf only three repeaters and the lead would have stayed near 0.76 ns. It was stopped before its edits. The clock step now moves the capture flops of a macro that leads them by less than 1.0 ns onto a copy of their leaf buffer on the same input, with ``sg13g2_buf_2`` repeaters in front of the copy, up to 0.45 ns after the mean and within the setup slack of the flops' own paths (commit ab01e53). Run r27 restarts at the clock step on r26's routed database:

::

    clock eco: 3 capture flops of u_out_fifo.u_fifo_ram_0.u_macro on clkbuf_leaf_167_clk_band_regs to be lifted by 5 repeaters, lead 0.398 ns
    clock eco: 5 capture flops of u_out_fifo.u_fifo_ram_0.u_macro on clkbuf_leaf_168_clk_band_regs to be lifted by 5 repeaters, lead 0.408 ns
    clock eco: 4 capture flops of u_out_fifo.u_fifo_ram_1.u_macro on clkbuf_leaf_213_clk_upper to be lifted by 3 repeaters, lead 0.741 ns

The step made 17 copies (10 for FIFO macro 0, 7 for FIFO macro 1, and one for line macro 0, whose lead was 0.934 ns). On the extraction after the step the worst lead was 0.940 ns. The repair rounds then ran as before. The first one found 692 hold endpoints short on the extraction, against 650 in r26, and inserted 14 hold buffers, against 11.

axi_clk tree spread
-------------------

r27's clock report gave ``axi_clk`` a spread of 0.404 ns at slow, against 0.40. ``gain_wdata[3]`` hangs directly on the second-level buffer ``clkbuf_2_0__f_axi_clk_regs`` and sees the clock at 4.881 ns, while every other ``axi_clk`` register comes at 5.003 ns or later. The latest, the configuration registers behind the register-bank gate, came 0.04 ns later than in r26b, because the trunk repeater ``wire15015`` above that gate drives 0.43 pF instead of 0.40 pF after the repair rounds' routing. The last round's third pass now measures each register tree as the clock report does, and gives the registers more than the bar less 0.03 ns ahead of the latest ``sg13g2_buf_2`` repeaters in front of their clock pins, on the same terms as a useful-skew repeater (commit 78aa29c). Run r28 restarts at the third pass on r27's second:

::

    5_9_eco: axi_clk register gain_wdata[3]$_DFFE_PN0P_/CLK from 4.881 to 5.015 ns, floor 4.915 ns
    5_9_eco: 1 clock repeaters for the register trees' spread
    5_9_eco_extracted slow: setup wns 0.055 tns 0.00 hold wns 0.052 tns 0.00
    5_9_eco_extracted fast: setup wns 2.602 tns 0.00 hold wns 0.036 tns 0.00

Two attempts at this pass stopped on script errors before they saved anything (a ``tcl::mathop::max`` that does not exist, and a variable that the later edits needed, overwritten by the new step).

Sign-off
--------

``signoff run signoff/larch_hdrc.toml -j 10 --record`` on r28, after ``make handoff`` (the Liberty models in ``views/`` are r28's, the LEF is unchanged), out ``build/signoff/r28``:

::

    PASS  slack        84 of 84 items passed, 248 s
    PASS  clocks       32 of 32 items passed, 513 s
    OPEN  mutants      1 of 2 items passed, 885 s
    SIGNOFF OPEN larch_hdrc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The mutants bar reads 83.3% again, because mutant 33's proof was cut off, as in r27's sign-off (also SIGNOFF OPEN with 29 passed) and r29's. It stands under its ``tool:`` row.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26b
     - r27
     - r28
   * - Macro lead, FIFO macro 0 and 1 (clock report)
     - 0.437, 0.771 ns
     - 0.947, 0.974 ns
     - 0.947, 0.974 ns
   * - Register skew at slow, ``clk`` and ``axi_clk``
     - 0.873, 0.362 ns
     - 0.903, 0.404 ns
     - 0.903, 0.282 ns
   * - Setup at slow (sign-off)
     - +0.041 ns
     - +0.055 ns
     - +0.055 ns (``u_ratio.remainder[23]``)
   * - Hold at fast (sign-off)
     - +0.040 ns
     - +0.036 ns
     - +0.036 ns
   * - Recovery of ``rst_n`` in ``capture``
     - +0.244 ns
     - +0.256 ns
     - +0.257 ns
   * - Port skew, ``clk`` at slow, ``capture`` and ``func``
     - 0.484, 0.480 ns
     - 0.481, 0.476 ns
     - 0.480, 0.476 ns
   * - Worst slew at slow
     - 0.5867 ns
     - 0.5635 ns
     - 0.5635 ns against 0.5952
   * - IR drop, VDD and VSS (sign-off)
     - 1.20%, 1.01%
     - 1.21%, 1.01%
     - 1.21%, 1.01%
   * - Cell area
     - 1,196,174 um2
     - 1,197,558 um2
     - 1,197,568 um2
   * - Power at typical
     - 206.0 mW
     - 206.4 mW
     - 206.4 mW

In ``shift`` the latest port register is now a lifted capture flop (``u_out_fifo.read_data[26]``, 0.548 ns after the mean against 1.2 ns). The project's own checks on r28, with sign-off's slow extraction (``make -k checks four-state scan-enable-report``), each after rejecting its bad case: scan shift through all 8 chains, four-state, the clock report (utilization 53.9%), rail current (0.415 mA/um on VDD and 0.329 on VSS, against 0.7), the grid report (``views/grid_report.rst``, 1.52% and 1.27% at 1.25 times peak) and the scan-enable report (setup +23.0 ns, hold +1.02 ns at slow and +0.29 ns at fast) pass. Current density fails on the Metal1 rails of sign-off's current file (1.024 and 1.038 mA/um), under its ``tool:`` row.

Clean rebuild
-------------

Run r29 is ``make signoff`` on a clean clone of commit ab01e53 with an empty build folder and an empty home folder, at 8 threads, beside r27 and r28. The clone was fast-forwarded to commit 144cfa0, which adds only r27's Liberty models to ``views/``, before its sign-off started. It took 201 minutes. Synthesis, the scan chains and every stage up to the third repair round came out the same as r26 and r27 (the tree step's skew balance gave the same repeater counts, and the extractions after the clock step and the repair rounds are the same apart from their date line). The last round's first pass then made the same edits in another order, because it sorted its pins over a limit by their database handles, whose text is a memory address. Its new buffers got other names, and detailed routing took another course (1,051 violations at 30% against r27's 1,058). Sign-off on the rebuild gave SIGNOFF FAIL on one check:

::

    FAIL  rebuilt      3 of 4 items passed, 1 s
            fail views/larch_hdrc_slow.lib: 1 entries differ from build/flow/handoff/larch_hdrc_slow.lib: larch_hdrc/pix_lv/timing/rise_constraint/values (-0.10632 against -0.10521)

with the mutants bar open as above and every other check passing. Its clock report gave the same ``axi_clk`` spread as r27 (0.404 ns). The pins over a limit and the capture flops of a macro are now taken in name order (commit 9df4ca7), which r28 predates.

The kit's extra DRC rules, which the configuration leaves out, were run on r28's GDS by sign-off's drc check alone, in a second project root whose configuration differs only in ``extra_rules = true`` (``--only drc -j 4``, 86 minutes):

::

    PASS  drc          3 of 3 items passed, 5177 s
            note: density was not checked

Not done: ``make signoff`` on a clean clone of the current main, so r28 is not shown to be rebuilt by the committed scripts. Its stages to the second last-round pass are r27's, and the name ordering of commit 9df4ca7 will change the last round's edits in a rebuild.
