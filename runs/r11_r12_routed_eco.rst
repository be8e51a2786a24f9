Clock edits and repair on the routed database
=============================================

Runs r11 and r12 start from run r9's routed database (the same netlist, placement, tree and route, rebuilt by the committed scripts) and add stages that correct the clock and repair the data paths on the extraction of the routed wires. Run r9 had no repair after routing, and sign-off found setup at -2.163 ns, hold at -0.838 ns, 282 pins over the slew limit and port registers up to 0.849 ns from the mean clock arrival.

Extraction against sign-off
---------------------------

The flow's extraction used the nominal capacitance at every corner, while sign-off scales it by 1.12 at slow and 0.88 at fast (the ``*C_UNIT`` line of its SPEF files). On r9's route the flow read -1.312 ns of setup where sign-off read -2.163 ns. The extraction step now writes a copy a corner with sign-off's scale, and with those copies the flow's timer gives sign-off's figures on r9's route exactly:

.. list-table::
   :header-rows: 1

   * - r9, routed
     - Flow, nominal SPEF
     - Flow, corner copies
     - Sign-off (r9a)
   * - setup, slow (ns)
     - -1.312
     - -2.163
     - -2.163
   * - hold, slow / fast (ns)
     - -0.614 / -0.518
     - -0.838 / -0.441
     - -0.838 / -0.441
   * - slew / capacitance violations
     - 196 / 70
     - 282 / 99
     - 282 / 99

Run r11: one repair round inside the incremental route
------------------------------------------------------

Run r11 split the two clock buffers over the fanout limit and nine leaf nets with high clock slew, then ran ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` between ``global_route -start_incremental`` and ``-end_incremental``, legalized only the new and resized cells, and routed their nets again (1,366 cells, 2,686 nets). Unlike the repair stage of run r6, every other cell stayed where it was. Before routing, the repair reported setup at -0.266 ns and hold met, with 91 slew and 46 capacitance violations left. After routing and extraction:

::

    5_3_eco_extracted slow: setup wns -3.633 tns -365.37 hold wns -0.461 tns -2.08
    5_3_eco_extracted fast: setup wns 2.491 tns 0.00 hold wns -0.363 tns -2.06
    5_3_eco_extracted: 273 slew and 112 capacitance violations

The worst path runs from a stored low-gain offset of lane 2 to the fusion lane's P3 register through a hold buffer (``sg13g2_dlygate4sd3_1``, 0.81 ns) and a ``sg13g2_buf_1`` from the fanout repair that drives 0.60 pF with 3.8 ns of slew. The nets that a repair creates had no parasitics at all during the round (``EST-0027 no estimated parasitics. Using wire load models``), so the repair took both for free. A first run of the same stage without the clock edits gave the same figures before routing and stopped before writing its database.

Two changes followed. The repair round now times new and changed nets on the placement estimate, with the extraction read over it for the rest (``estimate_parasitics -placement``, then ``read_spef`` for each corner). And the clock is corrected in a stage of its own, routed and extracted, so that the repair sees the clock it is repairing against.

Run r12: clock step, then repair
--------------------------------

The clock step gave the offset filter's write gate, whose ``sg13g2_slgcp_1`` drove its 900 um wire with 1.69 ns of slew, a delay cell and a ``sg13g2_buf_16`` beside it. It split the same two root buffers and nine leaf nets as r11, and lifted 120 leaves of the upper tree (the FIFO, packer and coded output registers) whose port registers came more than 0.4 ns before the mean arrival, by 1 to 4 ``sg13g2_buf_2`` repeaters each. It changed 319 cells and routed 425 nets again. On its own extraction, against r9:

.. list-table::
   :header-rows: 1

   * - Routed, flow's corner copies
     - r9
     - r12 clock step
   * - setup, slow (ns)
     - -2.163, TNS -60.0
     - -2.138, TNS -63.1
   * - hold, slow / fast (ns)
     - -0.838 / -0.441
     - -0.482 / -0.372
   * - slew / capacitance violations
     - 282 / 99
     - 263 / 95
   * - latest scan-chain end from the mean (ns)
     - +0.849 (sign-off)
     - +0.455

The router ended the clock step with 21 violations, all shorts between a signal and a supply on Metal2 and Metal3 at the grid's via stacks in the band. Routing the seven nets involved again from their global routes left 28. The clock step ran before two later changes to the shared reroute procedure (below). For its edits both give the same nets to route again, because every net whose pins it changed carries one of its new buffers, and that was not checked by running it again.

The first repair run on the clock step's database stopped inside ``repair_timing -setup`` with ``GRT-0703 No segment was found in the routing that connects to the pin position``. The repair now runs before the incremental route starts, and a pin of every net on a changed cell is connected again once it has started, so that the global router routes those nets. The second got through the repair (setup -0.487 ns, TNS -10.7 ns, hold met at +0.055 ns, 89 slew and 39 capacitance violations, before routing) and then stopped in the router with ``DRT-0206 checkConnectivity error``: the repair had swapped the input pins of 27 gates, which leaves the cells where they were, so their nets kept wires that ended on the wrong pins. The stages now also route again every net whose pins changed, and the repair step saves its database before routing.

The third run of the repair step gave the same figures before routing. It changed 1,313 cells and routed 2,550 nets again. Antenna repair took 25 nets to none in one round. On the final route's extraction, against r9 at sign-off:

.. list-table::
   :header-rows: 1

   * - Routed
     - r9 (sign-off)
     - r12 (flow's corner copies)
   * - setup, slow (ns)
     - -2.163, TNS -57.2
     - -0.549, TNS -9.5
   * - hold, slow / fast (ns)
     - -0.838 / -0.441
     - -0.179 / -0.172
   * - slew / capacitance violations
     - 282 / 99
     - 151 / 57
   * - router violations
     - 35
     - 133

::

    5_4_eco_extracted slow: setup wns -0.549 tns -9.53 hold wns -0.179 tns -0.18
    5_4_eco_extracted fast: setup wns 2.580 tns 0.00 hold wns -0.172 tns -1.27
    5_4_eco_extracted: 151 slew and 57 capacitance violations

Routing got worse. The router left 96 violations after the antenna round, and routing the 12 nets involved again from their global routes left 133 (128 shorts). In the clock step the same step had taken 21 to 28, so it does harm and should go. 59 of the shorts are Metal4 wires of a few read-data nets of the line store (``macro_rdata[25]``, ``macro_rdata[27]``) and one buffer net over the line-store column, against the Metal4 obstructions that the global route stage puts over every macro and against the macros' supply pins. Run r11, which repaired inside the incremental route, left 27 router violations, so the global routes of the changed nets made after the repair are the first suspect.

Sign-off of run r12
-------------------

Sign-off (every check but DRC, then DRC alone) ran on r12's database with fill. It read setup at -0.5485 ns (62 endpoints, TNS -9.52 ns) and hold at -0.179 ns at slow and -0.172 ns at fast, the figures of the flow's corner copies to the picosecond. The antenna check passes, so its pending row no longer holds for this layout. Clock slew at typical passes. The port registers of ``func`` and ``mbist`` lie within 0.5004 ns of the mean arrival, one register (``p0_data[53]``) 0.4 ps over the bar, against 0.849 ns and 128 registers in r9a. In ``capture`` mode 3,821 registers count as port registers, and 116 of them are over, the earliest in rate control at -0.662 ns: the clock step lifted only the port registers of the functional constraints.

The parasitics check failed: 1,214 of 77,301 nets have no parasitics, and they have no wires. They are nets that the repair made (hold buffers, repair buffers) before the incremental route started, which the global router did not know, so they got no guides and the router left them out. Their loads were timed without wire in the flow's report as well as in sign-off's, so r12's timing figures are optimistic on those nets, and r12 is not adopted: the README, the picture and the pending rows stay with r9a.

The routing check found the same 1,214 nets open and 6 shorts between a signal and a supply (r9a: 9), five of them Metal4 wires and vias of the line store's read data at the line-store column. LVS found the 1,214 opens and one short (VDD and VSS with ``u_line_store.macro_rdata[30]``). The static drop on VDD is 1.6178% (r9a: 1.617%), and mutants stay at 25 of 30. DRC on the kit's main rules (65 minutes) found one marker, ``M5.b`` (Metal5 space) at (2741.76, 997.68) um, where the router had left a Metal5 spacing fault between VSS and ``u_line_store.macro_rdata[30]``.

The reroute procedure now looks for nets without wires after the router, gives them guides with a full global route, and runs the router and the antenna rounds again. It no longer routes the nets with violations again from their global routes, which had made both steps of r12 worse.

Run r12b: r12 with its unrouted nets completed
----------------------------------------------

Run r12b takes r12's database through that completion. The full global route ended with congestion, as the first route does (``GRT-0115``), and the router then routed the 1,214 nets and ended with 34 violations, against r12's 133. The antenna round that followed stopped the router with ``DRT-0352 Input route guides are congested``, as in run r8: the antenna repair reroutes globally without leave to congest. The antenna repair in the reroute procedure now has ``-allow_congestion``, and r12b was started again with it. This time the router ended with 34 violations, two antenna rounds took 31 nets to none, and every net has a wire. On the extraction of the completed route:

::

    5_4_eco_extracted slow: setup wns -2.083 tns -47.58 hold wns 0.073 tns 0.00
    5_4_eco_extracted fast: setup wns 2.565 tns 0.00 hold wns -0.038 tns -0.05
    5_4_eco_extracted: 182 slew and 76 capacitance violations

With the repair's nets routed, setup is back near r9's (-2.083 ns against -2.163 ns, TNS -47.6 against -57.2 ns), while hold is nearly met (r9: -0.838 and -0.441 ns). The five worst paths start at one stored high-gain offset of lane 3 and end at the fusion lane's P3 registers, through a hold buffer (``sg13g2_dlygate4sd3_1``) that drives 0.37 pF with 2.3 ns of slew once routed: the repair placed it where its output wire is long, and timed it with r12's estimate. The router's last passes after the antenna rounds left 102 shorts. The procedure that the committed flow runs gives the same commands as r12b's completion, but r12's database was made with the older copy described above, so r12b is not what a clean rebuild gives.

Sign-off of run r12b against r9a:

.. list-table::
   :header-rows: 1

   * - Check
     - r9a
     - r12b
   * - slack
     - setup -2.163 ns (134 endpoints); hold -0.838 ns slow, -0.441 ns fast
     - setup -2.0825 ns (149 endpoints, TNS -46.7 ns); hold -0.038 ns fast (23 endpoints), -0.0037 ns typical (3, ``pix_data[16]``)
   * - clocks
     - functional port registers 0.849 ns from the mean (128 over); 11 pins over 150 ps of clock slew at typical
     - functional port registers within the bar; ``capture`` port registers 0.669 ns (115 of 3,821 over); one pin at 150.48 ps (``cod_data[62]``)
   * - electrical, slow
     - 282 slew, 99 capacitance, 2 fanout
     - 182 slew, 74 capacitance, none over fanout
   * - antenna
     - 23 nets
     - none (the pending row then fails the check, since nothing fails under it)
   * - routing
     - 9 shorts
     - 4 shorts, Metal4 and Via4 of the line store's read data at the line-store column
   * - LVS
     - 2 shorts
     - 2 shorts, VDD and VSS with line-store read-data nets
   * - IR drop, VDD
     - 1.617%
     - 1.6218%
   * - parasitics
     - pass
     - pass

DRC on the kit's main rules, in a run of its own, is clean (59 minutes; r12 had one Metal5 spacing marker). Mutants stay at 25 of 30. Lock, design, bench, coverage, gatesim, size, equivalence, RTL, structure, crossings, placement, macros, grid, power, corners, parasitics, SDC, constraints, exceptions and goals pass, as in r9a. r12b is better than r9a on every timing and electrical item and on antennas and routing shorts, and slightly worse on IR drop. It is still not adopted, because it cannot be rebuilt from the committed scripts (see above); the next run rebuilds it with them.
