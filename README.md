# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Routed design, run r13b: the pipeline in the south band, Metal5 in red, TopMetal1 in blue](runs/layout.png)

The design is **not signed off**. The RTL was frozen at commit 905c282 and changed once since, at commit 681215d, which gives the offset IIR update a pipeline stage of its own (see the specification, section RTL freeze). Run r13b rebuilt the layout from synthesis with the committed scripts: the route, a clock step on the routed tree's extraction, and two repair rounds for slew, load, setup and hold, each on the extraction of the wires before it. Sign-off ran on it in every mode. DRC on the kit's main rules is clean (its extra rules are left out, as at a release), antennas pass and the port registers of every mode lie within 0.5 ns of the mean clock arrival. Setup misses by 0.686 ns at 38 endpoints and hold by 0.063 ns at fast, 93 pins are over the slew limit at slow, 5 routing shorts join the line store's read data to the supplies, and the static drop on VDD (1.622%) misses its bar by 0.022 points. Every open item stands in `signoff/pending` with its figure and cause. The current-density and grid reports were not run on r13b and still carry run r9a's figures.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | -0.686 ns, 38 endpoints, TNS -5.13 ns (sign-off, extracted) | r13b |
| Setup after placement and clock tree | slack >= 0 | -0.000 ns placed, +0.042 ns after the clock tree | r9 |
| Hold, slow and fast, every mode, 50 ps uncertainty | slack >= 0 | met at slow, -0.063 ns at fast, -0.025 ns at typical (sign-off) | r13b |
| Port registers within 0.5 ns of the mean clock arrival | <= 0.5 ns | within the bar in every mode (sign-off) | r13b |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 0.923 ns at FIFO macro 1 on the final database with sign-off's extraction (`make clock-report`); 1.231 ns after the clock tree | r13b, r14 |
| Register clock skew | at most 1.0 ns, from the port-register bar | 1.485 ns on `clk` at slow, 1.299 ns at fast (`make clock-report`, sign-off's extraction) | r13b |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`) | bench `test=workload` |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench, all runs |
| Logic cells | about 31,000 | 54,672 at `COEF_WIDTH` 10 (sign-off) | r9 |
| Utilization | 53% | 53.7% (final database, `make clock-report`) | r9 |
| Aspect ratio | about 2:1 | 2.00:1 (frozen core 4067.52 x 2033.64 um) | r9 |
| Static IR drop a rail at peak | <= 1.6% | 1.622% on VDD; VSS passes (sign-off) | r13b |
| Current density at 1.25 x peak | <= 70% of the LEF limit | Metal1 rails 2.261 mA/um on VDD against 0.7 (fail); Metal2 to TopMetal1 and every via pass, VDD Metal5 at 98.8% of its bar (`make current-density`) | r9 |
| Routing | no violation | 178 router violations; sign-off's check 5 shorts to the supplies over the line-store column | r13b |
| DRC and LVS | clean | DRC clean on the kit's main rules, extra rules left out as at a release (sign-off, 37 minutes); LVS 2 shorts (VDD and VSS, at the routing shorts) | r13b |

Runs are recorded in [runs/](runs/README.rst). Figures marked sign-off come from `signoff run signoff/larch_hdrc.toml` on the r13b layout, unless the row names another run, run as two invocations (DRC on its own, because the kit's deck takes up to an hour at this size); the rest come from the flow's own reports. Run r13b's layout is what `make gds` builds from a clean checkout with the committed scripts. `runs/signoff.csv` still holds run r9a's figures, since r13b's sign-off was not run with `--record`.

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
