# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Routed design, run r17b: the pipeline in the south band, Metal5 in red, TopMetal1 in blue](runs/layout.png)

The design is **not signed off**. The RTL was frozen at commit 905c282 and changed once since, at commit 681215d, which gives the offset IIR update a pipeline stage of its own (see the specification, section RTL freeze). Run r17b is the layout that the committed scripts build: the route, a clock step on the routed tree's extraction, and three repair rounds for slew, load, setup and hold, each on the extraction of the wires before it with the constraints read again over it. Sign-off ran on it in every mode. Hold is met in every mode and corner, the static drop passes on both rails, DRC on the kit's main rules is clean (its extra rules are left out, as at a release), antennas pass and mutants reach their bar. Setup misses by 0.371 ns at 28 endpoints, 87 pins are over the slew limit at slow, one port register is 7 ps over its skew bar, 20 routing shorts join signals to the supplies, and the Metal1 rails exceed their current-density bar at 1.25 times peak. Every open item stands in `signoff/pending` with its figure and cause.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | -0.371 ns, 28 endpoints, TNS -3.62 ns (sign-off, extracted) | r17b |
| Setup after placement and clock tree | slack >= 0 | -0.000 ns placed, +0.042 ns after the clock tree | r9 |
| Hold, slow and fast, every mode, 50 ps uncertainty | slack >= 0 | met in every mode and corner, +0.044 ns at fast (sign-off) | r17b |
| Port registers within 0.5 ns of the mean clock arrival | <= 0.5 ns | 0.507 ns at one register in func and mbist, 8 registers over in capture (sign-off) | r17b |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 0.965 ns on the final database with sign-off's extraction (`make clock-report`); 1.231 ns after the clock tree | r17b |
| Register clock skew | at most 1.0 ns, from the port-register bar | 1.258 ns on `clk` at slow, 1.079 ns at fast (`make clock-report`, sign-off's extraction) | r17b |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`) | bench `test=workload` |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench, all runs |
| Logic cells | about 31,000 | 54,672 at `COEF_WIDTH` 10 (sign-off) | r9 |
| Utilization | 53% | 54.0% (final database, `make clock-report`) | r17b |
| Aspect ratio | about 2:1 | 2.00:1 (frozen core 4067.52 x 2033.64 um) | r9 |
| Static IR drop a rail at peak | <= 1.6% | 1.494% on VDD, 0.973% on VSS (sign-off); 1.87% and 1.22% at 1.25 x peak against 2% (`make grid-report`) | r17b |
| Current density at 1.25 x peak | <= 70% of the LEF limit | Metal1 rails 2.319 mA/um on VDD against 0.7 (fail); Metal2 to TopMetal1 and every via pass, VDD Metal5 at 97.0% of its bar (`make current-density`) | r17b |
| Routing | no violation | 142 router violations; sign-off's check 20 shorts to the supplies, 16 on Metal3 in the band | r17b |
| DRC and LVS | clean | DRC clean on the kit's main rules, extra rules left out as at a release (sign-off, 19 minutes); LVS 1 short (VDD and VSS with a signal, at a routing short in the band) | r17b |

Runs are recorded in [runs/](runs/README.rst). Figures marked sign-off come from `signoff run signoff/larch_hdrc.toml --record` on the r17b layout, unless the row names another run, run as two invocations (DRC on its own, because the kit's deck takes up to an hour at this size), and `runs/signoff.csv` holds them; the rest come from the flow's own reports and the project's checks on the same layout. Run r17b's layout is what `make gds` builds from the committed scripts; the stages before its third repair round were run as runs r15 and r17 and not repeated in one piece from a clean checkout.

## Tools

The project needs the tools installed on its build machine: `signoff` (the project's sign-off command), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 PDK in `$PDK_ROOT` and the OpenROAD flow platform files in `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: `signoff` on lock, design, bench, coverage and mutants |
| `make model` | Reference model self-checks and a check that the generated cases are current |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make place` | Synthesis, floorplan, scan, grid, placement and repair into `build/flow/` |
| `make ci-flow` | The flow through placement with its checks, the floorplan and scan check, early sign-off and the four-state simulation |
| `make cts`, `make route`, `make eco`, `make route-report`, `make gds` | Later stages of the flow. `make eco` corrects the clock tree and then repairs slew, load, setup and hold in three rounds, each on the extraction of the routed wires before it, routing again only what changed; `make route-report` reports timing and slew on the repaired layout's extraction, with sign-off's capacitance scale at each corner |
| `make signoff` | Every stage to GDS, the whole sign-off run into `build/signoff/full/` and the project's own checks |
| `make checks` | Scan shift through every chain on the final netlist, clock report, current density and the grid report, each first rejecting its bad case |
| `make four-state` | Icarus run in which no control output is unknown after reset |
| `make handoff` | Abstract LEF, netlists, SPEF, SDC of each mode and Liberty models of the final layout |

CI runs `.ci/run`, which calls `make model`, `make test` and `make ci-flow`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes and the design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench and the four-state bench |
| `model/` | Bit-exact reference model, stream decoder and case generator |
| `tests/cases/` | Generated test cases and the floorplan check's bad case |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Tcl flow, one script a stage, driven by `flow/flow.mk` |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Run table, run records, pictures, and `signoff.csv`, the main sign-off figures as written by `signoff run --record` |
