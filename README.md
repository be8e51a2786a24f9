# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Routed design, run r5: the pipeline in the south band, Metal5 in red, TopMetal1 in blue](runs/layout.png)

The design is **not signed off**. The RTL is frozen at commit 905c282 (see the specification, section RTL freeze). Run r5 took it through the whole flow to GDS on the frozen outline, with the pixel pipeline held in the south band, and the whole sign-off command ran on that layout in every mode. Setup misses by 4.3 ns at 142 endpoints and hold by 1.3 ns, mostly because the routed nets get no repair and the register clock tree spreads over 1 ns from the north pin to the south edge. Routing ends with 135 violations (10,207 in run r2), and the static IR drop on VDD (1.601%) misses its bar by 0.001 points. Repair on the routed database (`make eco`) brought setup to -1.076 ns and hold to -0.220 ns with the flow's own extraction; that database has not been through sign-off yet. Every open item stands in `signoff/pending` with its figure and cause.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | -4.347 ns, 142 endpoints (sign-off, extracted) | r5 |
| Setup after placement and clock tree | slack >= 0 | -1.911 ns placed, -2.243 ns after the clock tree (offset filter of lanes 2 and 3) | r5 |
| Hold, slow and fast, every mode, 50 ps uncertainty | slack >= 0 | -1.312 ns at slow, -0.989 ns at fast (sign-off) | r5 |
| Port registers within 0.5 ns of the mean clock arrival | <= 0.5 ns | 1.344 ns (sign-off) | r5 |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 0.834 ns (`make clock-report`, final database) | r5 |
| Register clock skew | as small as the tree allows | 1.015 ns on `clk`, 0.375 ns on `axi_clk` at slow | r5 |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`) | bench `test=workload` |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench, all runs |
| Logic cells | about 31,000 | 54,378 at `COEF_WIDTH` 10 | s1 |
| Utilization | 53% | 53.2% (final database) | r5 |
| Aspect ratio | about 2:1 | 2.00:1 (frozen core 4067.52 x 2033.64 um) | r5 |
| Static IR drop a rail at peak | <= 1.6% | 1.601% on VDD; VSS passes (sign-off) | r5 |
| Current density at 1.25 x peak | <= 70% of the LEF limit | Metal2 to TopMetal1 and all vias pass; Metal1 rails up to 3.531 mA/um against 0.7 (`make current-density`) | r5 |
| Routing | no violation | 135 router violations; sign-off's check 102 and 70 shorts | r5 |
| DRC and LVS | clean | not finished when this was recorded; see `signoff/pending` | r5 |

Runs are recorded in [runs/](runs/README.rst). Figures marked sign-off come from `make signoff`'s run of `signoff run signoff/larch_hdrc.toml` on the r5 layout; the rest come from the flow's own reports.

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
| `make cts`, `make route`, `make repair`, `make gds` | Later stages of the flow. `make repair` extracts the routed nets, repairs slew, load, setup and hold on them and routes the touched nets again, ahead of fill and GDS |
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
| `runs/` | Run table, run records and pictures |
