Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by looking for faults that a concrete case could show. A second pass over the plan added the cases marked S1 to S5, and S6 was found later in the RTL. Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At step 1 with Rice parameter 0, a full-scale pixel over a flat line above gives a code of over 8,000 bits, far beyond one 128-bit word a cycle.
     - high
     - Codes are limited to 32 bits by a capped unary prefix and an escape with the mapped residual in 13 plain bits.
     - ``fullscale``
   * - R2
     - A gain-table write during a core reset completes with OKAY and is lost, or never completes.
     - high
     - The synchronized core reset request reaches the registers; core-side addresses answer SLVERR with no effect until the core has left reset.
     - ``core_reset``
   * - R3
     - After a writer stall or a short line, later lines predict from words that the decoder never received.
     - medium
     - Overflow drops the rest of the line and marks it; the next two lines restart; columns beyond the line two above predict from the left; the trailer carries the pixel count.
     - ``overflow``, ``frames``
   * - R4
     - A gain write granted in the cycle before a line starts replaces the read of columns 0 to 3.
     - medium
     - Reads are addressed from the registered P0 valid, so writes use only cycles known to be free.
     - ``regs``
   * - R5
     - ``mbist_en`` rises while the pipeline reads every cycle, or the sequencer's gate freezes ``BIST_EN`` on exit; March C- leaves the gains at zero.
     - medium
     - Entry and exit drop every enable, wait, switch ``BIST_EN`` and wait; the sequencer's gate stays open; a run clears ``GAIN_ENABLE``; the core stays stopped until a core reset.
     - ``bist``
   * - R6
     - After a core reset the first OB line subtracts never-written offsets, and X reaches the prediction loop and ``cod_valid``.
     - medium
     - Offsets beyond the loaded count subtract zero and load directly; the line above is unused in restart lines.
     - ``make four-state`` (Icarus, unknown memories, every control output known after reset); gate simulation from random and all-ones starts in sign-off (22 runs passed on the final netlist of run r2)
   * - R7
     - A dark frame gives 0/0 and the maximum ratio for the next frame.
     - medium
     - The ratio is updated only with enough overlap pixels and a quotient in range; otherwise it is kept and a status bit is set.
     - ``ratio_dark``
   * - R8
     - With ``pix_fv`` falling late, the step decision cannot know whether the next line starts a frame, nor can ``cod_eof`` be placed.
     - medium
     - ``pix_fv`` must fall within four cycles after a frame's last valid cycle, checked by a bench assertion; the trailer waits for that window.
     - ``frames`` (32 blanking cycles across a frame boundary)
   * - R9
     - Clock gates that close in blanking freeze the pipeline before the last pixel's length is counted.
     - medium
     - Each gate's enable follows the valid bits of its own stages; the IIR path stays open three cycles past the OB line.
     - turnaround assertion in ``hdrc_rate_ctrl`` during every bench run (the step is in effect 17 cycles after the last pixel), ``frames``
   * - R10
     - Peak power priced with the Liberty access energies is 132 mW of macro power, above the plan's 100 mW.
     - medium
     - The grid is sized for 165 mA a rail; power runs add the access power of macros idle by function.
     - ``make grid-report`` and ``make current-density`` on the sign-off run at the peak workload (run r5: VDD drop 1.601%, Metal1 rails over their current limit)
   * - R11
     - The widest macro row needs about 3.97 mm of core width, more than 53% at 2:1 gives.
     - medium
     - The core width is set by that row, the aspect ratio may reach 2.1:1, and the band statistics move to the north strip.
     - ``make check-floorplan`` in CI; the global route of run r5 ended with 112 overflows (512 in run r2), so the routing part of this item is still open
   * - R12
     - The two-port 1024x32 read takes 7.55 ns at the slow corner, so its capture path needs 8.6 ns.
     - low
     - Reads are captured at the macro pins and the macros are clocked at least 0.8 ns early.
     - macro clock lead reported by ``flow/clock_checks.tcl`` after the clock tree, P2 capture slack per mode (placed: +1.15 ns before the lead)
   * - S1
     - A FIFO overflow drops the word that carries ``cod_eol``, and a dropped last line of a frame loses ``cod_eof``, so the writer joins lines or frames.
     - high
     - Every line ends with a trailer in a reserved FIFO word; the FIFO keeps the positions of up to eight trailer and marker words beside the data; a frame whose last line was dropped whole gets a marker word with ``cod_eof``.
     - ``overflow``
   * - S2
     - A restart line still takes its Rice parameter from the class of a line that the decoder did not receive.
     - high
     - The context is reset at every line start, and the class above is used only where the line above is usable, which excludes restart lines and columns beyond the line two above.
     - ``overflow`` (decoding from the stream alone), ``frames``
   * - S3
     - The header cannot carry the line's pixel count, which is known only at the end of the line.
     - medium
     - The pixel count moved to the trailer word; the header keeps the step, restart flag and line index.
     - ``frames`` (varying line widths)
   * - S4
     - An asynchronous reset assertion in one domain changes flops that the other domain samples, outside any timing check.
     - medium
     - Each reset is synchronized first, blocks the crossings, and resets its domain from a flop two cycles later, so every crossing changes on a clock edge.
     - ``core_reset``, ``axi_reset``
   * - S5
     - A wider line or taller frame after a smaller one uses offset and statistics words that were never written.
     - medium
     - The core counts the loaded offset groups and the bands that the previous frame wrote; beyond them it subtracts zero and loads directly, and a line that starts an unwritten band keeps the current step (line 0 takes the default step).
     - ``widths``
   * - S6
     - ``pix_fv`` falls one to three cycles after a frame's last valid cycle and rises again before the fifth, as the interface allows. The line is not taken as the last of its frame, so its trailer has no end of frame, ``cod_eof`` is missing and line 0 of the next frame carries Restart clear. With a last line of up to five valid cycles and the rise in the fifth cycle, the start reaches rate control before that line has taken its Restart and step at P11, so it is coded with the next frame's line 0 values.
     - medium
     - A low ``pix_fv`` in any of the four cycles after a line's last valid cycle makes it the last of its frame. The receiver takes a frame start no earlier than 32 cycles after the last valid cycle, when every unit has closed the previous frame's last line, and the next frame's first pixel cannot come sooner.
     - ``frame_boundary``
