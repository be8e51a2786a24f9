Rail current and a rebuild from synthesis
=========================================

Metal1 rail current
-------------------

On run r21g the project's current-density check failed on the Metal1 rails only, at 1.072 mA/um on VDD and 1.032 mA/um on VSS at 1.25 times peak against 0.7. The worst VDD item is a 2.97 um piece of the rail at the top of the band, and the pieces on either side of it carry almost nothing:

::

    Metal1,3236.3100,498.9600,Metal1,3236.5700,498.9600,3.607e-06
    Metal1,3236.5700,498.9600,Metal1,3236.8300,498.9600,3.772e-04
    Metal1,3236.8300,498.9600,Metal1,3239.5350,498.9600,3.772e-04
    Metal1,3239.5350,498.9600,Metal1,3239.7950,498.9600,5.774e-07

No other element of ``VDD.current.csv`` ends at (3236.57, 498.96) or (3239.535, 498.96), so the listed currents do not balance there. The instance voltages show a 0.31 mV step across the piece (1.189184 V at 3238.08 um, 1.188871 V at 3239.52 um) with flat voltages on both sides. The piece runs from the last VDD stub of ``u_out_fifo.buffer_data[0][15]`` (an ``sg13g2_sdfrbpq_1`` at 3220.80 um, stub at 15.77 um in the cell) to the first stub of ``cod_data[15]`` (at 3238.56 um, stub at 0.975 um). 168 rail pieces of VDD carry more than 0.2 mA in the file, and the worst VSS item has the same form (0.363 mA at (717.66, 495.18) um).

Cause. The IR tool that sign-off's ir check runs gives each cell terminal one node and joins it to a node in every rectangle of the cell's supply pin at 1 milliohm. The supply pin of a flop is the rail rectangle over the cell's width and six stubs that run down into the cell, so the tool shorts the rail from the first stub to the last, and the current of the row runs through the cells' terminals. The tool writes no current for connections to a terminal. The rail pieces between one cell's last stub and the next cell's first then carry the row's current alone, and these are the items that the check judged. In the layout the stubs join the rail only where they meet it, so the rail under a cell is an ordinary 0.44 um wire. The tool's static drop is slightly optimistic for the same reason.

Fix. The current-density item keeps its pending row with a ``tool:`` reason, and a check of the project's own stands in for the rails (``make rail-current``, ``scripts/rail_current.py``). It solves each rail as a line of Metal1 between its via stacks. Each standard cell's power from sign-off's power run is drawn at its pin on the nearest rail, and the current between two stacks is the cells' share plus the current that the tool's voltage difference between the stacks drives along the rail. The bad case, a 200 um rail fed at both ends with one 1.2 mW cell in the middle, fails at 1.42 mA/um. The grid report adds the worst drop inside a span, below the line between its stacks, to sign-off's worst drop.

.. list-table::
   :header-rows: 1

   * - Run r21g, 1.25 x peak
     - VDD
     - VSS
   * - Metal1 in sign-off's current file (``make current-density``)
     - 1.072 mA/um at (3236.7, 499.0)
     - 1.032 mA/um at (717.7, 495.2)
   * - Metal1 rails between their stacks (``make rail-current``)
     - 0.382 mA/um at (3342.8, 2003.4)
     - 0.324 mA/um at (642.8, 2007.2)
   * - Drop inside a span
     - 1.24 mV
     - 1.07 mV
   * - Worst drop with the span drop added (``make grid-report``), against 2%
     - 1.56%
     - 1.37%

The worst rail current is in the north strip next to the landing pads, where a rail with no cells between two stacks carries 134 uA at peak because the stacks differ by 4.7 mV. In the band the worst span carries 69 uA of through current and 48 uA of its own cells. Not checked: the stand-in takes the tool's voltages at the stacks, which the shorts under the cells also lower slightly, and it was compared with no other solver.

Run r22: synthesis to GDS in one pass
-------------------------------------

Run r21g had been assembled from the stage databases of runs r20, r20b and r21d, each made by the committed scripts of its day. Run r22 runs ``make gds`` from an empty build folder on a copy of commit d9e5bba's files, at 8 threads, in 3 hours 5 minutes. Every stage up to the first pass of the last round gives the figures of the runs it repeats (placement +0.007 ns, after the clock tree +0.012 ns, global route overflow 39, no router violation, ``5_7_eco: 94 cells sized up, setup wns 0.045 ns on the extraction``). The second pass ends slightly better than r21g's:

::

    5_8_eco: 23 cells sized up, setup wns 0.046 ns on the extraction
    5_8_eco_extracted slow: setup wns 0.042 tns 0.00 hold wns 0.039 tns 0.00
    5_8_eco_extracted fast: setup wns 2.495 tns 0.00 hold wns 0.034 tns 0.00

Sign-off ran on it as one invocation of every check (``signoff run signoff/larch_hdrc.toml -j 10 --record``, DRC included), in 23 minutes, with nothing else on the machine:

::

    PASS  mutants      2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  lvs          13 of 13 items passed, 1352 s
    SIGNOFF PASS larch_hdrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off
     - r21g (separate runs)
     - r22 (one run)
   * - Setup, worst item (every mode)
     - +0.038 ns
     - +0.043 ns (recovery of ``rst_n`` at ``u_ratio.hg_high[7]`` in capture)
   * - Worst setup path, ``func``, ``capture`` and ``mbist`` at slow
     - 
     - +0.134 ns, ``cfg_iir_shift[0]`` to ``u_black.u_offset_ram_2.wdata[23]``
   * - Worst setup path, ``shift`` at slow
     - 
     - +24.07 ns, ``axi_awvalid`` to ``reg_addr[14]``
   * - Hold, every mode
     - +0.034 ns
     - +0.034 ns at fast, ``u_line_store.macro_rdata[33]`` to ``g_coder[2].u_lane.up_center[1]``; +0.039 ns at slow, ``g_fusion[0].u_lane.p8_blend[10]`` to a scan input of lane 1
   * - Mutants
     - 83.3% (proof of mutant 33 stopped)
     - pass
   * - Cell area
     - 1,200,560 um2
     - 1,200,550 um2
   * - Power at the peak workload
     - 204.9 mW
     - 204.9 mW

The project's checks on r22 (``make -k checks four-state``) give r21g's figures again: scan shift passes on all eight chains, the clock report gives 0.993 ns of ``clk`` skew, 0.179 ns on ``axi_clk`` and a 0.882 ns macro lead, rail current and the grid report pass, four-state passes, and current-density fails on the Metal1 rails in sign-off's current file as above. Every check first rejected its bad case.

Density without fill
--------------------

The kit's density rules were run afterwards on r22's GDS as it stands, with no fill (``run_drc.py --density_only``, 35 minutes, single-threaded in the local-density windows). Every metal layer is below its global minimum, as a layout without fill must be, and so is Activ:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Bar
     - Local windows below minimum
   * - Activ
     - 31.52%
     - 35 to 55%
     - 
   * - GatPoly
     - 23.57%
     - at least 15%
     - 
   * - Metal1
     - 24.97%
     - 35 to 60%
     - 23
   * - Metal2
     - 19.46%
     - 35 to 60%
     - 31
   * - Metal3
     - 22.50%
     - 35 to 60%
     - 29
   * - Metal4
     - 21.82%
     - 35 to 60%
     - 31
   * - Metal5
     - 18.65%
     - 35 to 60%
     - 49
   * - TopMetal1
     - 22.73%
     - 25 to 70%
     - 

The tool's summary line reads ``Violated rules are : {'AFil.g', 'TM1.c', 'M4.j', 'M4Fil.h', 'M5Fil.h', 'M3.j', 'M3Fil.h', 'M5.j', 'M1Fil.h', 'M2Fil.h', 'M1.j', 'M2.j', 'TM2.c'}``. TopMetal2 (``TM2.c``, 0%) belongs to the chip. No maximum is exceeded, so fill at the chip level can reach every bar.

Not done: the kit's extra DRC rules were not run. The kit's fill script was tried on r21g's GDS as a probe and was stopped by the machine at 42 GB of memory after 13 minutes in its Activ and GatPoly step, so the GDS has no metal fill.
