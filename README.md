# rancagua_adc

rancagua_adc is the digital back end of one antenna path's ring-oscillator ADC. On every cycle of the
1.2 GHz adc_clk it takes four sub-ADC samples (I and Q, each split into halves A and B) as fifteen Gray-coded
phase counters, turns each into a 7-bit noise-shaped code, linearizes it through a 128-entry tuning-curve table
with the dither removed, calibrates the tables in the background by LMS on the split error of each pair,
averages the halves, and decimates by eight (CIC, then two half-bands) onto a 32-bit AXI4-Stream at 150 MS/s.
A 32-bit AXI4-Lite port loads the tables and controls the block. It is one flat block in ASAP7 with eight
128x64 register-file memories, closed in three modes (func, shift, capture).

![layout](runs/layout.png)

## Targets and results

The design is **signed off**: one whole run of the sign-off command gave SIGNOFF PASS (run 04, on commit
`7fa6543`; later commits change only documents and CI settings). The project's own checks for the targets
that the command does not measure passed on the same layout. Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, shift and capture, SS with 5% OCV | 0 ps | +13.5 ps worst | 04 |
| Hold, every mode, SS and FF | 0 ps | +8.3 ps worst | 04 |
| Cells | about 48,000 | 45,031 at synthesis, HB1_TAPS = 47 (the accepted length nearest 48,000) | 04 |
| Outline | 1.3 times as tall as wide, 52% | 126.4 x 164.2 um die, 1.299, 52.05% after the scan swap | 03 |
| Skew per fast domain, every mode | 80 ps | 68 ps worst (flow's tree report); 20.5 ps at port registers (sign-off) | 03, 04 |
| Insertion per fast domain, every mode | 350 ps | 288 ps worst (flow's tree report); 256 ps (sign-off) | 03, 04 |
| Throughput | 8 adc_clk cycles per output | 8 | 04 |
| agc latency | 12 cycles | 9 | 04 |
| Idle standard-cell power | 15% of the workload | 7.69% (2.69 mW against 34.95 mW) | 04 |
| SLVT share | 35% of cells | 8.71% | 04 |
| Static IR drop | 3% per rail | 0.83% | 04 |
| Capture pulses per fast domain | exactly 2, one period apart | 2, 0.834 ns and 1.000 ns apart | 04 |
| Coverage | 90% lines and branches | 96.7% and 95.7% | 04 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 04 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply M8 ring and M9 straps | 04 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 04 |

## Status

Closed: every check of the sign-off command and every own check above. Known limits of what was checked: the
memories have a typical-only timing view and a stated power, so their paths and the power are estimates; the
metastability estimate at the counter capture rests on a regeneration constant measured for the plain
falling-edge flop, not its scan twin; the LEF abstract and Liberty views of the block are not built yet.

## RTL freeze

The RTL is frozen at commit `a06cbf5`, the last change to `rtl/` (the third capture stage and the register
port's write priority came just before it, from the measured upset rate and from the bench). Later RTL changes
need a reason from a report, a review or a failing test, and a run record that gives it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, memory simulation model |
| `model/` | Bit-accurate reference model and the half-band coefficient generator |
| `constraints/` | SDC for func, shift and capture, and the flow's own SDC |
| `flow/` | One Tcl script per layout stage |
| `scripts/` | The project's own checks, the layout picture and the metastability characterization |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification (`interface.rst`), plan, review, integration notes |
| `runs/` | Run table and records, layout picture |
| `tools/` | Everything that names a particular synthesis, layout, simulation or equivalence tool |

## Tools

The machine's `signoff` command is the project's sign-off, and only its SIGNOFF PASS counts as signed off.
The synthesis, layout, simulation and equivalence tools, their versions and which one runs each step are in
[tools/README.rst](tools/README.rst). OpenROAD, Verilator, Yosys, KLayout and ngspice serve for pictures, the
GDS merge, the metastability characterization and what the sign-off command runs. The flow needs the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model check, lock, design and bench checks, the flow through placement and scan stitching with its checks, equivalence of the placed netlist, and the early sign-off. CI runs it from `.ci/run`. |
| `make synth` | Synthesis into `build/synth/` |
| `make cts`, `make route`, `make final`, `make gds` | Layout stages into `build/rancagua_adc/`, each redone only when its inputs' content changes |
| `make own-checks` | Scan shift, capture, four-state, idle ratio and SLVT share checks on the final netlist |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make picture` | The layout picture above, from the GDS |

`build/` may be a link to a cache folder; nothing under it is committed.
