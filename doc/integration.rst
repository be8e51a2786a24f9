Integration notes
=================

Larch-HDRC is delivered as one hard block with its GDS, LEF, Liberty timing views for the slow, typical and fast corners, the final netlist and the SDC of each mode. This page lists what the chip level must provide and what it can rely on.

Clocks and resets
-----------------

``clk`` comes from the sensor receiver at 100 MHz. ``axi_clk`` must be divided from the same source at the chip level so that it rises with every second ``clk`` edge, because the paths between the two domains are timed as synchronous paths. The chip-level tree must keep the two roots aligned within the skew that the block's clock tree reports at its ports. In scan shift both clocks run at 25 MHz.

Both reset inputs are synchronized inside the block, so they may be driven asynchronously. The clocks must run while a reset is asserted: ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles. In test mode the domain resets bypass the synchronizers, while the reset requests still pass them.

Pins
----

Every signal pin is on the die edge. The south edge carries, west to east, ``pix_data[0]`` to ``pix_data[95]``, ``pix_fv``, ``pix_lv``, ``pix_ob``, then ``cod_data[0]`` to ``cod_data[127]``, ``cod_valid``, ``cod_ready``, ``cod_eol`` and ``cod_eof``, in the order of the receiver and the frame writer. The AXI port, clocks, resets and test pins are on the north edge. Pin positions are given by the LEF view.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Driver and load
   * - ``pix_*``
     - ``clk``
     - 4.0 ns
     - ``sg13g2_buf_4``
   * - ``cod_*``
     - ``clk``
     - 4.5 ns each way
     - ``sg13g2_buf_4``, 20 fF
   * - ``axi_*``
     - ``axi_clk``
     - 10 ns each way
     - ``sg13g2_buf_4``, 10 fF
   * - resets, test and BIST pins
     - ``clk``
     - 5 ns
     - ``sg13g2_buf_4``, 10 fF

Test inputs
-----------

``test_mode`` must be set before the clocks start and held while they run, so no mode times a path from it. In scan shift both clocks run at 40 ns and every port has 10 ns each way. The chip's test controller must change ``scan_en`` only between shift pulses, at most 10 ns and at least 0.1 ns after a ``clk`` edge at the pin, because the block times the scan-enable network from the pin to the scan-enable pin (``SCE``) of every scan flop and clock gate within one shift period, with hold at the shift clock. For a scan capture, ``scan_en`` falls after the last shift pulse and at least one shift period before the launch pulse, and rises after the capture pulse. In run r32 the block's network reaches the scan-enable pins 1.09 to 4.45 ns after the input delay at the slow corner and 0.41 to 1.99 ns at the fast one, the chip's driver included, and leaves 23.0 ns of setup and 1.01 ns (slow) and 0.29 ns (fast) of hold at the shift clock.

``mbist_en`` is a ``clk`` input with the 5 ns budget of the test pins. It may rise at any time in functional mode, and a fall before ``mbist_done`` ends the run early (interface description, section Memory BIST).

Power
-----

The block uses TopMetal1 as its top layer and leaves TopMetal2 to the chip. Each supply is fed from the chip's TopMetal2 grid at five landing pads on TopMetal1: three along the north edge at 1/6, 1/2 and 5/6 of the width, and two at mid-height at 1/3 and 2/3. None lies in the south third, where the chip's straps serve the receiver. The chip must place a TopMetal2 via array on each pad. Each pad is 252 x 30 um. Along the north edge the VSS pad of a tap stands 48 um east of its VDD pad, and at mid-height 10 um below it (centres in the sign-off configuration's power sources). The block's share of the IR-drop budget is 2% a rail at 1.25 times its peak power, and the chip's own drop adds to it.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/flow/handoff/``, then reads the abstract, the netlist, the parasitics, the constraints and the models back before it reports success. The abstract, the three timing models and the grid report of the signed-off run are also committed under ``views/``, and sign-off holds the committed views to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``larch_hdrc.gds``
     - Layout with the kit's cell and macro GDS merged in
   * - ``larch_hdrc.lef``
     - Abstract with the outline, the signal pins, the TopMetal1 supply pads and an obstruction over the whole block on Metal1 to TopMetal1
   * - ``larch_hdrc.v``
     - Final netlist without supply pins and without fill cells
   * - ``larch_hdrc_power.v``
     - The same netlist with ``VDD`` and ``VSS`` on every cell, for LVS and power-aware simulation
   * - ``larch_hdrc.spef``
     - Parasitics extracted with the kit's OpenRCX rules
   * - ``larch_hdrc_func.sdc``, ``larch_hdrc_shift.sdc``, ``larch_hdrc_capture.sdc``, ``larch_hdrc_mbist.sdc``
     - Constraints of each mode
   * - ``larch_hdrc_slow.lib``, ``larch_hdrc_typ.lib``, ``larch_hdrc_fast.lib``
     - Timing models of functional mode

The kit's extraction rules have a single process corner, and the SPEF file holds the nominal extraction. The slow and fast timing models are made with copies of it whose capacitance is scaled by 1.12 and 0.88, as sign-off reads those corners, so a chip-level timer reading ``larch_hdrc.spef`` should apply the same scale: at the slow corner it reads the file with every capacitance multiplied by 1.12, at the fast corner by 0.88, and at the typical corner as it is. The SDC files are written by the timing tool from the project's constraints, so every port budget names as its reference pin the register clock pin nearest the mean clock arrival. They are valid with this netlist and SPEF only.

Each timing model is made with only its own corner's libraries loaded, because with several corners loaded the tool gives the fast model the clock-to-output delays of the slow corner. The models are made from the functional constraints without the budgets' driving cell, to avoid counting the chip's driver twice in the setup and hold times. The tool sets port delays, loads and OCV derates aside while it builds a model, and the chip level applies its own. Every model carries the minimum and maximum insertion delay of each clock port (``min_clock_tree_path`` and ``max_clock_tree_path``), against which the chip-level tree is balanced. Scan shift, scan capture and memory test have no model and are timed flat with the netlist, the SPEF and the SDC of the mode.

Fill and density
----------------

The GDS carries no fill on any layer, and the block is signed off without it. Run r32 leaves +0.051 ns of setup (the ratio divider's remainder, in every mode at speed; +0.263 ns on the recovery of ``rst_n`` in scan capture) and +0.041 ns of hold at the fast corner for the coupling that the chip's fill adds, so the fill should keep its usual spacing to signal wires. The kit's density rules, run on the final layout of run r22, find every metal layer and Activ below their global minimum (Activ 31.5% against 35%, Metal1 to Metal5 between 18.7% and 25.0% against 35%, TopMetal1 22.7% against 25%) and no layer above a maximum. The chip's fill step must cover the block.

Software
--------

After reset, software loads the configuration registers, writes the column gains (high gain at 0x8000, low gain at 0xA000, two columns a word), sets ``CTRL.GAIN_ENABLE`` and then ``CTRL.ENABLE``. Configuration takes effect at the next frame start. A gain-table access waits for line blanking, so it is best done between frames.

Memory BIST is started by raising ``mbist_en`` and is finished when ``mbist_done`` rises. Because March C- clears every macro, a core reset and a reload of the gain table must follow before the next frame.
