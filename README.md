# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Routed design, run r22: the pipeline in the south band, Metal5 in red, TopMetal1 in blue](runs/layout.png)

Sign-off gives **SIGNOFF PASS** on run r22, which `make gds` built in one pass from synthesis to GDS with the committed scripts (commit d9e5bba), and the whole sign-off ran on it in one invocation with `--record`. Two items stay open in `signoff/pending`, each with a reason that starts with `tool:`. Sign-off's static drop analysis models each cell's supply pin so that the Metal1 rail under the cell is shorted, so the project's current-density check, which reads that analysis' current file, fails on the Metal1 rails. The rails solved on their own between their via stacks (`make rail-current`) stand in and reach 55% of the bar on VDD. The RTL was frozen at commit 905c282 and changed once since, at commit 681215d, which gives the offset IIR update a pipeline stage of its own (see the specification, section RTL freeze). The layout comes from the route, a clock step on the routed tree's extraction, three repair rounds for slew, load, setup and hold on the extraction of the wires before each, and a last round, run twice, that times on the extraction alone (carry chains of the ratio unit drawn together, cells sized, connections taken round the landing pads, buffers for pins over a limit, drivers of pins near a limit sized up, slow clock leaves copied). In run r22's sign-off every check passes: setup (+0.043 ns) and hold (+0.034 ns) in every mode and corner, slew and load, clocks, routing, DRC on the kit's main rules (its extra rules are left out, as at a release; the GDS has no fill, and the kit's density rules, run apart, find every metal layer and Activ below its minimum density, which the integration notes hand to the chip's fill step), LVS, antennas, the static drop, coverage and mutants. The mutants bar is met only when sign-off proves one mutant equivalent, which it did in this run, and sign-off writes that proof's model in one of two forms from run to run on the same RTL, of which only one is proved within its CPU limit, so the mutants check passes in about half of all runs (see below). Of the project's own checks, scan shift, four-state, the clock report, rail current and the grid report pass.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 | +0.043 ns in every mode (sign-off, extracted; worst item the recovery check of `rst_n` in capture, worst path +0.134 ns) | r22 |
| Setup after placement and clock tree | slack >= 0 | +0.007 ns placed, +0.012 ns after the clock tree | r20 |
| Hold, slow and fast, every mode, 50 ps uncertainty | slack >= 0 | met in every mode and corner, +0.034 ns at fast (sign-off) | r22 |
| Port registers within 0.5 ns of the mean clock arrival | <= 0.5 ns | met in every mode (sign-off) | r22 |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 0.882 ns at FIFO macro 0 on the final database with sign-off's extraction (`make clock-report`); 1.233 ns after the clock tree (r20) | r22 |
| Register clock skew | at most 1.0 ns, from the port-register bar | 0.993 ns on `clk` and 0.179 ns on `axi_clk` at slow (`make clock-report`, sign-off's extraction) | r22 |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`) | bench `test=workload` |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench, all runs |
| Logic cells | about 31,000 | 54,672 at `COEF_WIDTH` 10 (sign-off) | r9 |
| Utilization | 53% | 53.9% (final database, `make clock-report`) | r22 |
| Aspect ratio | about 2:1 | 2.00:1 (frozen core 4067.52 x 2033.64 um) | r9 |
| Static IR drop a rail at peak | <= 1.6% | 1.17% on VDD, 1.02% on VSS (sign-off); 1.46% and 1.28% at 1.25 x peak against 2%, 1.56% and 1.37% with the drop inside a rail span added (`make grid-report`) | r22 |
| Current density at 1.25 x peak | <= 70% of the LEF limit | Metal2 to TopMetal1 and every via pass, VDD Metal5 at 76% of its bar (`make current-density`). Metal1 rails 0.382 mA/um on VDD and 0.324 on VSS against 0.7, each rail solved between its via stacks (`make rail-current`, standing in because sign-off's current file shorts the rail under each cell; that file gives 1.072 and 1.032, a pending row with a 'tool:' reason) | r22 |
| Slew, load and fanout | within the Liberty limits at every corner | met at every corner (sign-off) | r22 |
| Routing | no violation | 0 after the route stage and after the last round; sign-off's check passes | r22 |
| DRC and LVS | clean | DRC clean on the kit's main rules, extra rules left out as at a release (sign-off); no fill, so the kit's density rules, run apart, find every metal layer and Activ below its minimum (runs/r22_rebuild.rst); LVS clean | r22 |

Runs are recorded in [runs/](runs/README.rst). Figures marked sign-off come from `signoff run signoff/larch_hdrc.toml -j 10 --record` on the r22 layout, one invocation of every check, 23 minutes, and `runs/signoff.csv` holds them; the rest come from the flow's own reports and the project's checks on the same layout. Run r22 repeats run r21g's stages from synthesis (r21g had been assembled from the stage databases of runs r20, r20b and r21d), identical to it up to the second pass of the last round, which ends 0.006 ns better. Mutants depend on one equivalence proof. A mutant that changes no output (coder lane 0's clock gate held open) is proved equivalent within the proof's CPU limit of 17 s only when sign-off writes its model in the form that the proof finishes in 9 to 13 s, as in the sign-off of runs r17b, r21d and r22 and in `make test` on commit d905a35. In runs r20, r20b and r21g, in CI on commit 430ca7b and in `make test` on an idle machine after it, the model came out in the other form, the proof was cut off and the bar read 83.3% against 85%. The RTL and the benches were the same in all of these runs, and the machine's load does not decide it, so this is a fault of the command. It stands in `signoff/pending` under `larch_hdrc:mutants:all` with a `tool:` reason, so that `make test` and CI end in SIGNOFF OPEN when the proof is cut off; when it finishes, sign-off passes the check and notes the row. Sign-off's `patience` setting does not lengthen that limit. The four survivors change no port under the interface's rules, so no test can catch them (runs/m1_mutants.rst); one of them (mutant 29) is proved equivalent by sign-off's own proof command in 577 s. No own check stands in for the proof.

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

CI runs `.ci/run`, which calls `make model`, `make test` and `make ci-flow`. On a clean clone of commit 9fdf57e with an empty home folder it passed in 21.6 minutes, with mutants open under their pending row because the proof of mutant 33 was cut off in that run.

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
