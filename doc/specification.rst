Larch-HDRC specification
========================

Larch-HDRC takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, clocked at 100 MHz, with an AXI4-Lite control port at 50 MHz. The ports, registers and the coded stream are given in the interface description. This document gives the processing, bit-exact, and the plan of the implementation.

A 4,096-pixel line takes 1,024 cycles, and with at least 32 cycles of blanking the block sustains one line every 1,056 cycles, which covers 4096 x 2176 pixels at 40 frames a second (91.9 MHz of the 100 MHz clock).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func, capture, mbist
     - shift
     - Domain
   * - ``clk``
     - 10 ns
     - 40 ns
     - Pixel pipeline, memories, BIST, core registers
   * - ``axi_clk``
     - 20 ns
     - 40 ns
     - AXI slave and configuration registers

``axi_clk`` is divided from ``clk`` at the chip level and rises with every second ``clk`` edge, so paths between the domains are timed as synchronous paths, and the clock tree balances the two trees against each other.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_en``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - 0
   * - ``capture``
     - 0
     - 1
     - 0
   * - ``mbist``
     - 0
     - 0
     - 1

The table gives the value that each test input holds while the mode runs. ``test_mode`` is static: it is set before the clocks start and held while they run, so every mode holds it by case analysis. ``scan_en`` changes only between shift pulses. It falls after the last shift pulse, at least one shift period ahead of the capture pulses, and rises after them, so the ``shift`` mode leaves it free and times its network to the scan-enable pin (``SCE``) of every scan flop and clock gate at the 40 ns shift clock, with a 10 ns input budget, and the other modes hold it at 0. ``mbist_en`` enters one register in the BIST sequencer and may rise while the pipeline runs, so the ``func`` mode times it as a ``clk`` input with the 5 ns budget of the test pins, and the ``mbist`` mode holds it at 1.

Each reset port enters a two-flop synchronizer in its own domain (``hdrc_reset_sync``), whose output is the domain's reset request. The request blocks the crossings into and out of the domain at once, and the domain's own reset is asserted from a flop two cycles later, so neither domain ever sees an untimed change from the other. This is why both clocks must run during a reset. The interface description, section Resets, gives what each reset does at the ports. In test mode the domain resets bypass the synchronizers and act directly and asynchronously, while the reset requests still pass them. Function with ``test_mode`` high is not specified.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - P0
     - ``hdrc_rx``
     - Pixel registers at the south pins, column group, line and frame state
   * - P1
     - ``hdrc_black``, ``hdrc_gain``
     - Offset and gain reads, addressed from the registered P0 valid and group
   * - P2
     - ``hdrc_black``, ``hdrc_gain``
     - Read data captured in flops at the macro pins
   * - P3
     - ``hdrc_black``
     - Offset subtraction and, in OB lines, the IIR difference
   * - P4, P5
     - ``hdrc_fusion_lane``, ``hdrc_black``
     - Column gain multiply; in OB lines the IIR sum in P4 and its write-back on port B in P5
   * - P6, P7
     - ``hdrc_fusion_lane``
     - Low-gain scaling by the ratio; blend weight. ``hdrc_ratio`` registers the P5 values beside itself and forms the overlap sums in P7 and P8
   * - P8, P9
     - ``hdrc_fusion_lane``, ``hdrc_line_store``
     - Blend; line-above words read in P9 and captured in flops at the macro pins
   * - P10, P11
     - ``hdrc_fusion_lane``, ``hdrc_line_store``
     - Log encode; line-above word selected in P10 and registered beside the coder lanes
   * - P12
     - ``hdrc_coder_lane``
     - Prediction, quantization and reconstruction in one cycle, fed back to the same lane
   * - P13, P14
     - ``hdrc_coder_lane``
     - Residual mapping, Rice parameter, code and length; line-store write
   * - P15
     - ``hdrc_rate_ctrl``
     - Line bit count
   * - P16 to P19
     - ``hdrc_packer``, ``hdrc_out_fifo``
     - Word packing, header and trailer, FIFO write

Every stage carries a valid bit, the column group, and the line's flags (OB, restart, first and last group, line index, end of frame), so a unit never looks back at the input flags.

Processing
----------

All arithmetic below is on unsigned integers unless marked signed. ``>>`` is a shift towards minus infinity, ``clamp(x, a, b)`` limits x to the range a to b, and ``bitlength(x)`` is the number of bits of x without leading zeros (0 for x = 0). Every configuration value is the shadow copy loaded at the frame start (interface description, section Pixel input). Frames below are processed frames. A frame that is ignored is neither the previous nor the next frame. Lane L at column group g holds column c = 4g + L, with the high-gain sample ``sh`` and the low-gain sample ``sl``.

Black level
~~~~~~~~~~~

Offsets are kept per column and gain in 12.4 format, the high-gain offset in bits 15:0 and the low-gain offset in bits 31:16 of the word at address g of lane L's offset macro. The core counts the column groups whose offsets have been loaded (``loaded``, 0 to 1,024), cleared by a core reset. Within a line ``loaded`` holds the value that it had when the line started.

For each gain, with S = sample << 4 and o the stored offset:

- The effective offset is o when g < ``loaded``, else 0.
- The corrected value is d = clamp(S - effective offset, 0, 65535), in 12.4.
- In an OB line the stored offset is replaced by o + ((S - o) >> ``IIR_SHIFT``) (the difference signed) when g < ``loaded``, and by S otherwise.
- At the end of an OB line, ``loaded`` becomes the larger of ``loaded`` and the line's number of groups.

The subtraction in an OB line uses the offset from before that line's update.

Column gain
~~~~~~~~~~~

The coefficient a of column c and one gain is the low ``COEF_WIDTH`` bits of field L of the word at address g in that gain's table, with ``COEF_WIDTH`` - 2 fraction bits. While ``CTRL.GAIN_ENABLE`` is low, a = 1 << (``COEF_WIDTH`` - 2). Then, for each gain,

    v = min(65535, (d * a + (1 << (COEF_WIDTH - 3))) >> (COEF_WIDTH - 2))

giving ``vh`` and ``vl`` in 12.4. ``COEF_WIDTH`` is a synthesis parameter, accepted from 10 to 16. It is set to 10, the value that brings the cell count nearest the planned size (section Size).

Gain ratio
~~~~~~~~~~

In every non-OB line of a processed frame, each pixel with ``OVERLAP_LOW`` <= ``vh`` <= ``OVERLAP_HIGH`` adds one to a count N and its ``vh`` and ``vl`` to the sums H and Lo (counters of 24 and 40 bits, saturating). At the end of the frame the quotient Q = min(65535, (H << 11) / Lo), rounded down, is formed by a sequential divider. When N >= ``RATIO_COUNT`` and ``RATIO_MIN`` <= Q <= ``RATIO_MAX``, Q becomes the ratio R and ``STATUS.RATIO_VALID`` is set; otherwise R is kept and ``STATUS.RATIO_REJECTED`` is set. A quotient with Lo = 0 is rejected. The sums are cleared at each frame start. R applies to every pixel of the next frame. Until an estimate has been accepted since the core reset, R is ``RATIO_INIT``.

Fusion
~~~~~~

Low-gain scaling, weight and blend, with ``vs`` and ``f`` in 16.4:

    vs = min(2^20 - 1, (vl * R + 1024) >> 11)

    w = clamp((vh - BLEND_START) >> BLEND_SHIFT, 0, 256), the difference signed

    f = (vh * (256 - w) + vs * w + 128) >> 8

Log encoding to 12 bits:

- f < 256: y = f.
- Otherwise, with e = bitlength(f) - 1 (8 to 19): y = ((e - 7) << 8) + ((f >> (e - 8)) & 255).

y lies in 0 to 3,327 and is continuous and monotonic in f.

Prediction and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line is coded with the step exponent q (0 to 7) that rate control gives it and a restart flag. Restart is set for lines 0 and 1 of a frame and for the two lines that follow a truncated or dropped line of the same frame (interface description, section Output FIFO overflow).

The line store keeps, for every column, the reconstruction (12 bits) and the magnitude class (4 bits) of the line two above, that is the previous line of the same colour, together with that line's number of groups ``len2``. The line above is usable at group g when the line is not a restart line and g < ``len2``. For lane L at group g, a is the lane's reconstruction at group g - 1 of this line, b the reconstruction above at g, and c the reconstruction above at g - 1.

- g = 0: the prediction is b if the line above is usable, else 2,048.
- g > 0 and the line above not usable at g: the prediction is a.
- Otherwise the median edge detector: min(a, b) if c >= max(a, b), max(a, b) if c <= min(a, b), else a + b - c.

With h = (1 << q) >> 1, the residual index and the reconstruction are

    r = (y + h - prediction) >> q, signed

    x = clamp(prediction + (r << q), 0, 4095)

and x is this pixel's reconstruction, used as a for the next group and stored in the line store. The mapped residual is m = 2r for r >= 0 and -2r - 1 for r < 0 (0 to 8,191), and the pixel's magnitude class is bitlength(m).

Rice parameter
~~~~~~~~~~~~~~

The context of lane L at group g is the class ``cl`` of the lane's pixel at g - 1 of this line (2 at g = 0) and the class ``cu`` of the pixel above at g when the line above is usable there, else ``cu`` = ``cl``. The Rice parameter is k = (``cl`` + ``cu`` + 1) >> 1, from 0 to 13. The code of m with k is given in the interface description, section Codes. The context is reset at the start of every line, so a decoder needs no state from a line that it did not receive.

Rate control
~~~~~~~~~~~~

The line bit count B is the sum of the code lengths of the line. A signed bucket, cleared at each frame start, adds B - ``LINE_BUDGET`` at the end of every line and saturates at 25 bits. With T = ``RATE_THRESHOLD``, let s(x) be +1 for x > T, -1 for x < -T and 0 otherwise.

A band is four lines: band b holds lines 4b to 4b + 3 of a frame. The band statistics of a frame are written at the end of each band's last line, or at the end of the frame: bits 23:0 hold the band's bit count (saturating) and bits 26:24 the step of its last line. Two tables alternate, one written by the current frame and one read from the previous frame, and the core records how many bands the previous frame wrote. Lines beyond 4,095 write no statistics.

The step of line 0 is the previous frame's step of band 0 when that band was written, else ``DEFAULT_STEP``. The step of line n + 1 of a frame is

- clamp(p + s(P - 4 x ``LINE_BUDGET``) + s(bucket), 0, 7) when n + 1 starts band b and the previous frame wrote band b, with p and P that band's step and bit count,
- clamp(q + s(bucket), 0, 7) otherwise, with q the step of line n,

using the bucket after line n. The first frame after a core reset has no previous frame. The new step must be in effect no more than 24 cycles after the last pixel of line n enters P0, so the next line's first pixel, which reaches P12 at least 45 cycles later, always sees it.

Packing
~~~~~~~

Codes, headers, trailers, markers and the overflow rules are given in the interface description, section Coded output. The line index counts lines from 0 at each frame start and the frame count counts processed frames from 0 after a core reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - BIST bit
     - Use
     - Macro
     - Instance
   * - 0 to 3
     - Column offsets, lanes 0 to 3
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - ``u_black/u_offset_ram_0`` to ``_3``
   * - 4, 5
     - Column gains, high and low gain
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``u_gain/u_gain_ram_hg``, ``u_gain_ram_lg``
   * - 6 to 8
     - Reconstructed lines
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - ``u_line_store/u_line_ram_0`` to ``_2``
   * - 9 to 12
     - Output FIFO, bits 31:0 to 127:96
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``u_out_fifo/u_fifo_ram_0`` to ``_3``
   * - 13, 14
     - Band statistics
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - ``u_rate_ctrl/u_stats_ram_0``, ``_1``

Each macro sits behind a wrapper (``hdrc_sram_*``) that also selects between the functional and the BIST ports. Line n is written to line macro n mod 3 while line n - 2 is read from macro (n + 1) mod 3, counting lines from the frame start. The two-port offset macros read on port A in P1 and write back on port B in P5, never at the same address in one cycle. The FIFO writes on port B and reads on port A. ``A_DLY`` and ``B_DLY`` are tied high.

Clock to read data is up to 7.55 ns at the slow corner (two-port 1024x32), so every read is captured by a flop at the macro pins with no logic before it, and the macros are clocked from an early branch of the tree that leads their capture flops by at least 0.8 ns after OCV.

No macro word is used before it is written. Offsets beyond ``loaded`` are not read into the datapath, column gains are not applied before ``CTRL.GAIN_ENABLE`` is set, the line above is not used in restart lines or beyond ``len2``, and band statistics are read only for bands that the previous frame wrote.

Memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on every macro in parallel, one operation a cycle, through the BIST ports. Two-port macros are written through port B and read through port A, as in function. The 512-word macros take part only in the lower half of the address sequence. The kit allows no access in the cycle before or after ``BIST_EN`` changes, so the sequencer drops every enable, waits a cycle, switches ``BIST_EN`` and waits another cycle, on entry and on exit.

Test
----

Every flop is a scan flop. There are eight chains: ``scan_in[0]`` to ``scan_in[6]`` on ``clk``, balanced within 10%, and ``scan_in[7]`` on ``axi_clk``. They are stitched by placement order after global placement, and none ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind ``hdrc_clock_gate``, with the test enable driven by ``scan_en``. Each gate's enable comes from the valid bits of the stages that it clocks, so a lane keeps running until its last pixel has left. The gated groups are the fusion lanes, the coder lanes, the offset IIR write path (open until four cycles after the last OB pixel), the register banks (by write enable) and the BIST sequencer.

Size
----

The planned size is 54,672 logic cells at ``COEF_WIDTH`` 10, as sign-off counts them (``logic_cells``: every standard cell except buffers, delay cells and ties, scan flops included) on the netlist of runs r22 and r23b. The plan's estimate of about 31,000 is not reached at any coefficient width in the accepted range, because the width moves the count by only about 650 cells a bit (57,000 at 14 bits), so ``COEF_WIDTH`` is 10, the nearest to the estimate. The locked planned size is 62,000 cells, and the netlist stays within it.

The share of each unit comes from the flow's synthesis with the hierarchy kept (``make synth-units``), which counts 59,079 logic cells and 8,584 flops, more than the flat netlist because flat synthesis merges equal registers and constants across units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
     - Share
   * - ``hdrc_fusion_lane`` x 4
     - 24,428
     - 2,504
     - 41.3%
   * - ``hdrc_packer``
     - 7,523
     - 825
     - 12.7%
   * - ``hdrc_coder_lane`` x 4
     - 6,956
     - 984
     - 11.8%
   * - ``hdrc_black``
     - 4,499
     - 995
     - 7.6%
   * - ``hdrc_out_fifo``
     - 4,273
     - 854
     - 7.2%
   * - ``hdrc_ratio``
     - 3,635
     - 648
     - 6.2%
   * - ``hdrc_rate_ctrl``
     - 2,396
     - 266
     - 4.1%
   * - ``hdrc_regs``
     - 1,928
     - 512
     - 3.3%
   * - ``hdrc_line_store``, ``hdrc_gain``, ``hdrc_axi_slave``, ``hdrc_rx``, ``hdrc_mbist`` and the reset synchronizers
     - 3,441
     - 996
     - 5.8%

Each fusion lane holds four multipliers (the column gain of each sample, the low-gain scaling by the ratio and the blend) and the log encoder, and the packer merges four variable-length codes a cycle into 128-bit words through wide shifters. The kit's library has no full-adder, half-adder or three-input XOR cell, so every adder bit takes several cells. Every unit carries a function that this specification gives, so the size is neither cut by dropping function nor padded towards the estimate.

RTL freeze
----------

The RTL is frozen at commit 905c282, the netlist of run r2. A later RTL change needs a reason from a report, a review finding or a failing test, and is recorded with it in runs/. One change has been made since: the offset IIR update takes a stage of its own and writes back in P5, because in run r7 the read, subtraction, shift and sum in one cycle missed setup by 2.3 ns in lanes 2 and 3, whose macros stand above the band. It adds 267 flops (synthesis of run r8), and the outline is unchanged.

Floorplan
---------

The die is a rectangle of about 2:1 at 53% utilization (cells, taps and macros over the core). The outline was fixed at RTL freeze from run r2, in which the clock tree, taps, tie cells and repair grew the standard-cell area after scan insertion from 878,129 to 1,125,566 um2. With the 3,259,366 um2 of macros, 53% gives the outline below. The widest macro row (two offset macros, a gain macro, a line macro and a FIFO macro with their channels) needs 3,948 um, so the width follows from the area at 2:1.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 4067.52
     - 2033.64
     - 8,271,871
   * - Die
     - 4087.68
     - 2056.32
     - 8,405,578

Run r2 itself was built on the provisional outline before the freeze (core 4022.40 x 2010.96 um, 54.2% after the clock tree).

The pixel input and the coded output are on the south edge in the neighbours' order, and the AXI port, clocks, resets and test pins on the north edge. Above a south band of about 0.5 mm that holds the pixel pipeline, the macros stand in four columns in pipeline order: offsets (2 x 2), gains, the three line macros and the four FIFO macros. The band statistics sit in the north strip, where the control logic is. Every macro is placed R0 or MY, so that its pins face south onto the band or onto a 60 um channel under the macro above. Routing uses Metal1 to TopMetal1, and TopMetal2 belongs to the chip.

Each supply is fed at five TopMetal1 landing pads, three along the north edge at about 1/6, 1/2 and 5/6 of the width and two at mid-height at 1/3 and 2/3. TopMetal1 straps 12 um wide run over the whole height at a pitch of 120 um a rail, Metal5 straps cross the macros with via arrays onto their Metal4 supply pins, and Metal1 rails serve the rows. The straps were widened from 10 um, with which run r13b's drop on VDD was 1.622% against 1.6%. Outside the macros, 2 um Metal5 straps run along the middle of every eighth row of each rail, clear of the other rail's stacks, with a via array onto every TopMetal1 strap of their rail that they cross. They carry the current between TopMetal1 straps that otherwise ran along the Metal1 rails. The stacks from the rails to TopMetal1 are 14 cuts wide (about 6 um), half the strap, so that signals can cross a rail under a strap.

Each pad is 252 x 30 um and covers three TopMetal1 straps of its rail, so that a tap feeds three straps at once, and the other rail's straps stop 4 um short of it. Along the north edge the two pads of a tap stand side by side, 48 um apart, so that the straps that they cut end there. At mid-height the VSS pad sits 10 um below the VDD pad, because side by side the pair would close 552 um of TopMetal1, the only vertical layer over the macros, to signals. The VDD straps that the VSS pad cuts there reach the mid-height tap only through the Metal5 straps.

The pad arrangement and the band straps were chosen on run r17b's routed layout, with its grid redrawn and the script of sign-off's static drop analysis from that run applied to it, at the peak workload (drops at peak power, signal wires left as they were):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Metal5 over the macros, VDD
   * - Stacked pads, no band straps (run r17b)
     - 1.49%
     - 0.97%
     - 97% of its limit
   * - All pads side by side, no band straps
     - 1.40%
     - 1.41%
     - 36%
   * - North pads side by side, band straps every eighth row, 14-cut stacks
     - 1.19%
     - 1.04%
     - 77%
   * - All pads side by side, band straps every eighth row, 14-cut stacks
     - 1.15%
     - 1.05%
     - 42%

On run r20, built with the adopted grid, sign-off's drop at peak is 1.17% on VDD and 1.02% on VSS, and the route stage leaves no router violation (141 with 29-cut stacks, run r18).

Current density is judged at 1.25 times peak power against 70% of each layer's ``DCCURRENTDENSITY`` on sign-off's current file (``make current-density``). On the Metal1 rails that file does not give the rail's current. The IR tool joins the rectangles of each cell's supply pin (the rail itself and the stubs that run down into the cell) through the cell's terminal at 1 milliohm, so that a rail is shorted from a cell's first stub to its last, and the file, which leaves these connections out, shows the current of the row in the short rail pieces between neighbouring cells. In run r21g the worst VDD piece, 0.377 mA at peak from (3236.57, 498.96) to (3239.54, 498.96) um, joins a flop's last stub to the next flop's first, and the two pieces beside it carry 3.6 uA and 0.6 uA. The rails are therefore also solved on their own (``make rail-current``): each rail is a 0.44 um line of Metal1 between its via stacks, every cell's power from sign-off's power run is drawn at its pin, and the current between two stacks adds the cells' share to the current that the tool's voltage difference between the stacks drives along the rail. The same calculation gives the drop inside a span below the line between its stacks, which the grid report adds to sign-off's worst drop.

Flops that serve a single macro (its read captures, and address and write registers that no other macro shares) are held at that macro's pins during global placement, in the channel or band row under it. Partial blockages over the macro field (10% density) and the north strip (20%) keep the rest of the logic in the south band, so that only macro data and the AXI, test and clock nets cross the field. The placer split the ratio unit between the band and the north strip, with the upper halves of the divider's registers and much of its subtract and select logic in the north, so that one wire of the remainder update crossed the field twice (1.65 ns in run r17b). After global placement, each of the unit's registers and each cell in their fan-in that lies above the band (641 cells) is moved to the mean place of the cells that it connects to, inside the band, and legalization puts it on a row nearby.

The macros take ``clk`` from a branch of their own: a buffer at the clock pin, repeaters along the north strip to each macro column, and a repeater in the channel under every macro. The branch is delayed at its root until its lead over the capture flops is within 0.08 ns of 1.2 ns, since every address and write path to a macro loses whatever lead there is. The register tree starts with a trunk of repeaters from the clock pin down to the top of the column beside the gap under the pin, and one wire down that gap to a root buffer at the top of the south band. The registers in the band hang on that root and the registers above the band on a second root on the trunk's first net, where the tree builder balances the two, so that no branch of the band's tree crosses the macro field. The trees are built with sink clusters of at most eight flops, for the library's fanout limit, with the buffers kept off the macros. A tree buffer whose driver and loads all lie in the band, but which the tree builder put over the macro field, is moved back to the mean place of its pins, because legalization puts it in a channel between macros and its nets are then routed round the column (in run r25 one such net ran over 2.9 mm and made its registers late by up to 0.73 ns at sign-off). Leaf buffers that clock their flops more than 0.08 ns ahead of the 90th percentile of register arrivals at the slow corner then get ``sg13g2_buf_2`` repeaters in front of them, round by round, so that the early end of the tree is lifted to the late end. The ``axi_clk`` tree is delayed at its root until its mean arrival meets that of ``clk``.

The routed tree is corrected on the extraction of its wires before any repair of the data paths, because a tree balanced on placement estimates comes out with a different spread once routed. A clock gate whose output slew at slow exceeds 1.5 ns (the offset filter's write gate, which drives a 900 um wire to its tree) gets a delay cell and a strong buffer beside it. Clock buffers with more than eight loads drive them through new buffers, one at the centre of each group of at most eight. Leaf nets whose registers see more than 0.16 ns of clock slew at slow are split in two by location. Leaves whose port registers see the clock more than 0.4 ns before the mean register arrival get repeaters in front of them, until they are within 0.3 ns, and never so many that another register of the leaf passes 0.3 ns after it. Where a macro leads its capture flops by less than 1.0 ns, those flops move to a copy of their leaf buffer on the same input, and the copy gets repeaters in front of it, up to 0.45 ns after the mean and within the setup slack of the flops' own paths. The copy leaves the output registers that share the leaf at their port bar. This is needed because placement estimates put the delay of the FIFO column's chain of repeaters at about half its extracted value (in run r26b the lowest FIFO macro led by 0.437 ns). Port registers are those of every mode, so the registers that ``rst_n`` reaches through the test-mode bypass in scan capture count too. Slew, load, setup and hold are then repaired on the extraction of the corrected tree, and twice more, each round on the extraction of the round before, because a round times the nets that it makes on placement estimates, which do not see the detour round a macro column. Each round reads the constraints again over the extraction, since the port budgets count from the mean clock arrival that the timer has when they are read. The third round also puts a ``sg13g2_dlygate4sd1_1`` in front of each endpoint that the extraction puts within 0.05 ns of a hold miss and whose net the repairs left alone, where setup has 1 ns to spare, because repair times the nets that it changes on estimates and can count such an endpoint as mended. In the same way, each net that the extraction puts over the slew or load limit and that the repairs left alone gets a ``sg13g2_buf_8`` at its driver, because repair judges the split that it would make on placement estimates, by which such a net is within its limits (run r20's last round found 196 slew and 129 load violations and inserted one buffer). In every step only new and resized cells are legalized, and only the nets on them are routed again.

A last round works on the third round's extraction alone, without placement estimates, and makes its edits inside the incremental global route, so that the route knows every net that they make. The nets that a repair round makes are otherwise routed after a full global route with congestion allowed, which in run r20b put two line-store nets onto Metal4 over line macro 1 under a mid-height pad and sent the BIST enable of line macros 1 and 2 along 5.4 mm of wire. A connection from a driver to a load that would pass under a landing pad over a macro, where only TopMetal1 crosses the macro and the pad closes it, is taken round by two ``sg13g2_buf_4`` repeaters 24 um beyond the pad's nearer edge, one at each end. This is done for the nets that the router left with violations and for the pins over a slew or load limit. A macro input that is still over its slew limit gets a ``sg13g2_buf_8`` beside it, and any other pin over a limit gets one at its driver. A clock leaf with a register above 0.16 ns of slew at slow hands the far half of its loads to a copy of the leaf buffer on the same input, which keeps the number of stages to those registers. The combinational fan-in of the ratio unit's frame-sum registers (``lg_high``, ``lg_full``, ``hg_high`` and ``hg_full``) and of the divider's ``overflow`` flag is drawn together, each cell to the mean place of the cells that it connects to, with the registers where they are, because the placement step spreads these 20-stage carry chains and the overflow comparison along the band. Cells on paths with less than 0.25 ns of setup slack at slow are then sized up one drive step at a time, the largest stage delay first, and a step that gains nothing, or that takes hold at fast below its margin, is undone. The round runs three times, each pass on the extraction of the one before, and only the first draws the chains together. In the second pass the driver of each pin within about 10% of its slew or load limit is sized up one step, where hold at fast keeps its margin. These pins are found on a copy of the slow extraction with 10% more wire capacitance, because the pass's own routing changes the coupling of nets beside the ones that it routes (in run r25c a FIFO address net gained 10% and went over its slew limit). A buffer would take away the delay of the driver's long wire, which holds some paths from the line store's capture flops, and its new net has no extraction to time hold on. In the second and third passes, a register whose endpoint is still below 0.05 ns of setup slack with no cell left to size gets up to three ``sg13g2_buf_2`` repeaters in front of its own clock pin, each kept only if it gains, hold keeps its margin, the register's own paths keep 0.05 ns and the register stays within 0.3 ns after the mean clock arrival (in run r26 the divider's subtraction into remainder bit 37 was at -0.084 ns, and that register had 0.37 ns of hold slack). The third pass sizes for setup like the others, but of the pins near a limit it takes only those that the second one's routing left over it, because that routing moved the wires beside the nets that it routed again (in run r26 a macro data net gained 17% of capacitance). It also sizes the recovery paths of ``rst_n``, which the test-mode bypass takes straight to the reset pins in scan capture. Last, it brings each register tree within 0.03 ns of its spread limit in the clock report (1.0 ns on ``clk``, 0.4 ns on ``axi_clk``) with ``sg13g2_buf_2`` repeaters in front of the clock pins of the earliest registers, each kept on the same terms as a useful-skew repeater and never past the latest register (in run r27 the tree builder had left ``gain_wdata[3]`` on a second-level buffer of the ``axi_clk`` tree, 0.12 ns ahead of every other register, and the tree spread over 0.404 ns).

The router of the last pass can give up on a violation in its last iterations, as in run r30, where it left the scan-enable net of the ratio unit's flops shorted to a VDD via stack under a TopMetal1 stripe. A repair stage before the fill therefore takes the wires off every signal net within 3 um of such a violation and routes them again from new guides. The window doubles for each further round, up to three, and the flow stops with an error if a violation or an unrouted net remains.

The SRAMs' LEF abstracts state only part of the wire and gate area behind each pin, so ``check_antennas`` cannot judge a net into a macro, or from a macro output to a small gate, by the metal that the GDS holds. Every macro input pin therefore has an ``sg13g2_antennanp`` diode fixed under it, and every cell input that a macro output drives has one beside it, 4,898 in all (4,258 and 640). Right after global placement, each macro input's diode is fixed in the first of the three rows under the halo with a free place straight under the pin, else in the nearest free place to the side (at most four sites on this floorplan), so that the router can join the two on the pin's Metal2; the placer has seen the band's full rows, and legalization moves aside the cells that stand in the diodes' places. These diodes stay unconnected until the clock tree stands, since the tree builder would take a diode on a clock net for a sink; the tree stage joins each to its pin's net, and every later edit stage joins it again to the pin's net as that stage leaves it. The tree stage places the other diodes before its repair, so that the repair counts their load and fanout, and the clock step and each repair round add one wherever their edits leave such a pin without a diode of its own within 120 um. The final GDS is judged with a stricter copy of the kit's antenna deck, in which a diode or driver protects a gate only from the metal level that joins it (``make antenna-strict``). A cumulative metal ratio up to 220, against the deck's 200, may stand.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup
     - 10 ns at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty, so about 8.5 ns of logic and wire a stage
   * - Hold
     - Slow and fast corners, every mode, 0.05 ns uncertainty
   * - SRAM read
     - 7.55 ns x 1.05 + 0.3 ns + flop setup is 8.6 ns, so capture within about 300 um with the macro clock at least 0.8 ns early
   * - Pixel input
     - 4.0 ns outside, so the P0 flops sit at the south pins
   * - Coded output
     - 4.5 ns outside, so the outputs leave flops at the south pins
   * - AXI
     - 10 ns outside each way on a 20 ns clock
   * - Prediction loop
     - Two comparisons, a 13-bit add, the quantization mask and a clip in one 10 ns cycle; everything that does not depend on the fed-back value is computed in P11
   * - Rate turnaround
     - New step in effect at most 24 cycles after a line's last pixel enters P0
   * - Throughput
     - 1,024 cycles a line plus 32 blanking cycles sustained
   * - Static IR drop
     - 2% a rail at 1.25 times peak power, so 1.6% (19.2 mV at 1.20 V) at peak
   * - Current density
     - 70% of the LEF DC limit at 1.25 times peak, so 56% at peak
