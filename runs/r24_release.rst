Release 1.0
===========

Run r24 is ``make signoff`` on a clean clone of commit dd631ab with an empty build folder, at the pinned 8 threads, from an empty home folder. It took 175.6 minutes of wall time, synthesis to the project's checks, and ended with exit status 2, because the project's current-density check fails on the Metal1 rails in sign-off's current file, the open item below.

The flow repeats run r23b exactly: the final DEF is byte for byte r23b's, and the committed views equal the rebuilt ones (the GDS differs only in its header's time stamp).

::

    5_7_eco: 62 cells sized up, setup wns 0.008 ns on the extraction
    5_8_eco: 14 cells sized up, setup wns 0.013 ns on the extraction
    5_8_eco_extracted slow: setup wns 0.012 tns 0.00 hold wns 0.060 tns 0.00
    HANDOFF PASS: larch_hdrc.lef with 371 signal pins, two netlists, SPEF, four mode SDC files, slow, typical and fast models

The whole sign-off inside ``make signoff``, and ``signoff run signoff/larch_hdrc.toml -j 6 --release`` once on the same build, both give the same verdict. The record check compares the run's figures with ``runs/signoff.csv`` (run r23b) and passes:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1459 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=204.89 period_ns=10 setup_slack_ns=0.011307 hold_slack_ns=0.036144 timed_endpoints=89103 exceptions=10 excepted_endpoints=0
    SIGNOFF PASS larch_hdrc: 31 passed; not applicable: frozen, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: nothing fails under the pending row larch_hdrc:mutants:all in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - Figure
     - README (r23b)
     - r24
   * - Setup, worst item
     - +0.011 ns
     - +0.011 ns
   * - Hold
     - +0.036 ns
     - +0.036 ns
   * - IR drop, VDD and VSS
     - 1.17%, 1.02%
     - 1.17%, 1.02%
   * - Power at the peak workload
     - 204.9 mW
     - 204.9 mW
   * - Scan enable from ``scan_en``, slow
     - setup +21.3 ns, hold +1.18 ns
     - setup +21.3 ns, hold +1.18 ns
   * - Rail current (Metal1, stand-in)
     - 0.382, 0.324 mA/um
     - 0.382, 0.324 mA/um
   * - Clock report
     - skew 0.996 ns, lead 0.832 ns (sign-off's extraction)
     - skew 0.748 ns, lead 1.232 ns (wire estimates)

The project's checks in the run pass as on r23b (scan shift on eight chains, four-state, rail current, grid report), and current density fails on the Metal1 rails as on r23b. The clock report is the one difference: ``make signoff`` did not pass it sign-off's extraction, so it timed the tree on wire estimates. Both readings pass. The Makefile now hands it the slow corner's extraction of the sign-off run, as the README's figures were made.

Open at the release, each in ``signoff/pending`` with a reason that starts with ``tool:``: the mutants proof of mutant 33 (passed in this run) and the Metal1 rail currents in sign-off's current file (``make rail-current`` stands in and passes). The GDS has no fill.
