Frame start after a short last line
===================================

Up to commit 7748ddc the receiver ended a frame only when ``pix_fv`` was low in the fourth cycle after its last valid cycle, and it took a rise of ``pix_fv`` as the next frame start at once. Two inputs that the interface allows then broke the coded stream:

- A fall and a rise within those four cycles joined two frames. The last line's trailer had no end of frame, ``cod_eof`` was missing, the ratio decision and the last band's statistics were not made, and line 0 of the next frame was coded with Restart clear.
- A rise in the fifth cycle after a last line of up to five valid cycles put the start into P0 while the line's first group had not reached P11, where the coder lanes take Restart and the step. Rate control had already set them for the next frame, so the line was coded with Restart 1 and the next frame's step (header ``0x1000C005`` for ``0x10006005`` in the bench).

Fix
---

Commit 7e2599f changes the receiver alone. A low ``pix_fv`` in any of the four cycles after a line's last valid cycle makes it the last of its frame, and a rise that comes less than 32 cycles after the last valid cycle waits until the 32nd. By then every unit has closed the line (the trailer is written 22 cycles after the last valid cycle and the line is closed at 24), and the next frame's first valid cycle cannot come before the 33rd, so no pixel is delayed. The bench run ``frame_boundary`` (commit 136504a) covers every fall from T+1 to T+4 with every later rise up to T+5, last lines of 1 to 6, 12 and 40 valid cycles, and rises about ten cycles after a short line's first valid cycle. On the receiver of 7748ddc it fails, and run alone per boundary 77 of its 90 boundaries fail. All twelve bench runs pass on 7e2599f.

Runs
----

The machine was new and every build was gone, so run r25 is synthesis to GDS in one pass of the committed scripts at 8 threads. Synthesis gives the same outline as before (core 4,067.52 x 2,033.64 um, die 4,087.68 x 2,056.32 um), and the stages up to the third repair round track r23a's:

::

    3_place slow: setup wns -0.093 tns -1.40 hold wns 0.018 tns 0.00
    4_cts slow: setup wns -0.001 tns -0.00 hold wns 0.040 tns 0.00
    5_3_clock_before slow: setup wns -3.076 tns -89.09 hold wns -0.691 tns -24.44
    5_6_eco_repaired slow: setup wns 0.006 tns 0.00 hold wns 0.008 tns 0.00
    5_8_eco_extracted slow: setup wns -0.615 tns -0.63 hold wns 0.058 tns 0.00

The last rounds left the divider's overflow flag at -0.615 ns on the extraction. The path runs from ``u_ratio.hg_full`` through the 35-bit comparison of the frame sums, whose cells the placement had spread over about 550 um by 200 um (from x 1,217 to 1,772 um), so single-drive gates drove 0.04 to 0.07 pF with slews up to 1.3 ns. The last round drew only the carry chains of the sums together, and the sizing found nothing more to size:

::

    5_8_eco: u_ratio.overflow$_DFFE_PP_/D left at -0.611 ns, nothing more to size

The last round now also draws the fan-in of ``u_ratio.overflow`` together. Both variants restart at the first last round (stage 5_7) on r25's third round, which the changed setting does not touch:

- r25b drew the fan-in of the overflow flag and of the 40-bit remainder together, 966 cells of 83 registers. The router started the stage at 9,118 violations, came down to 171 in eleven passes and then rose to 767 and stayed above 340. It was stopped after 50 minutes.
- r25c draws the overflow flag's fan-in alone, 392 cells of 43 registers (commit ca07375). The router took the stage from 6,189 violations to 1, and the second pass to none.

::

    5_8_eco_before slow: setup wns -0.010 tns -0.01 hold wns 0.055 tns 0.00
    5_8_eco: u_ratio.remainder[23]$_DFFE_PP_/D left at -0.010 ns, nothing more to size
    5_8_eco_extracted slow: setup wns -0.001 tns -0.00 hold wns 0.055 tns 0.00
    5_8_eco_extracted fast: setup wns 2.564 tns 0.00 hold wns 0.028 tns 0.00

Sign-off
--------

``signoff run signoff/larch_hdrc.toml -j 10 --record`` on r25c, after ``make handoff`` (the views in ``views/`` are this run's), fails on three checks:

::

    FAIL  electrical   33 of 37 items passed, 379 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_out_fifo.u_fifo_ram_0.u_macro/A_ADDR[5] 0.6258 ns (at most 0.5952)
    FAIL  slack        81 of 84 items passed, 383 s
            fail setup/func/slow_1p08V_125C: -0.000917 ns (at least 0), u_ratio.divisor[1]$_DFFE_PP_/Q to u_ratio.remainder[23]$_DFFE_PP_/D; 1 of 16568 endpoints miss, by 0.000917 ns in all
    FAIL  clocks       26 of 32 items passed, 924 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.72717 ns (at most 0.5), p0_tag[37]$_DFF_PN0_/CLK at 5.361, mean 4.634; 1 of 688 port registers over
            fail port_skew/capture/slow_1p08V_125C/clk: 0.73404 ns (at most 0.5), u_line_store.capture_select[1]$_DFF_PN0_/CLK at 5.368, mean 4.634; 125 of 3826 port registers over
    SIGNOFF FAIL larch_hdrc (not signed off): 26 passed; failed: slack, clocks, electrical; open: mutants; not applicable: frozen, levels, faults, record

The setup miss is the divider's subtraction into the remainder, which the last round's sizing had left at -0.010 ns because no cell on it had a larger drive to take. The slew pin is an address input of FIFO macro 0 in every mode at the slow corner. The port skew misses are a receiver register at the pixel pins (``p0_tag`` bit 37) in func and mbist, and 125 port registers in capture, each about 0.73 ns from the mean arrival at slow and 0.58 ns at typical, against 0.5 ns. None of the three was traced or mended in this session. All three stand in ``signoff/pending`` with these figures.

Every other check passes, among them hold (+0.028 ns), routing, DRC on the main rules, LVS, antennas, IR (1.17% on VDD, 1.01% on VSS) and rebuilt. Its figures: 54,462 logic cells, cell area 1,202,379 um2, power 204.9 mW at typical, 10 exceptions. The record that ``--record`` wrote was not kept, so ``runs/signoff.csv`` stays release 1.0's (run r23b). ``layout.png`` is also r23b's. The picture of r25c is ``r25c_layout.png``.

Not run on r25c: the project's own checks other than the scan shift (8 chains pass, and the cut chain fails as it should) and the four-state run (passes, and its bad case fails), so the clock report, rail current, current density and grid report figures in the README and ``views/grid_report.rst`` are still run r23b's. ``make signoff`` was not run on a clean clone, so r25c has not been repeated from the committed files in one invocation.
