Clean rebuild and the route repair stage
========================================

Runs r30 and r31 are ``make signoff`` on two clean clones of commit b47863a, each with an empty build folder and an empty home folder at 8 threads, the second started 26 minutes after the first. Both ended with one router short that the flow had let through to GDS. Run r32 restarts on r30's last repair pass with a new route repair stage (commit c449e48) and is the layout that the views, the README and ``runs/signoff.csv`` now describe.

Determinism
-----------

r30 and r31 came out the same. Their databases after every stage, 6_final included, and their Liberty models are equal byte for byte. Their SPEF files differ only in the ``*DATE`` line, and their GDS files only in the time stamps of the library and structure records (522 structures). Sign-off on r31, run after r30's Liberty models had been committed to ``views/``, passed its rebuilt check (``PASS  rebuilt      4 of 4 items passed``) and its record check against r28's figures. Up to detailed routing r30 is also byte for byte the same as run r29 (a clean rebuild of ab01e53). The clock step orders its capture-flop edits by name since commit 9df4ca7, so from there on r30 differs from r29 and r28, and its Liberty models differ from r28's in 28 to 43 constraint entries a corner (the five that sign-off lists for each corner by 0.004 to 0.018 ns). The abstract LEF is unchanged.

Router short
------------

Both clean rebuilds failed sign-off on routing and LVS with the same short:

::

    FAIL  routing      4 of 6 items passed
            fail shorts: 1 shorts: VDD to net7572 on Metal4 at 1299.840 90.720 um
    FAIL  lvs          12 of 13 items passed
            fail shorts: 1 shorts: VDD [_104800_/VDD (1832.40, 323.19)] with net7572 [fanout7580/X (1274.40, 141.75)]

``net7572`` is a scan-enable branch to eight flops of the ratio unit. The router took it vertically on Metal4 from y = 85.26 to 95.34 um at x = 1299.84 um, through the VDD via stack that joins the Metal1 rail at y = 90.72 um to the TopMetal1 stripe above it (its Metal4 pad spans x = 1297.27 to 1302.89 um). The short first appears in the last round's first pass, which left 8 violations (18 after the third repair round, on other nets). Each later pass reduced the count, but its router gave up on this one in its stubborn-tile iterations and reported it:

::

    5_9_eco:   [INFO DRT-0199]   Number of violations = 1.
               Viol/Layer      Metal4
               Short                1

The flow read the count only to pick nets for the next pass, and the third pass was the last, so 6_final and the GDS carried the short. Commit c449e48 adds a stage, ``5_10_repair``, before the fill. It takes the wires off every signal net that passes within 3 um of a violation that the last pass left, routes them again from new guides, doubles the window for each further round up to three, and stops the flow with an error if a violation or an unrouted net remains. On r30's last pass one round was enough:

::

    5_10_repair: 1 router violations in 5_9_eco
    5_10_repair: round 0, 25 nets within 3.0 um of a violation routed again
    [INFO DRT-0199]   Number of violations = 0.
    5_10_repair: no router violations after 1 rounds

That run never reached the stage's errors. ``make repair-bad`` (commits 5d0a1b1 and f5faedd) gives the stage two bad cases made from r32's ``5_9_eco``. ``tests/cases/repair_unrouted.tcl`` takes the wires off one two-pin signal net and lists no violation. ``tests/cases/repair_blocked.tcl`` puts routing obstructions on Metal2 to TopMetal1 over the nand2 cell nearest the core's centre and lists a violation there. The target, at 4 threads beside another run, took 65 minutes and passed, because the stage stopped on each case as required:

::

    Error: route_repair.tcl, 97 5_10_repair_unrouted: 1 nets without wires after the router
    route repair stops on the unrouted case
    5_10_repair_blocked: round 0, 15 nets within 3.0 um of a violation routed again
    5_10_repair_blocked: round 1, 87 nets within 6.0 um of a violation routed again
    5_10_repair_blocked: round 2, 332 nets within 12.0 um of a violation routed again
    Error: route_repair.tcl, 85 5_10_repair_blocked: 54 router violations left after 3 rounds
    route repair stops on the blocked case

Sign-off
--------

Run r32 is r30's build folder with the stages from ``5_10_repair`` on made again by the scripts of commit c449e48, then ``make handoff``. Its Liberty models went into ``views/``. ``signoff run signoff/larch_hdrc.toml -j 8 --record``, out ``build/signoff/r32``:

::

    PASS  routing      6 of 6 items passed, 918 s
    PASS  lvs          13 of 13 items passed, 1344 s
    OPEN  mutants      1 of 2 items passed, 1180 s
    SIGNOFF OPEN larch_hdrc (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The mutants bar reads 83.3%, because mutant 33's proof was cut off again, as in the sign-off of r30 and r31. It stands under its ``tool:`` row. The kit's extra DRC rules, left out of the configuration as at a release, pass on r32's GDS in a DRC run of their own (a second project root with ``extra_rules = true``, ``--only drc -j 4``, 4,868 s). Density was not checked, since the GDS has no fill.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r28
     - r30 and r31
     - r32
   * - Setup at slow
     - +0.055 ns
     - +0.051 ns
     - +0.051 ns
   * - Hold at fast
     - +0.036 ns
     - +0.041 ns
     - +0.041 ns
   * - Port skew, capture and func
     - 0.480, 0.476 ns
     - 0.485, 0.480 ns
     - 0.485, 0.480 ns
   * - Router violations
     - 0
     - 1
     - 0
   * - Routing, LVS
     - pass
     - fail (one short)
     - pass
   * - Cell area
     - 1,197,568 um2
     - 1,197,515 um2
     - 1,197,515 um2
   * - Power at typical
     - 206.4 mW
     - 206.4 mW
     - 206.4 mW

Clean rebuild of the route repair stage
---------------------------------------

Run r33 is ``make signoff`` on a clean clone of commit 6d92365 with an empty build folder and an empty home folder, at 8 threads (193 minutes, about two hours of them beside runs of 4 threads). Its 25 databases, from synthesis to ``6_final``, the DEF, the abstract LEF and the three Liberty models are equal to r32's byte for byte, and its GDS differs only in the time stamps of the library and its 522 structures. The repair stage took the same single round:

::

    5_10_repair: 1 router violations in 5_9_eco
    5_10_repair: round 0, 25 nets within 3.0 um of a violation routed again
    5_10_repair: no router violations after 1 rounds

Its sign-off (out ``build/signoff/full``, without ``--record``) passed the rebuilt check against the committed views and gives the same verdict as r32:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 960 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    SIGNOFF OPEN larch_hdrc (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults

Every figure in its ``report.json`` equals r32's except the bench's simulation time. The lock check is not applicable there because a clone outside the project's folder has no locked limits beside it; ``signoff lock`` in the project's checkout passes. The project's checks that ``make signoff`` runs afterwards give r32's figures: scan shift through 8 chains, four-state, clock report (lead 0.938 ns at FIFO macro 0, skew 0.902 and 0.274 ns), rail current (0.415 and 0.328 mA/um), the grid report (equal to ``views/grid_report.rst`` but for the run named in it) and the scan-enable report pass. Current density fails on the Metal1 rails (1.024 and 1.038 mA/um), as it does under its ``tool:`` row, so ``make signoff`` ends with an error from make after the sign-off's OPEN verdict.

Rebuild on a replaced build machine
-----------------------------------

Run r34 is ``make signoff`` on a clean clone of commit 1195e2b, with an empty build folder and an empty home folder, at 8 threads, on a build machine that had replaced the one of r30 to r33 and held none of their results. It took 269 minutes, about 50 of them beside mutants runs of 4 jobs. The earlier databases were gone, so it was compared with what the project commits. The abstract LEF and the three Liberty models equal the committed views, which are r32's, byte for byte, and the grid report differs from the committed one only in the name of the run. No database, DEF or GDS is committed, so those were not compared. The repair stage took the same single round of 25 nets, and global routing the same overflow of 51. Sign-off gives the same verdict:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1062 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    SIGNOFF OPEN larch_hdrc (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, levels, faults

Its 13 figures in the form of ``runs/signoff.csv`` equal r32's to the six digits written there (setup +0.05082 ns, hold +0.040851 ns, 206.416 mW, 54,462 logic cells). The project's checks give r32's figures: scan shift through 8 chains, four-state, clock report (lead 0.938 ns at FIFO macro 0, skew 0.902 and 0.274 ns), rail current (0.415 and 0.328 mA/um), grid report and scan-enable report (setup 23.0 ns, hold 1.01 ns slow and 0.29 ns fast) pass. Current density fails on the Metal1 rails (1.024 and 1.038 mA/um) under its ``tool:`` row, so ``make signoff`` ends with an error from make after the OPEN verdict.

Not done
--------

The mutants bar stays open under its ``tool:`` row, and current density on the Metal1 rails under its own, so the layout is not signed off. The kit's extra DRC rules were run on r32's GDS and not on r34's.
