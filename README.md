# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Routed design, run r21g: the pipeline in the south band, Metal5 in red, TopMetal1 in blue](runs/layout.png)

The design is **not signed off**. The RTL was frozen at commit 905c282 and changed once since, at commit 681215d, which gives the offset IIR update a pipeline stage of its own (see the specification, section RTL freeze). Run r21g is the layout that the committed scripts build: the route, a clock step on the routed tree's extraction, three repair rounds for slew, load, setup and hold on the extraction of the wires before each, and a last round, run twice, that times on the extraction alone (carry chains of the ratio unit drawn together, cells sized, connections taken round the landing pads, buffers for pins over a limit, drivers of pins near a limit sized up, slow clock leaves copied). Sign-off ran on it in every mode and every check of the layout passes: setup (+0.038 ns) and hold (+0.034 ns) in every mode and corner, slew and load, clocks, routing, DRC on the kit's main rules (its extra rules are left out, as at a release), LVS, antennas and the static drop. Mutants fell short of their bar in that run because one equivalence proof did not finish (a flaky result, see below). Of the project's own checks, scan shift, four-state, the clock report and the grid report pass, and the current-density check fails on the Metal1 rails at 1.25 times peak in sign-off's current file. That file's rail figures come from the IR tool's model of a cell's supply pin, which shorts the rail under each cell, so the rails are also solved on their own between their via stacks (`make rail-current`, 55% of the bar on VDD), which stands in for them while the item stays pending. Every open item stands in `signoff/pending` with its figure and cause.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | +0.038 ns in every mode (sign-off, extracted) | r21g |
| Setup after placement and clock tree | slack >= 0 | +0.007 ns placed, +0.012 ns after the clock tree | r20 |
| Hold, slow and fast, every mode, 50 ps uncertainty | slack >= 0 | met in every mode and corner, +0.034 ns at fast (sign-off) | r21g |
| Port registers within 0.5 ns of the mean clock arrival | <= 0.5 ns | met in every mode (sign-off) | r21g |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 0.882 ns at FIFO macro 0 on the final database with sign-off's extraction (`make clock-report`); 1.233 ns after the clock tree (r20) | r21g |
| Register clock skew | at most 1.0 ns, from the port-register bar | 0.993 ns on `clk` and 0.179 ns on `axi_clk` at slow (`make clock-report`, sign-off's extraction) | r21g |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`) | bench `test=workload` |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench, all runs |
| Logic cells | about 31,000 | 54,672 at `COEF_WIDTH` 10 (sign-off) | r9 |
| Utilization | 53% | 53.9% (final database, `make clock-report`) | r21g |
| Aspect ratio | about 2:1 | 2.00:1 (frozen core 4067.52 x 2033.64 um) | r9 |
| Static IR drop a rail at peak | <= 1.6% | 1.17% on VDD, 1.02% on VSS (sign-off); 1.46% and 1.28% at 1.25 x peak against 2%, 1.56% and 1.37% with the drop inside a rail span added (`make grid-report`) | r21g |
| Current density at 1.25 x peak | <= 70% of the LEF limit | Metal2 to TopMetal1 and every via pass, VDD Metal5 at 76% of its bar (`make current-density`). Metal1 rails 0.382 mA/um on VDD and 0.324 on VSS against 0.7, each rail solved between its via stacks (`make rail-current`, standing in because sign-off's current file shorts the rail under each cell; that file gives 1.072 and 1.032, a pending row with a 'tool:' reason) | r21g |
| Slew, load and fanout | within the Liberty limits at every corner | met at every corner (sign-off, electrical run on its own without its pending row) | r21g |
| Routing | no violation | 0 after the route stage (r20) and after the last round; sign-off's check passes | r21g |
| DRC and LVS | clean | DRC clean on the kit's main rules, extra rules left out as at a release (sign-off, 23 minutes); LVS clean | r21g |

Runs are recorded in [runs/](runs/README.rst). Figures marked sign-off come from `signoff run signoff/larch_hdrc.toml --record` on the r21g layout, unless the row names another run, run as separate invocations (DRC on its own, because the kit's deck takes up to an hour at this size, and electrical once more after its pending row was removed), and `runs/signoff.csv` holds them; the rest come from the flow's own reports and the project's checks on the same layout. Run r20 ran from global placement to GDS in one pass of the committed scripts, on the synthesis, floorplan, scan and grid of run r19 from the same scripts. Run r21g took run r20's first two repair rounds, run r20b's third and run r21d's first pass of the last round, which the committed scripts make in the same way, and ran the second pass and the finish from there. Mutants depend on one equivalence proof. The proof of a mutant that changes no output (a coder lane's clock gate held open) sometimes finishes within its CPU limit and sometimes not: with the same RTL and bench, mutants reached their bar in the sign-off of runs r17b and r21d, in one of two runs of `make test` on a clean clone and in a run of `.ci/run` on a clean clone of commit 883a5a9 on an otherwise idle machine (23 minutes in all), and fell short (83.3% against 85%) in the other, in the sign-off of runs r20 and r20b, in a run of `.ci/run` on a clean clone of commit 656dae7 with a routing run beside it, and in run r21g's sign-off with a DRC run beside it, where the proof was stopped at its CPU limit with no output. A pending row would fail `make test` whenever the proof finishes, so there is none, and `make test`, CI and a sign-off run can each fail on mutants. The four survivors have no better test yet.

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
| `make cts`, `make route`, `make eco`, `make route-report`, `make gds` | Later stages of the flow. `make eco` corrects the clock tree, repairs slew, load, setup and hold in three rounds, each on the extraction of the routed wires before it, and ends with two passes of a last round that times on the extraction alone, routing again only what changed; `make route-report` reports timing and slew on the repaired layout's extraction, with sign-off's capacitance scale at each corner |
| `make signoff` | Every stage to GDS, the whole sign-off run into `build/signoff/full/` and the project's own checks |
| `make checks` | Scan shift through every chain on the final netlist, clock report, current density, rail current and the grid report, each first rejecting its bad case |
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
