Placement in the south band
===========================

Runs r3 to r5 kept the netlist of commit 905c282 and the frozen outline, and changed the placement, the landing pads and the TopMetal1 tracks. They answer the main fault of run r2, in which half of the standard-cell logic was placed in the channels and gaps of the macro field.

Placement
---------

In r2 global placement spread the pipeline over the whole core, and about 0.33 mm2 of unnamed logic ended in the field. A partial blockage of 25% over the field moved most of it to the band but also pushed the macros' own capture flops into the north strip. Global placement now works in four steps:

- The flops that capture a macro's read data (their D pin on a macro output) are held at that macro's output pins, in the channel or band row under it (640 flops).
- The wire-length placement runs alone, and its result is squeezed into the band in y.
- Partial blockages cover the field (10%) and the north strip (20%), and the density-driven placement starts from the squeezed one.
- The blockages are removed and the held flops released before legalization.

Cell area after global placement, before repair (um2):

.. list-table::
   :header-rows: 1

   * - Run
     - Held flops
     - Band
     - Field
     - North strip
     - Placement WNS (ns)
   * - r2
     - none
     - about 0.37 mm2
     - about 0.33 mm2
     - 
     - -0.003
   * - r3
     - captures, address and write registers (768)
     - 783,879
     - 49,294
     - 44,957
     - -2.847
   * - r4
     - captures (640)
     - 783,440
     - 50,562
     - 44,128
     - -2.783
   * - r4, offset captures free
     - captures but the offsets' (512)
     - 785,403
     - 47,606
     - 45,120
     - -2.721
   * - r5
     - captures (640), squeezed start, filter channel at 60%
     - 772,851
     - 60,813
     - 44,466
     - -1.911

Every run left the same failing path, the offset filter of lanes 2 and 3. It adds each word read from ``u_offset_ram_2`` and ``u_offset_ram_3`` to a pixel sample through a 17-bit difference, an arithmetic shift and an add, and writes the result back in the same cycle (about 45 cell levels). In r3 both its ends were held in the channel under those macros and its logic was pushed into the band, so the path crossed the field twice:

.. code-block:: text

   Startpoint: u_black.g_lane[3].stored_hg[1]$_DFF_P_
   Endpoint: u_black.u_offset_ram_3.wdata[14]$_DFF_P_
     2    0.177    0.081    0.430    4.125 v wire990/X (sg13g2_buf_16)
     1    0.269    0.068    0.161    6.188 v wire726/X (sg13g2_buf_16)
     2    0.064    0.069    0.660    6.849 v wire722/X (sg13g2_buf_16)
     1    0.200    0.969    0.718   11.697 v _148253_/Y (sg13g2_nand2_2)
                                   -2.847   slack (VIOLATED)

Freeing the write registers (r4) and then the offset captures too changed little. Tracing the filter's cells from the captures of lane 3 showed them in three places (band 334, field 139, north strip 259 cells in the variant with free offset captures): the wire-length placement had put them in the field, and the blockage pushed them out on both sides. From r5 on, the placement starts squeezed into the band, and the channel under the upper offset macros, where the filter belongs, keeps 60% density. Lane 3's filter cells then lay 147 in the band, 540 in the field and 45 in the north strip. The path improved to -1.911 ns, but its cells still run from the channel through the band to the top of the gap beside the gain column:

.. code-block:: text

   0.375 _146885_/A      1501 929
   1.085 _146892_/B      1539 11
   6.132 wire730/A       1591 1614
   6.457 _148055_/B      1592 1852
   9.181 _148128_/A      1447 914
  11.239 u_black.u_offset_ram_3.wdata[15]$_DFF_P_/D

(arrival in ns, then the cell's location in um). Timing-driven global placement was tried on r5's start point and gave exactly the same placement; the log shows no net reweighting, and why was not found. The filter is the only failing group at placement in r5 (94 endpoints, TNS -25.3 ns).

Place and repair now take about 35 minutes, against 17 in r2, most of it in ``repair_design``; the cause was not looked into.

Landing pads and tracks
-----------------------

Each landing pad is now 250 x 30 um and covers three TopMetal1 straps of its rail, so that the tap does not feed a single strap. The VSS pad of each tap sits 10 um below the VDD pad, and the other rail's straps stop 4 um short of a pad. ``check_power_grid`` finds every shape of both rails connected. In r2 the drop at the east edge was 20 to 28 mV against 13 to 15 mV in the west, and the current-density misses lay at the mid-height pads, where a single strap took each pad's current.

TopMetal1 wires need 1.64 um of width and 1.64 um of space, more than the LEF's 2.28 um pitch, so its tracks are now 3.28 um apart and its global-route adjustment drops from 0.31 to 0.05.

Clock tree
----------

On r3 the register tree of ``clk`` reached 6,642 sinks at 2.98 to 3.94 ns (skew 0.958 ns at slow, against 1.279 ns in r2), and ``axi_clk`` 0.415 ns. The pixel input flops at the south pins were clocked 0.649 ns after the mean arrival, over the 0.5 ns that sign-off allows, because one leaf had 1 ns of wire delay. ``repair_clock_nets`` after the tree brought that to 0.471 ns on r3's tree, but on r4's tree it inserted two buffers in one net and left the pixel flops 0.630 ns late. The macro clock lead is 0.812 ns (r3) and 0.976 ns (r4).

Global route
------------

On r3's tree (before repair) global routing ended with 161 overflows (Metal4 84, Metal5 34, TopMetal1 27, Metal2 and Metal3 16), against 512 in r2, at 24% of the resources. They lie in the gap between the gain and line-store columns and east of the FIFO column.

Run r5 to the route
-------------------

Run r5 took its placement through the clock tree and global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, fast (ns)
   * - placement (ideal clocks)
     - -1.911 / -25.27
     - +0.016 (slow)
   * - clock tree, after repair
     - -2.243 / -51.03
     - -0.422 (one scan input, ``u_regs.rejected``)
   * - global route, no repair
     - -4.560 / -321.38
     - -0.831 / -265.81

The register tree of ``clk`` has 6,642 sinks at 3.00 to 4.02 ns at slow (skew 1.015 ns), ``axi_clk`` 0.375 ns, and the macro clock lead is 0.834 ns. The pixel input flops are again the latest, 0.704 ns after the mean. Global routing ended with 112 overflows (Metal4 66, TopMetal1 35, Metal5 7, Metal2 and Metal3 4), 8.35 m of wire.

At global route the worst path is still the offset filter of lane 2, now with a 0.36 pF load on the sample flop (2.2 ns of slew) and a 0.28 pF wire on one NAND3 (3.8 ns of slew), since no repair runs after global routing. The worst hold paths at the fast corner run from the coder lanes' gated clock trees, which hang on the tree's root net and are clocked 1.3 ns ahead of the register tree, into the packer's scan inputs.

Detailed route
--------------

The first detailed route converged where r2's had not (violations after each pass):

.. code-block:: text

   23,858  6,648  6,091  515  166  117  97  65  63  63  31

Antenna repair then found 742 violations and placed diodes, and the router started again from its first pass: 22,752, 1,358, 938 and 135 after the three passes that the flow then allowed. The final route has 135 violations (Metal3 shorts 51, 43 of them with a supply net, Metal2 spacing 33, Metal5 shorts 28, Metal2 shorts 14, Metal4 9) against 10,207 in r2. The flow now gives the router as many passes after the diodes as before them.

Sign-off
--------

The whole sign-off command ran on the r5 GDS in every mode at slow, typical and fast with extracted parasitics (``make signoff``'s command, into ``build/signoff/full``).

.. list-table::
   :header-rows: 1

   * - Item
     - r2
     - r5
   * - Setup, slow (worst, endpoints, TNS)
     - -8.842 ns, 582, -536.7 ns
     - -4.347 ns, 142, -196.3 ns
   * - Hold (worst of slow and fast)
     - -1.143 ns
     - -1.312 ns at slow, 450 endpoints; -0.989 ns at fast, 593
   * - Port-register skew, ``clk`` at slow
     - 1.109 ns
     - 1.344 ns (limit 0.5)
   * - Clock-pin slew at typical
     - 573 ps
     - 299 ps (limit 150), 34 pins
   * - Slew and capacitance, slow
     - 380 and 119 pins
     - 236 and 67 pins
   * - Antenna
     - 5 nets
     - 18 nets
   * - Router violations
     - 10,207
     - 102 at sign-off's own check (70 shorts)
   * - Static IR drop at peak, VDD / VSS
     - 2.38% / 1.69%
     - 1.601% / passes (limit 1.6%)
   * - LVS
     - 224 shorts
     - 25 shorts, from the router violations; the other twelve items pass
   * - Mutants
     - 25 of 30
     - 25 of 30 (the same survivors)
   * - DRC
     - not finished
     - not finished after an hour, when this record was written

``make scan-shift`` passes on the r5 database (eight chains), and ``make clock-report`` passes (utilization 53.2%, register skew 1.015 ns on ``clk``, macro lead 0.834 ns); its skew bound of 1.40 ns only confirms the present tree. ``make grid-report`` was not run, because it reads the sign-off run's report.json, which is written only when DRC ends.

The worst setup path is no longer the offset filter but rate control's bucket update, which runs through a chain of 35 ``rebuffer`` cells that the repair after the clock tree strung on it, and starts from a flop driving 555 fF with 1.74 ns of slew, since no repair runs on the routed nets:

.. code-block:: text

   Startpoint: u_rate_ctrl.line_bits[11]$_DFFE_PN0P_
   Endpoint: u_rate_ctrl.bucket[16]$_DFFE_PN0P_
     7  554.8349    1.7425    1.3356    4.5882 ^ u_rate_ctrl.line_bits[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     1    7.2112    0.0612    0.1548   10.4622 ^ rebuffer16034/X (sg13g2_buf_1)
     ...
     1    3.3420    0.0376    0.1095   14.4727 ^ rebuffer16000/X (sg13g2_buf_1)

The clock tree's step now removes those chains after its setup repair, as the placement step already did. The hold misses are mostly scan inputs (``SCD``) between registers whose clocks differ by more than a nanosecond, and the port-register skew comes from the south edge: the pixel input and coded output registers sit farthest from the clock port on the north edge and are clocked 0.7 to 1.3 ns after the mean arrival. A register tree rooted in the band rather than at the north pin is the next change there.

With the wide landing pads the VDD drop fell from 2.38% to 1.601%, 0.001 points over the bar, at (186.9, 498.6) um, the west end of the band's top row, farthest from the pads at 1/6 of the north edge and 1/3 at mid-height. ``make current-density`` on this run passes Metal2 to TopMetal1 and every via layer (VDD Metal5 at 95.6% of its bar, against 119% in r2, and VSS Metal4 at 40%, against 167%), and fails on Metal1 rails: 3.531 mA/um on VDD at (3195.0, 499.0) um and 1.803 mA/um on VSS at (3180.0, 457.4) um, against 0.7.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` then ran on the r5 database with the sign-off run's parasitics (``FLOW_BUILD=build/flow7eco``, a copy, so that the signed database stayed as it was). ``repair_design`` fixed 609 slew, 68 fanout and 36 capacitance violations (239 buffers, 202 cells resized); setup repair went from -4.089 to -3.918 ns on those parasitics, because buffering failed on the nets of the rebuffer chain (RSZ-0075); hold repair inserted 2,174 delay cells for 2,360 endpoints. The wires of 8,868 nets that touch the 5,915 new, resized or moved cells were destroyed and routed again:

.. code-block:: text

   26,315  3,392  3,010  158  92  36  34  34  19  19  14     (route)
   7,116  629  453  44  33  30  30  28  27  27  27           (after 3 antenna violations got diodes)

The result has 27 router violations and 2 antenna nets. A separate timing session then gave setup -1.076 ns (TNS -35.72 ns) at slow and hold -0.220 ns at slow and -0.138 ns at fast, but that figure has no wire parasitics in it: the session ran ``extract_parasitics``, which fills the database and does not annotate the timer, and read no SPEF (found in run r6). The stage's own closing report, from the incremental global route's estimates, read -8.073 ns. The ECO database has not been through the sign-off command.
