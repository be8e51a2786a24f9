Last repair round on the extraction alone
=========================================

Runs r21b to r21e add a last repair round after the third one of run r20b and go on to GDS from there. Run r20b's misses had three causes that its rounds could not see.

Causes
------

**Timing on estimates.** Each repair round times the nets that it makes or changes on placement estimates. For the ratio unit's accumulator carry chain the estimate and the extraction of r20b's third round differ by more than 2 ns:

::

    u_ratio.lg_full/D   placement estimate  slack  +1.922 ns
    u_ratio.lg_full/D   extraction          slack  -0.201 ns
    _154014_/Y          wire capacitance    0.0250 pF estimated, 0.0769 pF extracted (HPWL 145 um)

The chain is a 20-stage ripple of ``sg13g2_nand2_1`` and ``sg13g2_nor2b_1`` cells spread over 380 x 160 um of the band by the placement step, with 40 to 80 fF on most stages. The round sized some of its cells, timed them on estimates and counted the path as mended (+0.003 ns). The BIST broadcast to the band statistics macro (``bist[0]`` to ``u_stats_ram_1.bist_fail``, -0.189 ns) ran through ``sg13g2_buf_1`` and ``sg13g2_nor3_2`` cells on 110 to 130 fF, which the resizer, timing them on estimates, left alone.

**Nets routed after a full global route.** A repair round makes its nets before the incremental global route starts, so that route leaves them without guides, and a full global route with congestion allowed gives them guides afterwards. That route put ``u_line_store.macro_rdata[25]`` and ``[27]`` straight across line macro 1, on Metal4 under the mid-height landing pads, where TopMetal1 is closed and Metal4 belongs to the macro. The hold buffers that the rounds put on these nets sit in the channel below the macro, at the same x as the capture flops above it. The BIST enable of line macros 1 and 2, driven from the band, got 5.4 mm of wire (1.5 mm of it on Metal4) for a distance of 0.9 mm, and 2.5 ns of slew at the macro pins.

**Leaf slew.** The leaf of ``u_black.u_offset_ram_2.wdata[27]`` was split in the clock step and its loads were moved by the rounds after it (0.242 ns at slow, 172 ps at typical).

Fix
---

The last round (``flow/eco_final.tcl``) times only on the extraction and makes its edits inside the incremental global route, so that the route knows every net that they make. In order, it draws the carry chains together (the combinational fan-in of ``lg_high``, ``lg_full``, ``hg_high`` and ``hg_full``, each cell to the mean place of its neighbours, registers fixed), sizes up one drive step at a time the cells of paths short of 0.25 ns (largest stage delay first, undone when it gains nothing or costs hold), takes each connection that would pass under a landing pad over a macro round the pad with a pair of ``sg13g2_buf_4`` repeaters, buffers macro inputs and drivers still over a limit, and hands the far half of a slow clock leaf to a copy of its buffer. It runs twice, the second time on the first one's extraction and without the chains.

::

    5_7_eco: 2 nets with router violations, 7 pins over the slew or load limit
    5_7_eco: 3 detours, 5 macro pins buffered, 1 drivers buffered, 2 clock leaves
    5_7_eco: 177 cells in the fan-in of 42 registers drawn together
    5_7_eco: 94 cells sized up, setup wns 0.045 ns on the extraction
    5_7_eco: detour for hold17574/A at x 2530.1 um, y 1298.3 to 890.0 um
    5_7_eco: detour for u_line_store.u_line_ram_2.u_macro/A_BIST_EN at x 2890.1 um, y 451.6 to 1301.4 um
    5_7_eco: 269 cells new, resized or moved, 412 nets to route again

Drawing the chains together alone (run r21b) took ``u_ratio.lg_full`` from -0.201 to +1.186 ns on the extraction and left the BIST broadcast and the offset filter's write data as the misses (-0.188 ns). One pass with sizing to 0.15 ns (run r21c) ended at -0.062 ns at one endpoint, in a fusion lane whose nets had been routed again, and sign-off found no clock, routing or LVS item open on it. Sizing to 0.25 ns in the first pass (run r21d) left -0.207 ns at ``u_ratio.overflow``, whose cells the chains had moved while their nets kept the extraction of their old wires, and the second pass mended it.

Results
-------

Run r21d ran the committed scripts of commit 5e3f779 from r20b's third round to GDS (the rounds before are run r20's, from the same scripts). Sign-off ran on it in every mode with ``--record``, and DRC in a run of its own:

::

    SIGNOFF FAIL larch_hdrc (not signed off): 27 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
    PASS  drc          3 of 3 items passed, 1066 s
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_gain.table_lg[48]$_DFF_P_/Q 300.2 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - Figure
     - r20b
     - r21d
   * - Router violations after the last round
     - 88 (two nets)
     - 0
   * - Setup at slow, sign-off
     - -0.201 ns, 11 endpoints, TNS -1.05 ns
     - +0.040 ns
   * - Hold, sign-off
     - +0.040 ns
     - +0.037 ns
   * - Slew and capacitance pins at slow, sign-off
     - 6 and 1
     - 0 and 1 (300.2 fF against 300)
   * - Clock pin slew at typical, sign-off
     - 172.38 ps (fail)
     - pass
   * - Routing shorts and LVS, sign-off
     - 3 shorts, 1 LVS short
     - pass, pass
   * - Static drop at peak, VDD and VSS, sign-off
     - 1.17% and 1.02%
     - 1.17% and 1.02%
   * - Metal1 rails at 1.25 x peak (``make current-density``)
     - 1.07 and 1.03 mA/um
     - 1.071 and 1.032 mA/um (fail)
   * - Register skew on ``clk`` at slow, macro clock lead (``make clock-report``)
     - 0.996 ns, 0.870 ns
     - 0.993 ns, 0.882 ns
   * - Cell area, sign-off
     - 1,199,353 um2
     - 1,200,490 um2
   * - Power, sign-off
     - 204.9 mW
     - 204.9 mW

Mutants passed in this sign-off run. Scan shift passes on all eight chains of the final netlist.

Worst paths of each mode in sign-off (slack in ns; the setup figure at slow in capture is a recovery check from ``rst_n`` through the test-mode bypass):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - +0.133, ``cfg_iir_shift[0]`` to ``u_black.u_offset_ram_2.wdata[23]``
     - +0.039, ``g_fusion[0].u_lane.p8_blend[10]`` to ``g_fusion[1].u_lane.p6_weight[5]``
     - +0.037, ``g_fusion[0].u_lane.p4_tag[11]`` to ``g_fusion[1].u_lane.p10_fused[19]``
   * - shift
     - +24.07, ``axi_awvalid`` to ``reg_addr[14]``
     - +0.039, as func
     - +0.037, as func
   * - capture
     - +0.040, ``rst_n`` to ``u_ratio.hg_high[7]`` (recovery)
     - +0.039, as func
     - +0.037, as func
   * - mbist
     - +0.133, as func
     - +0.039, as func
     - +0.037, as func

The one miss is a load 0.2 fF over its limit that the flow's own extraction of the same layout puts under it, so the last round left it alone. Run r21e counted as over a limit every pin within about 3% of it, by a search on a copy of the slow extraction with 3% more wire capacitance. That round buffered 22 macro pins and drivers (r21d: 6) and took four more connections round the pads, and one of its driver buffers, ``drive_5_7_eco_22`` at the line-store capture flop ``u_line_store.macro_rdata[89]``, sped up a hold path into coder lane 1:

::

    5_8_eco_extracted slow: setup wns 0.012 tns 0.00 hold wns -0.029 tns -0.03
    5_8_eco_extracted fast: setup wns 2.497 tns 0.00 hold wns -0.129 tns -0.21

The last round repairs no hold, so the change was withdrawn. Run r21f applied the same search to the second pass alone, on run r21d's first pass, and left a pin near its limit alone where the fast hold slack through it was under 0.15 ns. It buffered 6 macro pins and 7 drivers, and again a driver buffer at a line-store capture flop (``drive_5_8_eco_12`` at ``u_line_store.macro_rdata[33]``) took the hold path into coder lane 2 to -0.165 ns at fast:

::

    5_8_eco_extracted slow: setup wns 0.049 tns 0.00 hold wns -0.076 tns -0.10
    5_8_eco_extracted fast: setup wns 2.497 tns 0.00 hold wns -0.165 tns -0.33

The hold slack through the flop before the edit did not show the margin that the long wire to the band gave, since the buffer takes most of that wire's delay away. That change was withdrawn too. A buffer near a limit would need a hold repair after it, which the last round does not have.

Run r21g sizes up the driver of each pin near its limit instead, one drive step, and undoes the step when hold at fast drops below its margin, again in the second pass alone on run r21d's first pass. A resized driver keeps its wires, so the timer sees its hold on the extraction. The stage that made it is commit 5e3f779's with that change:

::

    5_8_eco: 13 drivers of pins near a limit, 12 sized up
    5_8_eco_extracted slow: setup wns 0.036 tns 0.00 hold wns 0.039 tns 0.00
    5_8_eco_extracted fast: setup wns 2.495 tns 0.00 hold wns 0.034 tns 0.00

Sign-off ran on it in every mode with ``--record``, DRC in a run of its own, and electrical once more without its pending row, which the main run still held:

::

    SIGNOFF FAIL larch_hdrc (not signed off): 26 passed; failed: mutants, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
    fail pending/*: nothing fails under the pending row larch_hdrc:electrical: remove the row
    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1367 s
    PASS  electrical   37 of 37 items passed, 303 s

Every check of the layout passes on run r21g, which is the layout of record. Mutants fell short again because the proof of mutant 33 (a coder lane's clock gate held open) was cut off by its CPU limit, with a routing run and the DRC run beside it. In run r21d's sign-off the same proof finished.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r21d
     - r21g
   * - Setup at slow
     - +0.040 ns
     - +0.038 ns
   * - Hold
     - +0.037 ns
     - +0.034 ns
   * - Load pins over the limit
     - 1 (300.2 fF against 300)
     - 0
   * - Cell area
     - 1,200,490 um2
     - 1,200,560 um2
   * - Mutants
     - pass
     - 83.3% (fail, flaky)

On r21g scan shift passes on all eight chains, the clock report gives 0.993 ns of ``clk`` skew and a 0.882 ns macro lead, the grid report 1.46% and 1.28% at 1.25 times peak, and the current-density check fails on the Metal1 rails as before (1.072 and 1.032 mA/um). The worst hold path at fast is now ``u_line_store.macro_rdata[33]`` into ``g_coder[2].u_lane.up_center[1]`` (+0.034 ns) in every mode.

Not checked: the current file of run r21d was not probed for the rail segments whose current exceeds that of all other elements at one end (see run r20b's record).
