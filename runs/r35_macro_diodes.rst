Diodes at the macro pins
========================

The SRAMs' LEF abstracts give each input pin a gate area of 0.20085 um2 and only part of the macro's own wire behind it, so ``check_antennas`` and sign-off's antenna check pass nets whose cumulative metal over the real gate area breaks the kit's rule. The kit's antenna deck passes most of them too, because it counts a diode or driver on any metal of the net, even one that only a higher metal joins. ``make antenna-strict`` runs a copy of that deck in which a diode or driver counts only from the level that joins it, and fails above a ratio of 220. Measured on the GDS of commit a19d1e6 with the macros' own metal and gates, three nets broke the limit of 200: ``u_out_fifo.u_fifo_ram_2.u_macro/B_ADDR[7]`` at 260 on Metal4, ``u_out_fifo.u_fifo_ram_3.u_macro/A_BIST_ADDR[7]`` at 256 and ``u_line_store.u_line_ram_0.u_macro/A_BIST_ADDR[9]`` at 239 on Metal3.

Commit 8938ad9 puts an ``sg13g2_antennanp`` at every macro input and beside every cell input that a macro output drives, 4,898 pins in all. The tree stage places them ahead of its repair, outside the halo under each macro pin, and legalizes them with the rest. The clock step and each repair round add a diode wherever their edits leave such a pin without one of its own within 120 um (28 at the clock step, 27 in the first repair round and 7 in the second of run r35).

Runs
----

Run r35 is ``make signoff`` in the project's checkout on commit 8938ad9, from the tree stage on, at 8 threads. Synthesis, floorplan and placement were made by the same scripts in the same build folder. Run r35a is ``make gds`` of commit a19d1e6 in a clean clone on the same machine, at 8 threads, with the databases from synthesis to global placement copied from an earlier build in r35's folder, whose scripts for those stages are the same. r35a was stopped in its second repair round to free the cores for the strict checks, and r35 in its third (``5_6_eco``), because neither could reach GDS and sign-off within the session that ran them. The clock step's database of each (``5_3_clock``, the first that is fully routed after the tree corrections) was written as DEF, streamed with ``flow/stream.py`` and judged by ``scripts/antenna_strict.py`` at 4 threads (1,407 s for r35a, 1,444 s for r35). These layouts have no fill and not the repair rounds' edits. r35's database after its second repair round (``5_5_eco``) was judged the same way (1,392 s) and gives the same four shapes with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35a (a19d1e6)
     - r35 (8938ad9)
   * - Tree stage, setup and hold at slow on placement estimates
     - -0.051 and +0.019 ns
     - -0.051 and +0.019 ns
   * - Global route overflow
     - 51
     - 62
   * - Diodes from the route stage's antenna repair
     - 1,961
     - 1,629
   * - Gate shapes at a ratio of 200 or more (strict copy)
     - 27
     - 4
   * - Gate shapes above 220 (failing)
     - 6, on three nets
     - 2, on one net
   * - Largest ratio
     - 255.35
     - 252.17

On r35a the failing gates lie inside ``u_fifo_ram_3`` at (3598.5, 1416.1) and (3550.6, 1416.1) um, at 255.35 and 255.32, and inside ``u_line_ram_0`` at (2788.4, 557.2) um, at 237.61. The third net measured on a19d1e6's final GDS (``u_fifo_ram_2``'s ``B_ADDR[7]``) is not among them at this stage, before the repair rounds. On r35 both FIFO nets pass and the ``u_line_ram_0`` gate remains:

::

    Ant.b_Metal3 at (2788.395,557.205;2788.525,558.190) sum_m1_m3 252.17 cell larch_hdrc
    ANTENNA-STRICT FAIL: 10 items on 2 shapes fail (Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2), 10 stand, largest Ant.b ratio 252.17

The gate is above the pin ``A_BIST_ADDR[9]`` (net4245) at x = 2788.9 um. On r35 the net's driver, ``wire4253`` (``sg13g2_buf_8`` at 2615.6, 493.4 um), feeds a Metal3 trunk along y = 501.5 um to x = 2791.3 um, from where a Metal2 stub rises to the pin. The diode ``diode_4_cts_2431`` was legalized at (2814.4, 496.9) um, 25 um east of the pin and 17 um below it, because the first row under the pin is full (``load_slew3909``, an ``sg13g2_buf_8``, stands at 2784.0 to 2790.2 um). The router reached the diode with a Metal3 branch that ends in a Metal4 jog, and the driver's end of the trunk also has a Metal4 jog, so at the Metal3 level neither joins the pin's side, which holds about 180 um of Metal3. The neighbouring pin ``A_ADDR[9]`` (net1213) has its driver 20 um away, joined on Metal3, and passes.

On r35's route stage (``5_route``, before the clock step) the strict check fails 43 gate shapes, up to 858.66, all but the ``u_line_ram_0`` gate in standard cells (the largest in ``_155220_``, a ``sg13g2_nand2_1`` on ``net6104`` and ``u_line_store.macro_rdata[49]``). The route stage's own ``check_antennas`` leaves 18 nets there, and the clock step's antenna rounds repair them, so they are gone from its database.

The fourth shape on r35 stands at 200.79 and is not on a macro net: the ``D`` or ``SCD`` input of ``g_fusion[0].u_lane.p3_coef_hg[4]`` at (466.9, 273.4) um.

Diode placement
---------------

At the tree stage, 1,590 of the 4,898 diodes were legalized 30 to 120 um from their pins (1,453 macro pins and 63 cell inputs 30 to 60 um away, 74 macro pins 60 to 120 um), because the rows under the macros' pins are full of the flops held there and of repair buffers. After the clock step every pin had a diode within 120 um, the farthest at 103.9 um. A diode that far away is joined on whatever layer the router takes to it, which the net above shows to be not enough.

A probe that moved ``diode_4_cts_2431`` under its pin on r35's clock step and legalized it again was stopped, because legalization put it back where it was: no site under the pin was free.

Probe r35p: diodes under the pins from global placement
--------------------------------------------------------

Probe r35p, not in the flow, creates the diodes of the macro inputs before global placement, each in the first free site of the rows under its pin with a site left on either side, and holds them there during global placement only. Legalization of held diodes failed the placement padding check (1,121 cells, then 1,089 with the spare sites), so in the probe they are released after global placement. The diodes of the 46 macro clock pins were taken out of the placement database before the tree stage, because the tree builder crashed on them (``instance diode_pin_104 has no output pin`` in ``balanceMacroRegisterLatencies``). Of 4,898 pins, 2,017 got a diode this way. The tree stage then added 3,676, since pins on tie nets and many of the reserved ones ended on nets of their own after the tie and load repairs, and 129 pins were left without a diode within 120 um. Global route overflow was 81.

On the route stage's database the strict check fails 42 gate shapes (43 on r35), up to 507.88 (858.66), of which one is inside a macro: ``u_line_ram_1`` at (2782.9, 958.4) um, at 352.89, on ``A_BIST_ADDR[3]`` (``net4008``). The released diodes were legalized two to five rows under their pins and up to 10 um aside (that pin's diode at 2792.8, 890.0 um, 25 um under the pin), and the net's driver is about 425 um south in the band. The ``u_line_ram_0`` net that fails on r35 passes.

On the clock step's database of r35p (written as DEF, streamed with ``flow/stream.py``, no fill) the strict check passes, at 7 threads::

    ANTENNA-STRICT PASS: 0 items fail, 50 Ant.b items up to 220 stand, largest Ant.b ratio 200.38

The clock step added 129 diodes at macro pins and at the cells that macros drive, and its antenna rounds inserted 42 and then 7 diodes. The probe was stopped in its first repair round (``5_4_eco``).

Not done
--------

- Neither run reached GDS, sign-off or the project's checks; the strict check has not been run on a final layout of either flow. The committed views, ``runs/signoff.csv`` and the figures of the README remain those of run r32, whose flow has no diodes at the macro pins.
- The failing net of r35 is not mended in r35's flow. The probe shows that diodes released to legalization do not stay under their pins, though its clock step's database passes the strict check. The flow that keeps the diodes fixed under their pins is run r36's.
