# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Placed design, run p4](runs/placement.png)

The design is **not signed off**. The RTL, the testbench and the flow through placement are complete and placement meets timing. A first clock tree and global route have run (r1), but detailed routing has not converged, so there is no GDS and no whole sign-off run yet. The open sign-off items stand in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | +0.026 ns after placement (ideal clocks), every mode | p4 |
| Setup after global route | slack >= 0 | -1.934 ns (prediction loop of coder lane 0) | r1 |
| Hold, slow and fast, every mode, 50 ps uncertainty | slack >= 0 | +0.026 ns after placement (ideal clocks), -0.565 ns at global route before hold repair | p4, r1 |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 0.817 ns | r1 |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`) | bench `test=workload` |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench, all runs |
| Logic cells | about 31,000 | 54,378 at `COEF_WIDTH` 10 | s1 |
| Utilization | 53% | 53% | p4 |
| Aspect ratio | about 2:1 | 2.00:1 (core 4020.0 x 2011.0 um) | p4 |
| Static IR drop a rail at peak | <= 1.6% | not measured yet | |
| Current density at 1.25 x peak | <= 70% of the LEF limit | not measured yet | |
| DRC and LVS | clean | not run yet (8,346 router violations when routing was stopped) | r1 |

Runs are recorded in [runs/](runs/README.rst). The figures of r1 come from a layout one RTL commit older than the current one (a8dab28, before the 16-bit dropped-line count).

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
| `make cts`, `make route`, `make gds` | Later stages of the flow |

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
