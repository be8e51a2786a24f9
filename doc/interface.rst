Larch-HDRC interface
====================

Larch-HDRC is seen from outside through four interfaces: the pixel input from the sensor receiver, the coded output to the frame writer, an AXI4-Lite control port, and the clock, reset and test pins. This page gives everything that can be observed at those ports and in the registers. The processing itself is defined in the specification (section Processing), and the bit stream in section Coded stream below.

Ports
-----

Pixel input and coded output sit on the south edge, in the order of the neighbouring blocks. Everything else sits on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pix_data``
     - in
     - 96
     - ``clk``
     - Four pixels. Lane L (0 to 3) carries column 4g+L in bits 24L+23 to 24L: high-gain sample in bits 24L+11 to 24L, low-gain sample in bits 24L+23 to 24L+12
   * - ``pix_fv``
     - in
     - 1
     - ``clk``
     - Frame valid
   * - ``pix_lv``
     - in
     - 1
     - ``clk``
     - Line valid. A cycle carries pixels when ``pix_fv`` and ``pix_lv`` are both high
   * - ``pix_ob``
     - in
     - 1
     - ``clk``
     - Optical-black line, sampled in the first valid cycle of a line
   * - ``cod_data``
     - out
     - 128
     - ``clk``
     - Coded stream word
   * - ``cod_valid``
     - out
     - 1
     - ``clk``
     - Word valid
   * - ``cod_ready``
     - in
     - 1
     - ``clk``
     - Writer accepts the word
   * - ``cod_eol``
     - out
     - 1
     - ``clk``
     - Last word of a line (trailer or marker word)
   * - ``cod_eof``
     - out
     - 1
     - ``clk``
     - Last word of a frame
   * - ``axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit address, 32-bit data (AW, W, B, AR and R channels; no AxPROT)
   * - ``axi_irq``
     - out
     - 1
     - ``axi_clk``
     - Interrupt, active high, level
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 100 MHz
   * - ``axi_clk``
     - in
     - 1
     - 
     - AXI clock, 50 MHz, divided from ``clk`` at the chip level, rising with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - 
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - 
     - AXI reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode: domain resets bypass their synchronizers, clock gates held open by ``scan_en``
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs. Chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - ``clk``
     - Memory BIST request, level
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST run finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - At least one macro failed, valid while ``mbist_done`` is high

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Outside delay
   * - ``pix_*``
     - ``clk``
     - 4.0 ns input
   * - ``cod_*``
     - ``clk``
     - 4.5 ns output, 4.5 ns input (``cod_ready``)
   * - ``axi_*``
     - ``axi_clk``
     - 10 ns each way
   * - resets, test pins, ``mbist_*``
     - ``clk``
     - 5 ns each way

``cod_ready`` drives flop inputs only and every output leaves a flop, so there is no combinational path from an input port to an output port.

Pixel input
-----------

A rise of ``pix_fv`` starts a frame. The frame start is the cycle of the rise or, if that cycle comes less than 32 cycles after the last valid cycle of the previous processed line, the 32nd cycle after that valid cycle. A core reset cancels a frame start that waits, and a line before a core reset does not delay a later frame start. The frame's first valid cycle cannot come earlier (rules below), so this wait never delays a pixel. Everything that depends on the frame start happens in that cycle: the decision whether the frame is processed, the load of the configuration shadow (section Registers) and the frame count in ``FRAME`` and in the headers.

A line is the run of valid cycles between two cycles with ``pix_lv`` low. Its column-group index g counts its valid cycles from 0, so a line of G valid cycles holds 4G pixels. The receiver must keep these rules:

- A frame holds at least one line.
- A line has 1 to 1,024 valid cycles. Valid cycles past the 1,024th of a line are ignored, and the line counts as ending after its 1,024th valid cycle, so the four cycles of the frame-end rule below follow that one.
- Every line is followed by at least 32 cycles with ``pix_lv`` low, also at a frame end.
- ``pix_fv`` falls no later than the fourth cycle after the last valid cycle of a frame, and stays low for at least one cycle. A line is the last of its frame when ``pix_fv`` is low in any of the four cycles after its last valid cycle.
- ``pix_ob`` is constant over a line. Optical-black lines are coded like any other line.

There is no backpressure. Input is ignored while the core is in reset, while memory BIST is requested or has run (until the next core reset), and in frames whose frame start finds ``CTRL.ENABLE`` low. Processing begins with the first frame start after these conditions end.

Coded output
------------

``cod_*`` is a valid/ready stream. A word is transferred in a cycle in which ``cod_valid`` and ``cod_ready`` are both high. While ``cod_valid`` is high and ``cod_ready`` low, ``cod_valid``, ``cod_data``, ``cod_eol`` and ``cod_eof`` hold their values, except when the core enters reset or memory BIST. ``cod_valid`` is low while the core is in reset.

Coded stream
~~~~~~~~~~~~

Each line gives a header word, its data words and a trailer word, in that order. Bits are numbered from bit 0 of a word, which is the first bit of the stream. The codes of a line are packed without gaps into its data words, group after group, lane 0 first within a group, each code starting at its bit 0. The last data word is filled with zeros. ``cod_eol`` is high with the trailer, and ``cod_eof`` is high with the trailer of the last line of a frame.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - Line index in the frame, modulo 4,096
   * - 14:12
     - Step exponent q of the line
   * - 15
     - Restart: the line is predicted without the line above
   * - 27:16
     - Frame count since core reset, modulo 4,096
   * - 31:28
     - Type, 1
   * - 127:32
     - Zero

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - Pixel count of the line (4 x valid cycles)
   * - 13
     - Truncated: some data words of the line were dropped
   * - 14
     - End of frame
   * - 15
     - Zero
   * - 27:16
     - Line index in the frame, modulo 4,096
   * - 31:28
     - Type, 2
   * - 63:32
     - Code bits of the line (sum of the code lengths, including dropped ones)
   * - 127:64
     - Zero

A marker word stands for lines that were dropped whole because the FIFO was full when they started (section Output FIFO overflow). It is written only when the last of these lines ended a frame, and it carries ``cod_eol`` and ``cod_eof``.

.. list-table:: Marker word
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - Zero
   * - 13
     - Zero
   * - 14
     - End of frame, 1
   * - 15
     - Dropped, 1
   * - 27:16
     - Line index of the last line counted
   * - 31:28
     - Type, 3
   * - 63:32
     - Number of lines dropped whole since the last written header and not counted in an earlier marker, saturating at 65,535
   * - 127:64
     - Zero

Codes
~~~~~

A pixel's code carries its mapped residual m (0 to 8,191) with the Rice parameter k. With u = m >> k:

- u < 19: u one-bits, a zero-bit, then the k low bits of m, least significant first. Length u + 1 + k.
- u >= 19 (escape): nineteen one-bits, then the 13 bits of m, least significant first. Length 32.

Because k is at most 13, no code is longer than 32 bits, and four codes never exceed one 128-bit word.

Output FIFO overflow
~~~~~~~~~~~~~~~~~~~~

The FIFO holds 512 words in its macros. Up to four more words that have been read from them wait at the output, the word on ``cod_data`` included. The FIFO also keeps the position of every trailer and marker word that it holds, at most eight at a time, since ``cod_eol`` and ``cod_eof`` have no storage in the data words. ``free`` below is 512 minus the words in the macros, and only these count towards the eight trailer and marker positions. While a line is open (its header written and its trailer not yet) one word is reserved for its trailer.

- A line's header is written only if ``free`` is at least 2, fewer than eight trailer and marker words are held, and no marker is pending. Otherwise the line is dropped whole: none of its words is written.
- A data word is written only if ``free`` minus the reserved word is at least 1. Otherwise it and every later data word of the line are dropped, and the line's trailer has Truncated set.
- The trailer of an open line is always written, into its reserved word.
- When a line that is dropped whole is the last of its frame, a marker is pending. It is written into the first free word, before any later header. Lines that start while it is pending are dropped whole and counted in the next marker, not in it. When one of them ends a frame, that marker is pending as soon as the first has been written, so one marker can stand for several frames. The headers' frame count shows how many.
- Each truncated or dropped line adds one to ``LOST_LINES`` and sets ``STATUS.OVERFLOW`` 24 ``clk`` cycles after the line's last valid cycle. If enabled, ``axi_irq`` rises at the next ``axi_clk`` edge.
- The two lines that follow a truncated or dropped line in the same frame are coded with Restart set, so that a decoder never needs a line that it did not receive in full.

Processing goes on during an overflow, so every line is still coded, counted for rate control and kept in the line store.

AXI4-Lite slave
---------------

The slave handles one transaction at a time. ``axi_awready`` and ``axi_wready`` are high together while the slave is idle and no read is pending; a write starts when both the address and the data have been accepted, in either order. ``axi_arready`` is high while idle. When a read is presented in the same cycle as a write's address or data, the write is served first, so a read of the same address returns the written value. ``axi_bresp`` and ``axi_rresp`` give OKAY (0), SLVERR (2) or DECERR (3). ``axi_wstrb`` selects the bytes written, in registers and in the gain table alike.

Responses:

- An unmapped or unaligned address (bits 1:0 not zero) gives DECERR. A write has no effect and a read returns zero.
- Any address on the core side (0x0100 to 0x01FF and the gain table), mapped or not, gives SLVERR with no effect, and a read returns zero, while the core is in reset. The core's state is taken at the ``axi_clk`` edge after the handshake (of address and data for a write). The gain table also answers so while memory BIST is requested or has run since the last core reset, but the core registers stay readable then, so the BIST result can be read. Configuration registers stay usable in both cases.
- A gain-table access reaches the core two ``clk`` cycles after its handshake and then waits for a cycle in which the pixel pipeline does not read the table, that is a cycle with no valid pixel in the first pipeline stage. During an active line this can take up to 1,024 ``clk`` cycles, and the response follows within 8 ``clk`` cycles of the slot.
- If the core enters reset while a gain-table access waits, the access ends with SLVERR and has no effect.
- Every other access answers two ``axi_clk`` cycles after its handshake.

Registers
---------

Configuration registers (0x0000 to 0x00FF) are in the AXI clock domain and are cleared by the AXI reset. The core copies them into a shadow set at each frame start, so a write takes effect from the next frame. ``CTRL.ENABLE`` is read at the frame start itself, and ``CTRL.BIST_SELFTEST`` and ``IRQ_ENABLE`` are used as they stand. Core registers (0x0100 to 0x01FF) are in the core domain and are cleared by the core reset. Reserved bits read as zero and ignore writes. A write to a read-only register answers OKAY and has no effect, and a write of one to ``STATUS`` clears only bits 1:0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C484443
     - Block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 0 ENABLE: frames are processed. 1 GAIN_ENABLE: column gains are applied (unity gain while 0); cleared by the end of a BIST run. 2 BIST_SELFTEST: the BIST expects wrong data at one address, used as it stands, without a frame start
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 0 OVERFLOW, 1 RATIO_REJECTED
   * - 0x000C
     - ``BLACK``
     - RW
     - 4
     - 2:0 IIR_SHIFT, the filter coefficient is 2^-IIR_SHIFT
   * - 0x0010
     - ``BLEND``
     - RW
     - 0x0006_C000
     - 15:0 BLEND_START (12.4), 19:16 BLEND_SHIFT
   * - 0x0014
     - ``OVERLAP``
     - RW
     - 0xE000_2000
     - 15:0 OVERLAP_LOW, 31:16 OVERLAP_HIGH (12.4, high-gain value after gain)
   * - 0x0018
     - ``RATIO_COUNT``
     - RW
     - 0x400
     - 23:0 least number of overlap pixels for an update
   * - 0x001C
     - ``RATIO_RANGE``
     - RW
     - 0x8000_0800
     - 15:0 RATIO_MIN, 31:16 RATIO_MAX (u5.11)
   * - 0x0020
     - ``RATIO_INIT``
     - RW
     - 0x4000
     - 15:0 ratio used until the first accepted estimate (u5.11)
   * - 0x0024
     - ``BUDGET``
     - RW
     - 0x6000
     - 17:0 LINE_BUDGET, code bits a line
   * - 0x0028
     - ``RATE``
     - RW
     - 0x2_0000
     - 23:0 RATE_THRESHOLD (bits), 26:24 DEFAULT_STEP
   * - 0x0100
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 OVERFLOW (sticky), 1 RATIO_REJECTED (sticky), 2 RATIO_VALID: an estimate has been accepted since the core reset, 3 BIST_DONE, 4 BIST_FAIL
   * - 0x0104
     - ``LOST_LINES``
     - RO
     - 0
     - 15:0 truncated and dropped lines, saturating
   * - 0x0108
     - ``RATIO``
     - RO
     - 0
     - 15:0 ratio in use (u5.11), 0 until the first processed frame after a core reset starts
   * - 0x010C
     - ``FRAME``
     - RO
     - 0
     - 11:0 processed frames started since core reset, 14:12 step of the line being coded, else of the last line coded
   * - 0x0110
     - ``BIST_RESULT``
     - RO
     - 0
     - 14:0 one fail bit a macro, in the order of the table in the specification, section Memories
   * - 0x8000 to 0x9FFF
     - ``GAIN_HG``
     - RW
     - unknown
     - High-gain column gains. The word at 0x8000 + 4p holds column 2p in bits 15:0 and column 2p+1 in bits 31:16
   * - 0xA000 to 0xBFFF
     - ``GAIN_LG``
     - RW
     - unknown
     - Low-gain column gains, arranged as ``GAIN_HG``

``axi_irq`` is high while any bit of ``STATUS`` bits 1:0 is set together with its bit in ``IRQ_ENABLE``. It follows a change of either register within 2 ``axi_clk`` cycles. A coefficient holds ``COEF_WIDTH`` bits (10) in the low bits of its 16-bit field, with two integer bits. The upper field bits are stored and read back but not used.

Resets
------

Each reset is brought into its own clock domain through a two-stage synchronizer, and that domain's logic is reset from a flop a few cycles later, so the other domain always sees a clean, timed change. Both clocks must run while a reset is asserted. ``rst_n`` must be low for at least 8 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - AXI domain
   * - ``rst_n`` falls
     - Within 6 ``clk`` cycles the pixel pipeline, FIFO, rate control, ratio, BIST, offsets-loaded count and core registers are cleared, ``cod_valid`` falls and the words in the FIFO are discarded
     - Core-side accesses answer SLVERR from the cycle in which the request is seen, at most 3 ``clk`` cycles after ``rst_n`` falls and before the core logic is reset. Configuration registers keep working
   * - ``rst_n`` rises
     - The core leaves reset 4 to 5 ``clk`` cycles later and processes from the next frame start. Column gains and offsets in the macros are kept, but offsets are reloaded (the offsets-loaded count is zero)
     - Core-side accesses work from the first ``axi_clk`` cycle after the core has left reset
   * - ``axi_rst_n`` falls
     - A frame whose frame start comes while the AXI reset is requested or asserted loads ENABLE as 0 and is ignored. The current frame is finished
     - Ready and valid outputs fall within 3 ``axi_clk`` cycles. Configuration registers are cleared within 4 ``axi_clk`` cycles. A transaction in progress is discarded
   * - ``axi_rst_n`` rises
     - No effect until the next frame start
     - The slave accepts transfers no more than 5 ``axi_clk`` cycles later

In test mode (``test_mode`` high) the domain resets bypass the synchronizers and act directly and asynchronously, while the reset requests still pass them. Function with ``test_mode`` high is not specified.

Memory BIST
-----------

When ``mbist_en`` rises, the core stops the pixel pipeline (the rest of the current frame is dropped, the FIFO is emptied and ``cod_valid`` stays low until the next core reset), drops every macro access for one cycle, switches all macros to their BIST ports, waits another cycle and runs March C- on every macro in parallel. ``mbist_done`` rises when the run has finished and the macros are back on their functional ports, and stays high until ``mbist_en`` falls. ``mbist_fail`` is high with ``mbist_done`` if any macro failed. ``BIST_RESULT`` keeps a fail bit for each macro, and ``STATUS.BIST_DONE`` and ``BIST_FAIL`` the summary, until the next core reset. March C- leaves every macro at zero, so the end of a run clears ``CTRL.GAIN_ENABLE``. After a BIST run the pipeline stays stopped until a core reset, and the gain table must be loaded again. With ``mbist_en`` still high when the core leaves reset, a new run starts. With ``CTRL.BIST_SELFTEST`` set, the run expects inverted data at address 0 in the last March element and must report every macro as failed. ``cod_valid`` falls within 8 ``clk`` cycles after ``mbist_en`` rises.

A run takes 10,240 ``clk`` cycles for March C- and a few more to enter and leave. ``mbist_en`` falling during a run, before the exit sequence has started, ends it early after the same exit sequence, without ``mbist_done``, and leaves ``BIST_RESULT`` and ``CTRL.GAIN_ENABLE`` as they were. A fall after the exit sequence has started lets the run finish (results kept, ``STATUS.BIST_DONE`` set, ``CTRL.GAIN_ENABLE`` cleared) without ``mbist_done``. The pipeline still stays stopped until a core reset, and the gain table must be loaded again because the run has overwritten part of it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI gain-table write and pixel read of the table in the same cycle
     - Cannot meet. The write waits for a cycle with no valid pixel in the first stage, and reads are addressed from that stage
   * - AXI read and write in the same cycle, any addresses
     - Write first, then read
   * - AXI write to a configuration register and a frame start
     - The frame takes the new value if the write's address and data handshake is at least two ``clk`` cycles before the frame start (three for ``CTRL.ENABLE``), and the old value otherwise
   * - Core reset and a waiting gain-table access
     - SLVERR, no effect. An access already performed before the request is seen answers OKAY
   * - AXI reset and a frame start
     - The frame is ignored
   * - ``STATUS`` write-one-to-clear and a new event on the same bit in the same cycle
     - The bit stays set
   * - FIFO full
     - Section Output FIFO overflow
   * - ``mbist_en`` and traffic
     - Traffic is stopped; the next frame needs a core reset first
