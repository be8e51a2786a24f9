# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Routed design, run r6: the pipeline in the south band, Metal5 in red, TopMetal1 in blue](runs/layout.png)

The design is **not signed off**. The RTL is frozen at commit 905c282 (see the specification, section RTL freeze). Run r6 took it through the whole flow to GDS on the frozen outline and r5's placement, with the repair of the routed nets now a stage of the flow, and sign-off ran on that layout in every mode. Routing is nearly clean (one spacing violation and five shorts, against 102 and 70 in r5) and one net breaks the antenna rule (18 in r5). Timing is worse than in r5: the register clock tree, balanced within 0.5 ns on placement estimates, spreads over 3.2 ns once routed, so setup misses by 7.4 ns, hold by 1.8 ns and the port registers lie up to 1.84 ns from the mean clock arrival. The static IR drop on VDD (1.645%) misses its bar by 0.045 points. Every open item stands in `signoff/pending` with its figure and cause.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | -7.384 ns, 330 endpoints (sign-off, extracted) | r6 |
| Setup after placement and clock tree | slack >= 0 | -1.911 ns placed, -2.343 ns after the clock tree (offset filter of lanes 2 and 3) | r6 |
| Hold, slow and fast, every mode, 50 ps uncertainty | slack >= 0 | -1.802 ns at slow, -1.407 ns at fast (sign-off) | r6 |
| Port registers within 0.5 ns of the mean clock arrival | <= 0.5 ns | 1.839 ns (sign-off) | r6 |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 1.043 ns after the clock tree; 1.291 ns on the final database with sign-off's extraction (`make clock-report`) | r6 |
| Register clock skew | at most 1.0 ns, from the port-register bar | 3.167 ns on `clk`, 0.327 ns on `axi_clk` at slow (`make clock-report`, sign-off's extraction) | r6 |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`) | bench `test=workload` |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench, all runs |
| Logic cells | about 31,000 | 54,378 at `COEF_WIDTH` 10 | s1 |
| Utilization | 53% | 53.5% (final database) | r6 |
| Aspect ratio | about 2:1 | 2.00:1 (frozen core 4067.52 x 2033.64 um) | r6 |
| Static IR drop a rail at peak | <= 1.6% | 1.645% on VDD; VSS passes (sign-off) | r6 |
| Current density at 1.25 x peak | <= 70% of the LEF limit | see `signoff/pending` | r6 |
| Routing | no violation | 18 router violations; sign-off's check 1 spacing violation and 5 shorts | r6 |
| DRC and LVS | clean | see `signoff/pending` | r6 |

Runs are recorded in [runs/](runs/README.rst). Figures marked sign-off come from `signoff run signoff/larch_hdrc.toml` on the r6 layout, run as two invocations (DRC on its own, because the kit's deck takes hours at this size); the rest come from the flow's own reports.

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
| `runs/` | Run table, run records, pictures, and `signoff.csv`, the main sign-off figures as written by `signoff run --record` |
