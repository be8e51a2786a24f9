Band tree buffer over the macro field, and the last round's third pass
=======================================================================

Run r25c, the mended receiver laid out from synthesis, failed sign-off on three checks: setup by 0.0009 ns at ``u_ratio.remainder[23]``, the slew of ``u_out_fifo.u_fifo_ram_0`` pin ``A_ADDR[5]`` (0.6258 ns against 0.5952) and port skew (``p0_tag[37]`` 0.727 ns after the mean arrival in ``func`` and ``mbist``, 125 port registers up to 0.734 ns in ``capture``, against 0.5 ns). Runs r26 and r26b trace and mend all three. Run r26b gives SIGNOFF OPEN, with the mutants bar as the only item that fails, under its ``tool:`` row.

Port skew
---------

Every late port register in r25c hangs below one first-level buffer of the band tree, ``clkbuf_1_1_4_clk_band_regs``. The tree builder put it over the line macros, 520 um north of its driver and of its four loads, and legalization placed it in the channel between line macros 0 and 1 (x 2,951 um, y 862 um). Its net was routed east round the FIFO column and back, over about 2.9 mm:

::

    clkbuf_1_1_4_clk_band_regs/X (sg13g2_buf_16)   cap 0.523   slew 0.082   delay 0.229   3.604
    clkbuf_3_6_0_clk_band_regs/A                              slew 0.815   wire  0.426   4.030
    clkbuf_3_6_0_clk_band_regs/X                              slew 0.078   delay 0.343   4.373

The skew balance in the tree step times the tree on placement estimates, which take this net straight across the macros, so it had also lifted these leaves (four repeaters ahead of ``p0_tag[37]``). The tree step now moves a tree buffer whose driver and loads all lie in the band, but which was put above it, to the mean place of its pins (commit 9854d59). In r25's placement this moves six buffers, five of them from less than 52 um above the band top and ``clkbuf_1_1_4`` by 530 um.

Run r26 restarts at the tree step on r25's placement, which the change does not touch. The skew balance adds 2,540 repeaters in six rounds (r25: 1,932 in five), and the routed tree needs far less correction:

.. list-table::
   :header-rows: 1

   * - Stage
     - r25
     - r26
   * - Clock step, leaves lifted for early port registers
     - 42
     - 1
   * - Clock step, setup before (slow)
     - -3.076 ns, TNS -89.09
     - -2.850 ns, TNS -61.70
   * - Clock step, hold before
     - -0.691 ns
     - -0.452 ns
   * - Global route overflow
     - 66
     - 51

Sign-off's clocks check passes on r26 (``--only clocks,electrical``, out ``build/signoff/r26_clk``): ``p0_tag[37]`` is 0.481 ns from the mean in ``func``, and the worst in ``capture`` is 0.484 ns, both against 0.5.

Slew at macro pins
------------------

The extraction of r25c's FIFO address net is the same in the flow and in sign-off, so the miss was not an extraction difference. The net gained 10% of capacitance between the extractions after the first and the second pass of the last round, whose routing had moved the wires beside it, while that pass sized up only drivers of pins within 3% of a limit. With a 10% margin (commit 9854d59) r26's second pass sized up 39 drivers, and their nets, routed again, moved other wires: the data net of offset macro 3, pin ``B_DIN[10]``, went from 0.2173 to 0.2544 pF (+17%) and 0.6265 ns of slew. A wider margin routes more nets again and moves more neighbours, so a third pass now takes only what the second one left over a limit. In r26b it took ``B_DIN[10]`` round the landing pad above it with two repeaters and left no pin over.

Setup
-----

In r26 the last round's second pass ended at -0.084 ns at ``u_ratio.remainder[37]``, the divider's subtraction from ``divisor[1]``, which runs 650 um east along the unit and back (cells from x 1,217 to 1,863 um) with every gate at its largest drive. The same path was r25c's miss at bit 23. That register had 0.37 ns of hold slack at fast and 5.5 ns of setup slack on its own paths, so the second and third passes now give such a register up to three ``sg13g2_buf_2`` repeaters in front of its own clock pin, each kept only if it gains, hold keeps its margin, the register's own paths keep 0.05 ns and its clock stays within 0.3 ns after the mean. The flow's extraction then showed the recovery of ``rst_n`` at -0.001 ns (``u_rate_ctrl.stat_word[4]``, through a ``sg13g2_buf_1`` that drove 55 fF at 1.1 ns). In ``capture`` the test-mode bypass takes ``rst_n`` straight to the reset pins, so the third pass also sizes the recovery paths.

Run r26b restarts at the second pass on r26's first pass:

::

    5_8_eco: u_ratio.remainder[37]$_SDFFE_PP0P_/D left at -0.084 ns, nothing more to size
    5_8_eco: u_ratio.remainder[37]$_SDFFE_PP0P_/D at 0.094 ns after 2 clock repeaters
    5_8_eco_extracted slow: setup wns -0.001 tns -0.00 hold wns 0.057 tns 0.00
    5_9_eco: detour for u_black.u_offset_ram_3.u_macro/B_DIN[10] at x 1210.1 um, y 1358.7 to 1359.5 um
    5_9_eco: 20 cells sized up, setup wns 0.068 ns on the extraction
    5_9_eco_extracted slow: setup wns 0.041 tns 0.00 hold wns 0.057 tns 0.00
    5_9_eco_extracted fast: setup wns 2.604 tns 0.00 hold wns 0.040 tns 0.00

Sign-off
--------

``signoff run signoff/larch_hdrc.toml -j 10 --record`` on r26b, after ``make handoff`` (the views in ``views/`` are this run's), out ``build/signoff/r26b``:

::

    PASS  electrical   37 of 37 items passed, 234 s
    PASS  slack        84 of 84 items passed, 248 s
    PASS  clocks       32 of 32 items passed, 498 s
    OPEN  mutants      1 of 2 items passed, 922 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    SIGNOFF OPEN larch_hdrc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r25c
     - r26b
   * - Setup at slow (sign-off)
     - -0.0009 ns
     - +0.041 ns (``u_ratio.remainder[39]``)
   * - Hold (sign-off)
     - +0.028 ns
     - +0.040 ns at fast
   * - Recovery of ``rst_n`` in ``capture``
     - +0.248 ns
     - +0.244 ns
   * - Port skew, ``clk`` at slow
     - 0.727 (``func``), 0.734 ns (``capture``)
     - 0.480, 0.484 ns
   * - Worst slew at slow
     - 0.6258 ns, over
     - 0.5867 ns against 0.5952
   * - IR drop, VDD and VSS
     - 1.17%, 1.01%
     - 1.20%, 1.01%
   * - Cell area
     - 1,202,379 um2
     - 1,196,174 um2
   * - Power at typical
     - 204.9 mW
     - 206 mW

The project's own checks on r26b, with sign-off's slow extraction (``make -k checks four-state scan-enable-report``): scan shift through all 8 chains, four-state, rail current (0.412 mA/um on VDD, 0.332 on VSS, against 0.7), the grid report and the scan-enable report pass, and current density fails on the Metal1 rails of sign-off's current file as before (``tool:`` row). The clock report fails on its macro lead:

::

    u_out_fifo.u_fifo_ram_0.u_macro          macro late 3.708  capture early 4.145  lead 0.437  flops 32
    u_out_fifo.u_fifo_ram_1.u_macro          macro late 3.397  capture early 4.168  lead 0.771  flops 32
    CLOCK-REPORT FAIL: macro clock lead 0.437 ns at u_out_fifo.u_fifo_ram_0.u_macro is short of 0.80 ns

The FIFO's read capture flops hang below the buffer that the tree step now keeps in the band, so their clock comes about 0.4 ns earlier than in r23b (lead 0.832 ns at FIFO macro 1 there). Their setup paths keep 2.89 ns of slack at slow on the flow's extraction, because the FIFO macros read faster than the two-port 1024x32 macros that the 0.8 ns lead was set for, but the specification's bar applies to every macro. The miss stands in ``signoff/pending`` under ``clock-report``. A fix would delay the FIFO column's capture leaves in the clock step, or take delay off the FIFO column of the macro branch, and needs a run from the clock step; it was not attempted. Register clock skew is 0.873 ns on ``clk`` and 0.362 ns on ``axi_clk`` at slow, within 1.0 and 0.4 ns.

The mutants bar fails as in r25c, because mutant 33's proof was cut off again. A second whole sign-off of r26b (out ``build/signoff/r26b2``) gave the same verdict, the same figures and the same mutants result. It stands under its ``tool:`` row in ``signoff/pending``, so r26b is not signed off. Everything else passes, DRC on the main rules, LVS, antennas, routing, gate simulation and equivalence included.

Not done: ``make signoff`` on a clean clone, so r26b has not been repeated from the committed files in one invocation. Run r26 reused r25's placement, and r26b reused r26's first last-round pass, which the committed scripts produce unchanged (the new steps are switched on for the second and third passes alone).
