# Larch-HDRC

Larch-HDRC is the dual-gain HDR fusion and raw compression block of a cinema camera sensor-interface chip. It takes four dual-gain pixels a cycle from the sensor receiver, removes the black level of each column, applies per-column gains, fuses high and low gain into one 12-bit log-encoded value per pixel, predicts and quantizes every pixel, and packs length-limited Golomb-Rice codes into 128-bit words for the frame writer. It is one flat block in IHP SG13G2 with fifteen SRAM macros, a 100 MHz core clock and an AXI4-Lite control port at 50 MHz.

![Routed design, run r32: the pipeline in the south band, Metal5 in red, TopMetal1 in blue](runs/layout.png)

## Status

The main branch holds a mended receiver (commit 7e2599f): a frame now ends whenever `pix_fv` is low in any of the four cycles after a line, and a frame start waits until 32 cycles after the last valid cycle. No layout of it is signed off. `make signoff` on a clean clone of commit 1195e2b (run r34, 269 minutes at 8 threads on a replaced build machine) rebuilds the abstract LEF and the Liberty models of the committed views byte for byte, as run r33 did for every database of run r32. Sign-off gives SIGNOFF OPEN on r32, r33 and r34: every check passes in every mode and corner except the mutants bar, which stands under its `tool:` row. Every project check passes except current density on the Metal1 rails, also under a `tool:` row, so `make signoff` ends with an error from that check ([runs/r30_clean_rebuild.rst](runs/r30_clean_rebuild.rst)). Those runs were made by the flow of commit a19d1e6.

The layout of that flow breaks the kit's antenna rule on nets into the SRAMs, which `check_antennas` and sign-off do not see, because the macros' LEF abstracts state only part of their own wire and gate area. Measured on the GDS of a19d1e6 with the macros' own metal and gates, `u_out_fifo.u_fifo_ram_2.u_macro/B_ADDR[7]` reaches 260 on Metal4, and `u_fifo_ram_3`'s `A_BIST_ADDR[7]` 256 and `u_line_ram_0`'s `A_BIST_ADDR[9]` 239 on Metal3, against 200. The flow now fixes an antenna diode under every macro input pin just after global placement and puts one beside every cell input that a macro drives (commit 644527e), and `make antenna-strict` judges the GDS with a stricter copy of the kit's antenna deck. No layout of this flow is finished: its run r37 had reached the repair rounds when this was written. Run r36, `make signoff` on a clean clone of commit 0736420, which fixed the diodes before global placement, is the first finished layout with the diodes: `make antenna-strict`'s script passes on its final GDS (0 items above 220, largest ratio 201.02, the largest inside a macro 200.33), but sign-off gives SIGNOFF FAIL on slack (setup -0.013 ns, hold -0.066 ns at fast, recovery -0.109 ns), clocks (clock slew 164 ps at typical, port skew 0.615 ns in capture), rebuilt and record, with routing, DRC, LVS and IR clean. The diodes changed r36's global placement, which put a fusion cell 450 um from its load, and the last round, which repairs setup only, could not recover ([runs/r36_fixed_diodes.rst](runs/r36_fixed_diodes.rst)). The committed views, `runs/signoff.csv` and the targets below are still r32's, so sign-off's rebuilt and record checks will fail on a layout of the current flow until its views and figures are committed from its run.

**Release 1.0**, commit dd631ab with the earlier receiver, is the last signed-off design. Run r24 built it with `make signoff` from a clean clone, and sign-off gives **SIGNOFF PASS** in every mode and corner, with `--release` too ([runs/r24_release.rst](runs/r24_release.rst)). Its receiver has two faults at a frame boundary: a frame whose `pix_fv` rises again within four cycles of its last valid cycle gets no end, and a last line of up to about five valid cycles followed by the next rise takes the next frame's Restart and step.

## Targets

The table gives run r32's figures, which runs r33 and r34 repeat. Those marked sign-off come from `signoff run signoff/larch_hdrc.toml -j 8 --record` on r32, one invocation of every check, as written to `runs/signoff.csv`. The rest come from the project's checks on the same layout and sign-off's extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | 10 ns, slack >= 0 in every mode | +0.051 ns (sign-off; the ratio divider's remainder in `func`, `capture` and `mbist`), recovery of `rst_n` in capture +0.263 ns | r32 |
| Hold at slow and fast, 50 ps uncertainty | slack >= 0 in every mode | +0.041 ns at fast (sign-off) | r32 |
| Scan enable, shift at 40 ns | timed, slack >= 0 | setup +23.0 ns, hold +1.01 ns slow and +0.29 ns fast from `scan_en` (`make scan-enable-report`) | r32 |
| Port registers near the mean clock arrival | 0.5 ns (1.2 ns in shift) | 0.485 ns in capture, 0.480 ns in func and mbist, 0.552 ns in shift (sign-off) | r32 |
| Macro clock ahead of its capture flops | >= 0.8 ns after OCV | 0.938 ns at FIFO macro 0, 0.977 ns at FIFO macro 1, 1.029 ns or more at every other macro (`make clock-report`) | r32 |
| Register clock skew | <= 1.0 ns | 0.902 ns on `clk` (limit 1.0), 0.274 ns on `axi_clk` (limit 0.4) at slow (`make clock-report`) | r32 |
| Sustained line rate, peak workload | <= 1,056 cycles a line | 1,056 (`FIGURE line_cycles`, sign-off) | r32 |
| Rate turnaround | <= 24 cycles | asserted in the RTL in every bench run | bench |
| Logic cells | about 31,000 (planned 62,000 in the limits) | 54,462 at `COEF_WIDTH` 10 (sign-off; the specification's Size section says why) | r32 |
| Outline | die <= 8,405,600 um2, about 2:1, 53% | 8,405,578 um2, 2.00:1, 53.9% (sign-off) | r32 |
| Static IR drop a rail at peak | <= 1.6% | 1.21% on VDD, 1.01% on VSS (sign-off); 1.52% and 1.27% at 1.25 x peak (`views/grid_report.rst`) | r32 |
| Current density at 1.25 x peak | <= 70% of the LEF limit | Metal2 to TopMetal1 and every via pass, at most 76% of the bar (VDD Metal5); Metal1 rails 0.415 and 0.328 mA/um against 0.7 (`make rail-current`) | r32 |
| Slew, load and fanout | Liberty limits | met at every corner (sign-off) | r32 |
| Routing, DRC and LVS | clean | clean (sign-off); the kit's extra DRC rules, left out of the configuration as at a release, pass in a DRC run of their own | r32 |
| Antennas with the macros' own metal and gates | ratio <= 200 by the kit's rules (up to 220 may stand) | not met: 260 on Metal4 and two more nets above 220 on a19d1e6's GDS (measured as above); `make antenna-strict` not run on r32. Flow of 0736420, final GDS of r36: met, 0 items above 220, largest 201.02 (200.33 inside a macro); r36 is not signed off | r32, r36 |
| Power at the peak workload | | 206.4 mW at typical (sign-off; macro access power from typical Liberty energies, an estimate) | r32 |

## Open

- A signed-off layout with the macro diodes: no layout of the current flow (commit 644527e) is finished. Run r36 (commit 0736420, diodes fixed before global placement) passes the strict antenna check on its final GDS and fails sign-off on slack, clocks, rebuilt and record. r36's global placement, changed by the fixed diodes, put a fusion cell in the channel between the offset macros, 450 um from its load, and the extraction read about -4 ns of setup on that net until the last round buffered it; the last round then started with hold at -0.098 ns at slow, which it does not repair. The current flow fixes the diodes after global placement, which then equals that of the flow without them; its run r37 is not finished ([runs/r36_fixed_diodes.rst](runs/r36_fixed_diodes.rst)).
- Mutants: the bar (85%) is met only when sign-off proves mutant 33 (coder lane 0's clock gate held open, which changes no output) equivalent. Sign-off cuts that proof off at 17 s of CPU time on each of its two models of the mutant, and `patience`, which its help says multiplies every tool's time-out, leaves that limit as it is. Its own proof command proves the first model in 61.5 s once the limit is raised. With the proof cut off, the bar reads 83.3%. It failed in the sign-off of every run from r25c on. Pending row with a `tool:` reason; no own check stands in ([runs/m1_mutants.rst](runs/m1_mutants.rst)).
- Current density, Metal1 rails in sign-off's current file: 1.024 and 1.038 mA/um against 0.7 on r32, because the IR tool shorts the rail under each cell. Pending row with a `tool:` reason; `make rail-current` stands in and passes at 59% ([runs/r22_rebuild.rst](runs/r22_rebuild.rst), specification, section Floorplan).
- Fill and density: the GDS has no fill, so the kit's density rules find every metal layer and Activ below their minimum (run r22's layout); fill is left to the chip (integration notes).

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
| `make cts`, `make route`, `make eco`, `make finish`, `make route-report`, `make gds` | Later stages of the flow. `make eco` corrects the clock tree, repairs slew, load, setup and hold in three rounds, each on the extraction of the routed wires before it, and ends with three passes of a last round that times on the extraction alone, routing again only what changed, and `make finish` routes again the nets near any violation that the last pass's router left; `make route-report` reports timing and slew on the repaired layout's extraction, with sign-off's capacitance scale at each corner |
| `make signoff` | Every stage to GDS, the hand-off views, the whole sign-off run into `build/signoff/full/` and the project's own checks |
| `make repair-bad` | Runs the route repair stage on its two bad cases (one net's wires taken off the last pass's database, and every routing layer obstructed over one cell of it) and requires each to stop with its error, about an hour |
| `make checks` | Scan shift through every chain on the final netlist, clock report, current density, rail current, the grid report and the strict antenna check, each first rejecting its bad case |
| `make antenna-strict` | The kit's antenna deck, with each diode or driver counted only from the metal that joins it, on the final GDS with the macros' own metal and gates (about 25 minutes at 4 threads) |
| `make four-state` | Icarus run in which no control output is unknown after reset |
| `make handoff` | Abstract LEF, netlists, SPEF, SDC of each mode and Liberty models of the final layout; `make signoff` builds them too |
| `make scan-enable-report` | Setup, hold, insertion delay and slew of the scan-enable network in shift, on sign-off's extraction |
| `make synth-units` | Logic cells of each unit from a synthesis with the hierarchy kept |

CI runs `.ci/run`, which calls `make model`, `make test` and `make ci-flow`. On a clean clone of commit 644527e with an empty home folder it passed in 30.0 minutes, beside two flow runs, with the mutants bar open under its `tool:` row.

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
| `views/` | Committed hand-off views (abstract LEF, Liberty models) and the grid report of run r32 |
| `runs/` | Run table, run records, pictures, and `signoff.csv`, the main sign-off figures as written by `signoff run --record` |
