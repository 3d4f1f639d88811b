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

Every figure below comes from run 08, the release run of 1.0: a fresh clone of commit `6777898` (tag `v1.0`)
taken through `make signoff` (synthesis to GDS, the sign-off command, the own checks and the clock report),
then `signoff run --release` and `make handoff` ([runs/08_release_1_0.rst](runs/08_release_1_0.rst)). Both
sign-off runs gave SIGNOFF PASS. Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured |
|---|---|---|
| Setup, func, shift and capture, SS with 5% OCV | 0 ps | +23.4 ps worst (adc_clk, front end); dsp_clk +28.2 ps |
| Hold, every mode, SS and FF | 0 ps | +9.3 ps worst |
| Cells | about 48,000 | 45,031 at synthesis, HB1_TAPS = 47 (the accepted length nearest 48,000) |
| Outline | 1.3 times as tall as wide, 52%; die at most 20,800 um2 | 126.36 x 164.16 um, 1.30, 20,743 um2 |
| Skew per fast domain, every mode | 80 ps | 23.1 ps worst, routed and extracted (clock report) |
| Insertion per fast domain, every mode | 350 ps | 284.5 ps worst (adc_clk func, SS), 247.5 ps dsp_clk |
| Converter, dither and agc ports | 330/40 ps in, 375 ps out | met; worst output slack 51 ps (cnv_dither_b[1], SS) |
| Throughput | 8 adc_clk cycles per output | 8 |
| agc latency | 12 cycles | 9 |
| Idle standard-cell power | 15% of the workload | 7.28% (2.57 mW against 35.30 mW) |
| SLVT share | 35% of cells | 10.28% |
| Static IR drop | 3% per rail | 2.36% VDD, 2.07% VSS, sustained window (memory power estimated) |
| Capture pulses per fast domain | exactly 2, one period apart | 2, 0.834 ns and 1.000 ns apart, RTL and final netlist |
| Synchronizer upsets (own limit 400 years a block) | | 6.2 x 10^13 years for the block at SS |
| Coverage | 90% lines and branches | 96.7% and 95.7% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply M8 ring and M9 straps |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 29 checks |

## Status

Closed: every check of the sign-off command, with and without the release bars, and every own check, on the
layout of run 08. Power is taken over the sustained part of the workload, the crossing bounds name their own registers,
the clock targets are measured on the routed layout, and every synchronizer stage is an SLVT flop.

Open and known limits:
- One mutant survives (a dsp drain counter with its run condition inverted). It needs a stop on the first
  RUNNING edge, which the register port cannot produce, so no test at the ports can catch it.
- The memories have a typical-only timing view and invented power tables, so their paths, the power (76.8 mW
  of 111.8 mW) and the IR drop are estimates. Sign-off adds the limits' 3 mW per memory to the view's own
  power, which is about three times the requirement's assumption.
- The memories have no layout in the kit, so DRC and LVS see only their pins, and DRC samples 45 of the die's
  221 windows per draw (five draws in run 05, none with a marker outside the stock rules).
- The LEF abstract has not been used to route a top.

## Release 1.0

Release 1.0 is tag `v1.0` on commit `6777898`. From a clean checkout of that commit, `make signoff` and
`signoff run signoff/rancagua_adc.toml --release` both gave SIGNOFF PASS, and `make handoff` wrote and read back
the GDS, LEF abstract, Liberty models at SS and FF, both netlists, SPEF at both corners and the stand-alone SDC
of each mode (run 08). Commits after the tag add the run's record and excerpts only. The views, their limits
and the test protocol are described in [doc/integration.rst](doc/integration.rst).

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
| `constraints/` | SDC for func, shift and capture, the crossings, and the flow's and synthesis's own SDC |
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
| `make own-checks` | Scan shift, capture, four-state, idle ratio, SLVT share and metastability checks on the final layout |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command, the project's own checks and the clock report |
| `make clock-report` | Insertion and skew per fast domain, mode and corner on the final database |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC into `build/handoff/`, each read back |
| `make picture` | The layout picture above, from the final database |

`build/` may be a link to a cache folder; nothing under it is committed.
