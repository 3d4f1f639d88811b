# rancagua_adc

rancagua_adc is the digital back end of one antenna path's ring-oscillator ADC. On every cycle of the
1.2 GHz adc_clk (1.4 GHz in the speed grade of release 1.2) it takes four sub-ADC samples (I and Q, each split into halves A and B) as fifteen Gray-coded
phase counters, turns each into a 7-bit noise-shaped code, linearizes it through a 128-entry tuning-curve table
with the dither removed, calibrates the tables in the background by LMS on the split error of each pair,
averages the halves, and decimates by eight (CIC, then two half-bands) onto a 32-bit AXI4-Stream at 150 MS/s
(175 MS/s in the grade).
A 32-bit AXI4-Lite port loads the tables and controls the block. It is one flat block in ASAP7 with eight
128x64 register-file memories, closed in three modes (func, shift, capture).

![layout](runs/layout.png)

The 1.4 GHz grade of release 1.2 ([runs/layout_1g4.png](runs/layout_1g4.png)), the power-recovered release 1.3
([runs/layout_lp.png](runs/layout_lp.png)) and release 1.4 with its 65 spare clusters for metal-only fixes
([runs/layout_spare.png](runs/layout_spare.png), clusters marked) keep this outline and these pins, and so does
release 1.5, made from 1.4 in the metal layers alone ([runs/layout_eco2.png](runs/layout_eco2.png), used spares
and new wiring marked).

## Releases

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `6777898` | 08, clean clone | SIGNOFF PASS, also with `--release`; own checks pass | First release |
| 1.1 | `6e62afa` | 10, clean clone | SIGNOFF PASS at both levels (29 and 30 checks), also with `--release`; own checks pass on both layouts | `agc_valid` by a functional ECO on the 1.0 layout (level `rancagua_adc_eco1`) |
| 1.2 | `1d9f8f7` | 12, clean clone | SIGNOFF PASS at all three levels (29, 30 and 30 checks), the grade also with `--release`; own checks pass on all three layouts | The 1.4 GHz speed grade of 1.1 (level `rancagua_adc_1g4`): adc_clk at 714.2 ps, the same pins and outline, its own synthesis and layout |
| 1.3 | `ac74b74` | 14, clean clone | SIGNOFF PASS at all four levels (29, 30, 30 and 30 checks), 1.3 also with `--release`; own checks pass on all four layouts | Release 1.1 with its standard-cell power cut from 34.98 to 26.71 mW by 14 clock gates in the half-bands (level `rancagua_adc_lp`): every port as in 1.1 in every cycle, the same pins and outline, its own synthesis and layout |
| 1.4 | `a8b4100` | 16, clean clone | SIGNOFF PASS at all five levels (29, 30, 30, 30 and 30 checks), 1.4 also with `--release`; own checks pass on all five layouts, the spare inventory among them | Release 1.3 with 65 clusters of spare cells for metal-only fixes (level `rancagua_adc_spare`): 1.3's RTL and synthesis laid out anew with 910 spares, the same pins, outline and chain lengths |
| 1.5 | `7f4c09e` | 20, clean clone | SIGNOFF OPEN at `rancagua_adc_eco2` (29 passed; the frozen check's item `layer/M1` open as a fault of the command, so `--release` gives SIGNOFF FAIL on it), SIGNOFF PASS at the other five levels; own checks pass on all six layouts, the spare inventory with the used spares and the mask list among them | ADC_CONTROL[3] DITHER_OFF, and the table and statistics staging registers cleared by the adc reset, by a metal-only ECO on 1.4's routed layout (level `rancagua_adc_eco2`): 29 of 1.4's spares, no cell added, moved or resized, masks M2 to M5 and V1 to V4 |

Each release is named by its commit on main. A tag may be added for a release, but nothing depends on one. Run 10 rebuilt release 1.0 at `6e62afa` to the same final DEF as run 08 and signed it off again. Release 1.0 is rebuilt unchanged by `make` from `rtl/`, `tb/`, the constraints and the flow. Release 1.1
is the patches in `eco/` applied to a copy under `build/eco/`, its own synthesis, and the ECO stage
`flow/agc_valid_eco.tcl` on the 1.0 final database; its configuration is `signoff/rancagua_adc_eco1.toml`. Release 1.2
adds the grade's RTL patch `grade_1g4/rtl.patch` to that copy under `build/grade_1g4/`, synthesizes it at 714.2 ps
and lays it out with the stages of 1.0 and the grade's settings (`flow/settings_1g4.tcl`), in the outline and with
the pins of 1.1's final DEF; its configuration is `signoff/rancagua_adc_1g4.toml`. Release 1.3 adds its own RTL
patch `lp/rtl.patch` to 1.1's copy under `build/lp/`, synthesizes it at 1.1's periods and lays it out with the
stages of 1.0 and its settings (`flow/settings_lp.tcl`), in the outline and with the pins of 1.1's final DEF; its
configuration is `signoff/rancagua_adc_lp.toml`. Release 1.4 lays out release 1.3's synthesized netlist anew
with the stages of 1.0, 1.3's settings and its own (`flow/settings_spare.tcl`), and the spare stage
`flow/spares.tcl` between global placement and the scan stitch, in the outline and with the pins of 1.1's final
DEF; its configuration is `signoff/rancagua_adc_spare.toml`. Release 1.5 adds its own RTL, model and bench patches
in `eco2/` to 1.3's copy under `build/eco2/`, synthesizes it, and makes the change as a metal-only ECO on 1.4's final
database: the edit of DITHER_OFF and of the staging registers' reset onto 1.4's spares
(`flow/dither_off_eco.tcl`), the changed nets routed alone on M2 to M5 with every other net held
(`flow/dither_off_route.tcl`, `scripts/eco_wiring.py`) and the final views (`flow/dither_off_final.tcl`); its
configuration is `signoff/rancagua_adc_eco2.toml`.

## Targets and results

Release 1.0 figures come from run 08, a fresh clone of commit `6777898` (then tagged `v1.0` outside main's history) taken through `make signoff`, then
`signoff run --release` and `make handoff` ([runs/08_release_1_0.rst](runs/08_release_1_0.rst)). Release 1.1
figures come from run 10, a fresh clone of commit `6e62afa` taken through `make signoff` at both levels, then
`signoff run --release` on both configurations, `make handoff` and `make handoff-eco1`
([runs/10_release_1_1_clean.rst](runs/10_release_1_1_clean.rst)); how the ECO was built and its goals derived is
in run 09 ([runs/09_release_1_1_eco.rst](runs/09_release_1_1_eco.rst)). Release 1.2 figures come from run 11, the layout of
commit `ae312c4`'s settings ([runs/11_release_1_2_grade.rst](runs/11_release_1_2_grade.rst)), which run 12, a fresh
clone of `1d9f8f7` through `make signoff` at all three levels, `signoff run --release` on the grade and `make
handoff-1g4`, repeated with the same final DEF ([runs/12_release_1_2_clean.rst](runs/12_release_1_2_clean.rst)).
Release 1.3 figures come from run 13, the layout of commit `ae0e2a6`'s inputs
([runs/13_release_1_3_lp.rst](runs/13_release_1_3_lp.rst)), which run 14, a fresh clone of `ac74b74` through
`make signoff` at all four levels, `signoff run --release` on the level and `make handoff-lp`, repeated with the
same final DEF ([runs/14_release_1_3_clean.rst](runs/14_release_1_3_clean.rst)). Release 1.4 figures come from
run 15, the layout of commit `2684fe2`'s inputs ([runs/15_release_1_4_spare.rst](runs/15_release_1_4_spare.rst)),
which run 16, a fresh clone of `a8b4100` through `make signoff` at all five levels, `signoff run --release` on
the level and `make handoff-spare`, repeated with the same final DEF
([runs/16_release_1_4_clean.rst](runs/16_release_1_4_clean.rst)). Release 1.5 figures come from run 19, the ECO
with DITHER_OFF and the staging registers' reset built from the inputs of `ee359ad`
([runs/19_release_1_5_staging_reset.rst](runs/19_release_1_5_staging_reset.rst)), which run 20, a fresh clone of
`7f4c09e` through `make signoff` at all six levels, `signoff run --release` on the level and `make handoff-eco2`,
repeated with the same final DEF ([runs/20_release_1_5_clean.rst](runs/20_release_1_5_clean.rst)). DITHER_OFF alone was built in
run 17 ([runs/17_release_1_5_eco2.rst](runs/17_release_1_5_eco2.rst)) and repeated by run 18, a fresh clone of
`93657bb` through `make signoff` at all six levels
([runs/18_release_1_5_clean.rst](runs/18_release_1_5_clean.rst)). Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | 1.0 (run 08, `6777898`) | 1.1 (run 10, `6e62afa`) | 1.2 (run 11, repeated by run 12 at `1d9f8f7`) | 1.3 (run 13, repeated by run 14 at `ac74b74`) | 1.4 (run 15, repeated by run 16 at `a8b4100`) | 1.5 (run 19, repeated by run 20 at `7f4c09e`) |
|---|---|---|---|---|---|---| --- |
| Setup, func, shift and capture, SS with 5% OCV | 0 ps | +23.4 ps worst (adc_clk, front end); dsp_clk +28.2 ps | +23.4 ps worst, the same path | +17.6 ps worst at 714.2 ps (dsp_clk, half-band); adc_clk outputs +23.0 ps | +30.4 ps worst (dsp_clk, HB2 tree stage 0) | +26.7 ps worst (func and capture, SS) | +26.7 ps worst (func and capture, SS), the same path as 1.4; in the ECO stage's report DITHER_OFF paths +125.8 ps worst (write data to the flop) and the staging registers +126.8 ps |
| Hold, every mode, SS and FF | 0 ps | +9.3 ps worst | +9.4 ps worst | +4.2 ps worst (converter outputs in shift at FF) | +8.6 ps worst (capture at FF, register port input) | +9.8 ps worst (func, shift and capture at FF) | +9.8 ps worst; DITHER_OFF paths +30.5 ps worst (the flop's scan input at FF) |
| Cells | about 48,000 | 45,031 at synthesis, HB1_TAPS = 47 (the accepted length nearest 48,000) | 44,871 at synthesis of the patched RTL; 7 cells added by the ECO | 45,287 at synthesis of the grade's RTL at 714.2 ps; 51,939 placed | 42,010 at synthesis of the gated RTL (2,861 fewer than 1.1: the hold muxes of the gated groups); 48,126 placed | 42,010 at synthesis (1.3's netlist); 49,230 placed, 910 of them spares in 65 clusters | 1.4's 49,230 placed cells; 29 spares used, 0 cells added, removed, moved or resized (goals 0) |
| Outline | 1.3 times as tall as wide, 52%; die at most 20,800 um2 | 126.36 x 164.16 um, 1.30, 20,743 um2 | unchanged (frozen) | unchanged (frozen against 1.1: outline, pins, pin order) | unchanged (frozen against 1.1: outline, pins, pin order) | unchanged (frozen against 1.1: outline, pins, pin order) | unchanged (frozen against 1.4: outline, pins, pin order, base layers, clock tree with the moved flop) |
| ECO goals | cells added at most 9, none moved or removed, nets rerouted at most 15 | | 7 added, 0 moved, 0 removed, 13 nets rerouted | |  |  | 0 added, 0 moved, 0 removed, 0 resized; 68 nets changed (66 routed on M2 to M5, 2 trimmed); masks M2 to M5 and V1 to V4 |
| Skew per fast domain, every mode | 80 ps | 23.1 ps worst, routed and extracted (clock report) | 23.0 ps worst | 63.8 ps worst (adc_clk, port branch included) | 16.8 ps worst (adc_clk func, FF); each of the 14 gated subtrees within 6.3 ps | 20.5 ps worst (dsp_clk func, SS) | 20.5 ps worst (dsp_clk func, SS); adc_clk's ungated branch 11.6 ps at SS with the moved flop |
| Insertion per fast domain, every mode | 350 ps | 284.5 ps worst (adc_clk func, SS), 247.5 ps dsp_clk | 284.5 ps, 247.5 ps | 264.6 ps worst (adc_clk func, SS), 259.1 ps dsp_clk | 262.8 ps adc_clk, 271.5 ps dsp_clk (func, SS), gates included | 257.1 ps adc_clk (shift, SS), 273.9 ps dsp_clk (func, SS) | 257.4 ps adc_clk (shift, SS), 273.9 ps dsp_clk (func, SS) |
| Converter, dither and agc ports | 330/40 ps in, 375 ps out | met; worst output slack 51 ps (cnv_dither_b[1], SS) | met; agc_valid setup +67.4 ps at SS, +205.5 ps at FF; hold +185.4 ps at FF | met at 714.2 ps; outputs +23.0 ps setup at SS; port registers within 32.7 ps of the mean (limit 35.7 ps) | met; worst output slack +72.5 ps (cnv_dither_a[3], SS); port registers within 3.3 ps of the mean | met; worst output slack +61.4 ps (cnv_dither_b[2], SS); port registers within 2.0 ps of the mean | met; worst output slack +60.2 ps (cnv_dither_b[2], SS); port registers within 2.1 ps of the mean |
| Throughput | 8 adc_clk cycles per output | 8 | 8 | 8 | 8 | 8 | 8 |
| agc latency | 12 cycles | 9 | 9, agc_valid with it | 9, agc_valid with it | 9, agc_valid with it | 9, agc_valid with it | 9, agc_valid with it |
| Idle standard-cell power, the higher of idle from reset and between bursts | 15% of the workload | 7.28% (from reset; 7.20% between bursts, run 10 at `6e62afa`) | 7.28% (from reset; 7.19% between bursts) | 6.94% (higher of the two, of 39.4 mW) | 8.56% (2.30 mW of 26.91 mW; 1.1: 2.57 mW) | 8.83% (2.37 mW of 26.82 mW) | 8.83% (2.37 mW of 26.82 mW) |
| SLVT share | 35% of cells | 10.28% | 10.28% | 9.69% | 10.06% | 9.63% | 9.63% (1.4's cells) |
| Standard-cell power, workload at TT (`power_mw - macro_power_mw`) | 29.7 mW for 1.3 (85% of 1.1) | | 34.98 mW (111.82 mW in all) | | 26.71 mW (103.44 mW in all), 23.6% below 1.1 | 26.62 mW (103.35 mW in all), of which spares 0.085 mW; job target about 27.0 mW | 26.63 mW (103.36 mW in all); goal 29.7 mW |
| Static IR drop | 3% per rail | 2.36% VDD, 2.07% VSS, sustained window (memory power estimated) | 2.36% VDD, 2.07% VSS | 2.19% VDD, 1.27% VSS; the grade's goal 3% - 0.64% x (124.5 / 111.8) = 2.29% met | 1.62% VDD, 1.74% VSS | 2.28% VDD, 1.88% VSS (peak at a memory-clock leaf buffer beside the memory column) | 2.28% VDD, 1.88% VSS |
| Capture pulses per fast domain | exactly 2, one period apart | 2, 0.834 ns and 1.000 ns apart, RTL and final netlist | 2, 0.834 ns and 1.000 ns apart, RTL and final netlist | 2, 0.714 ns and 1.000 ns apart, RTL and final netlist | 2, 0.834 ns and 1.000 ns apart, RTL and final netlist | 2, 0.834 ns and 1.000 ns apart, RTL and final netlist | 2, 0.834 ns and 1.000 ns apart, RTL and final netlist |
| Scan chains | 16, each in one domain | 16 of 16 shift | 16 of 16 shift; chain 6 814 flops, one longer | 16 of 16 shift | 16 of 16 shift, with 1.1's length at every scan port; all 19 clock gates take scan_en | 16 of 16 shift, with 1.1's length at every scan port; the 65 spare flops in no chain | 16 of 16 shift; chain 6 815 flops with the DITHER_OFF flop, the others 1.4's |
| Synchronizer upsets (own limit 400 years a block) | | 6.2 x 10^13 years for the block at SS | 6.2 x 10^13 years for the block at SS | 3.0 x 10^8 years for the block at SS, at 1.4 GHz | 5.9 x 10^13 years for the block at SS | 6.05 x 10^13 years for the block at SS | 6.05 x 10^13 years for the block at SS |
| Coverage | 90% lines and branches | 96.7% and 95.7% | 96.7% and 95.8% | 96.6% and 95.8% | 96.7% and 95.7% on the gated RTL | 96.7% and 95.7% (1.3's RTL) | 96.7% and 95.8% on the patched RTL |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (the same survivor) | 29 of 30, 20 of 20 (the same survivor) | 29 of 30, 20 of 20 (the same survivor); an inverted gate enable among those caught | 29 of 30, 20 of 20 (the same survivor) | 29 of 30, 20 of 20 (the same survivor) |
| Routing layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply M8 ring and M9 straps | unchanged | unchanged | unchanged | unchanged | unchanged; new wiring on M2 to M5 only |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (frozen and goals judged, record compared); `--release` SIGNOFF PASS, 30 checks; release 1.0 at the same commit SIGNOFF PASS, 29 checks, also with `--release` | SIGNOFF PASS, 30 checks (frozen against 1.1, the IR goal and the record judged); `--release` SIGNOFF PASS, 30 checks; releases 1.0 and 1.1 at the same commit SIGNOFF PASS | SIGNOFF PASS, 30 checks (frozen against 1.1, the standard-cell power goal and the record judged); `--release` SIGNOFF PASS, 30 checks; releases 1.0, 1.1 and 1.2 at the same commit SIGNOFF PASS | SIGNOFF PASS, 29 checks in run 15 (record written with `--record`); in run 16 from a clean clone of `a8b4100`, SIGNOFF PASS, 30 checks (frozen against 1.1, the standard-cell power goal and the record judged); `--release` SIGNOFF PASS, 30 checks; releases 1.0 to 1.3 at the same commit SIGNOFF PASS | SIGNOFF OPEN, 29 passed (record compared with run 17's rows): every check but `frozen`, whose item `layer/M1` counts the 64 new V1 vias as M1 and is open as a tool row; the mask list from the GDS shows M1 unchanged; `--release` SIGNOFF FAIL on that item, 29 passed; in run 20 from a clean clone of `7f4c09e` the same verdicts, and releases 1.0 to 1.4 at the same commit SIGNOFF PASS |

## Status

Closed for release 1.0: every check of the sign-off command, with and without the release bars, and every own
check, on the layout of run 08 from a clean checkout; run 10 repeated it at `6e62afa` with the same final DEF.

Closed for release 1.1 (run 10): from a fresh clone of `6e62afa` with an empty `build/`, `make signoff` gave
SIGNOFF PASS for `rancagua_adc` (29 checks) and for `rancagua_adc_eco1` (30 checks: the frozen check against
1.0's final DEF, equivalence with the patched synthesis, the ECO goals and the record among them), every own
check passed on both layouts (the floorplan and scan targets of the ECO level and the bench in four states
included), `signoff run --release` gave SIGNOFF PASS on both configurations, and `make handoff` and `make
handoff-eco1` wrote and read back every view, the new pin and arc included. CI passed from a fresh clone of
`6e62afa` with an empty HOME: 6 passed, 0 failed, 645 s. There is no open item in `signoff/pending`.

Closed for release 1.2 (run 12): from a fresh clone of `1d9f8f7` with an empty `build/`, `make signoff` gave
SIGNOFF PASS for `rancagua_adc` (29 checks), `rancagua_adc_eco1` (30) and `rancagua_adc_1g4` (30: the frozen
check of outline and pins against 1.1's final DEF, equivalence with its own synthesis, its IR goal and the record
among them), with the same three final DEFs as runs 08 to 11, and every own check passed on all three layouts.
`signoff run --release` gave SIGNOFF PASS on the grade, `make handoff-1g4` wrote and read back every view with
the abstract's pins equal to 1.1's, and CI passed from a fresh clone of `1d9f8f7` with an empty HOME: 7 passed,
0 failed, 848 s ([runs/12_release_1_2_clean.rst](runs/12_release_1_2_clean.rst)). No item is open: the project
has no `signoff/pending` or `tb/pending` list.

Closed for release 1.3 (run 14): from a fresh clone of `ac74b74` with an empty `build/`, `make signoff` gave
SIGNOFF PASS for `rancagua_adc` (29 checks), `rancagua_adc_eco1` (30), `rancagua_adc_1g4` (30) and
`rancagua_adc_lp` (30: the frozen check of outline, pins and pin order against 1.1's final DEF, equivalence with
its own synthesis, the standard-cell power goal at 26.71 mW against 29.7 mW and the record among them), with
run 12's three final DEFs and run 13's, and every own check passed on all four layouts (6,166 s). A second fresh
clone of `ac74b74` gave SIGNOFF PASS with `signoff run --release` on release 1.3 (30 checks), `make handoff-lp`
wrote and read back every view with the abstract's pins equal to 1.1's, and CI passed from a fresh clone of
`ac74b74` with an empty HOME: 8 passed, 0 failed, 806 s ([runs/14_release_1_3_clean.rst](runs/14_release_1_3_clean.rst)).
No item is open in `signoff/pending`.

Closed for release 1.4 (run 16): from a fresh clone of `a8b4100` with an empty `build/`, `make signoff` gave
SIGNOFF PASS for `rancagua_adc` (29 checks), `rancagua_adc_eco1` (30), `rancagua_adc_1g4` (30),
`rancagua_adc_lp` (30) and `rancagua_adc_spare` (30: the frozen check of outline, pins and pin order against
1.1's final DEF, equivalence with 1.3's synthesis, the standard-cell power goal at 26.62 mW against 29.7 mW and
the record among them), with run 14's four final DEFs and run 15's, and every own check passed on all five
layouts, the spare inventory among them (9,048 s). A second fresh clone of `a8b4100` gave SIGNOFF PASS with
`signoff run --release` on release 1.4 (30 checks), `make handoff-spare` wrote and read back every view and the
spare list with the abstract's pins equal to 1.1's, and CI passed from a fresh clone of `159bc2b` (README changes
only after `a8b4100`) with an empty HOME: 9 passed, 0 failed, 1,212 s
([runs/16_release_1_4_clean.rst](runs/16_release_1_4_clean.rst)). No item was open in `signoff/pending` then.
The figures in this README come from the runs named in each column.

Open for release 1.5 (run 20): release 1.5 now also clears the table and statistics staging registers with the
adc reset, as the register map gives, by the same metal-only ECO on nine more of 1.4's spares (run 19). From a
fresh clone of `7f4c09e` with an empty `build/` and an empty HOME folder, `make signoff` gave SIGNOFF PASS for
the five earlier levels with their earlier final DEFs, and SIGNOFF OPEN for `rancagua_adc_eco2`: 29 checks
passed (equivalence with the mended RTL's synthesis, the rtl, bench, gate-level, coverage and mutant checks on
the mended RTL, the goals of no cell added, removed, moved or resized, and the record among them) and one item
open, the frozen check's `layer/M1` (listed in `signoff/pending` as a fault of the command, below). The command
returns 0 on an open verdict, so the exit status 0 of `make signoff` (9,804 s) does not mean that the level is
signed off. Every own check passed on all six layouts, release 1.5's spare inventory with 29 used spares and its
mask list among them, and release 1.5's final DEF is run 19's. In the same clone `signoff run --release` on the
level gave SIGNOFF FAIL, 29 passed, on that one item, and `make handoff-eco2` wrote and read back every view, the
spare list and the mask list, with the abstract's pins equal to 1.1's. CI passed from a fresh clone of `7f4c09e`
with HOME unset: 10 passed, 0 failed, 1,564 s ([runs/20_release_1_5_clean.rst](runs/20_release_1_5_clean.rst)).
Release 1.5 is built and checked in full; it stays open on the command's item alone.

Open and known limits:
- One mutant survives (a dsp drain counter with its run condition inverted). It needs a stop on the first
  RUNNING edge, which the register port cannot produce, so no test at the ports can catch it.
- The memories have a typical-only timing view and invented power tables, so their paths, the power (76.8 mW
  of 111.8 mW) and the IR drop are estimates. Sign-off adds the limits' 3 mW per memory to the view's own
  power, which is about three times the requirement's assumption.
- The memories have no layout in the kit, so DRC and LVS see only their pins, and DRC samples 45 of the die's
  221 windows per draw (five draws in run 05, none with a marker outside the stock rules).
- The LEF abstract has not been used to route a top.
- Make warns of an overridden recipe for the ECO level's final database and GDS, whose rules in `eco/eco.mk`
  replace the generic ones; the build is not affected.
- The grade leaves little margin in two places: its converter-side port registers lie within 32.7 ps of the
  domain's mean clock arrival against the 35.7 ps that sign-off allows at SS, and the converter outputs' hold in
  shift, against the tester's strobe at the mean arrival, is +4.2 ps at FF.
- The router's timer, with both corners in one session, reads that shift hold about 17 ps lower than the
  sign-off (-12.1 ps); the flow's own hold repair follows its timer, and a top timed the same way would too.
- The access bridge at an adc reset is now specified by order at the axi end (`interface.rst`, Accesses caught
  by an adc reset): an acknowledge seen first passes the real answer, a reset seen first gives SLVERR, and a
  write answered with SLVERR may have landed. The RTL of every release already does this, and `make
  lp-bridge-reset` covers both orders at 193 phases (810 accesses), so nothing is left for a functional ECO.
  The bridge's own header comment still says that every access caught by a reset gets an error; the released
  RTL is left unchanged for it.
- Release 1.3's lock-step bench (`lp/tb/halfband_lockstep_tb.sv`, also `make lp-lockstep`) is an extra bench
  of the level's sign-off, so it counts for coverage and mutants but not at a release, where the locked bench
  alone binds. The bridge's bench (`make lp-bridge-reset`) builds the bridge without the block's top and runs
  outside the sign-off command. With `scan_en`
  high the pair, tree and output groups reload the values they hold, so a lost test enable on those gates is
  invisible in simulation; the scan-shift check's trace of every gate's SE pin to `scan_en` covers it.
- Release 1.3 gates the half-bands only. The FIFO words and the adc register file would save about 1 mW more,
  but put gates into adc_clk's tree. Its idle ratio rose to 8.6%, since the workload fell more than idle
  power, and its memory figure moved by 0.11 mW with the pins' activity; both are estimates as before.
- The directed bench of the grade (`grade_1g4/tb/front_end_tb.sv`) counts for coverage and mutants, but not at
  a release; the grade's release bars rest on the locked bench alone.
- Release 1.5's frozen check fails one item, `layer/M1`: the command counts each of the ECO's 64 new V1 vias
  as an M1 change, because the via's definition holds an M1 landing. Each landing lies inside a cell's M1 pin
  and ASAP7 cells have their pins on M1 alone, so no metal-only fix can avoid them. The item stands in
  `signoff/pending` as a fault of the command; the mask list (`make eco2-mask-list`, an XOR of the 1.4 and 1.5
  GDS layer by layer, seen failing on a moved cell) stands in and shows M1 and every base layer unchanged.
- The sign-off command allows twelve bench runs, which the locked bench fills, so release 1.5's DITHER_OFF
  cases run inside the `dither` run after its own checks and a second power-up, and its staging cases at the
  start of `reset_tables`, not as runs of their own. The bench cannot see the exact edge w + 1 at the ports
  while a write is in flight, only at a start. The staging cases catch only a word 0 write in the bridge at an
  adc reset (not a word 1 write or a read), use minimum-length resets, do not show that the two staging
  registers are separate, and fail the in-flight cases only if none of the 18 resets caught the write. The
  power-up case can fail only where flops start unknown or random (the four-state bench and the sign-off's
  gate-level runs), since a two-state simulation starts them at 0.
- Releases 1.0 to 1.4 keep the staging registers through every reset and power them up unknown, so software
  for them must write word 0 before word 1 after every power-up and adc reset (`doc/integration.rst`).
- Release 1.5 holds DITHER_OFF in a spare flop outside `u_adc_registers`, so the register file's crossing bound
  in `constraints/crossings.sdc` misses it; its modes read `eco2/dither_off.sdc` as well, and so does its
  hand-off SDC. Chain 6 is one flop longer than in 1.4, which the tester's program must take.
- The hand-off check of releases 1.4 and 1.5 reads `hold_FF -1.11` ps in func and capture: the flow's timer, on
  the handed-off netlist, SPEF and constraints (for 1.5 also with the fast corner alone loaded), finds a half-band
  path in dsp_clk through two full adders with negative arc delays at -1.11 ps (-1.99 ps with the sign-off's
  own SPEF), where the sign-off's timer gives that endpoint +33.1 ps and passes hold in every mode. The check
  compares the two constraint sets and does not judge the figure. The cause of the difference is not found
  ([runs/18_release_1_5_clean.rst](runs/18_release_1_5_clean.rst)); a top timed with the flow's timer would
  report it.
- Release 1.4's static drop rose to 2.28% on VDD (1.62% in 1.3), at a leaf buffer of the memories' clock
  beside the memory column. It is within 3%, but with the chip grid's share (0.59%) the block and chip take
  2.87% of the 3%, and the grid was not changed.
- Release 1.4 has 65 clusters and 910 spare cells against about 54 and 800 planned: the macro column's rows
  need five clusters of their own, and the strips beside the column are 38.9 um and 63.3 um wide, not 49 um
  and 53 um (`doc/plan.rst`, Release 1.4).

## RTL freeze

The RTL is frozen at commit `a06cbf5`, the last change to `rtl/` (the third capture stage and the register
port's write priority came just before it, from the measured upset rate and from the bench). Later RTL changes
need a reason from a report, a review or a failing test, and a run record that gives it. Release 1.2 changes only the
front end, by the patch `grade_1g4/rtl.patch` of commit `068f6cf`, from the classes that run 11 measured.
Release 1.3 changes only the half-band decimator, its clock-gate wrapper and their instantiation, by the patch
`lp/rtl.patch`, from the power classes and load duties that run 13 measured. Release 1.5 changes only the adc
register file, the dither generator and their instantiation, by the patch `eco2/rtl.patch`: DITHER_OFF, and the
staging registers in the reset branch from the test that failed on the RTL before it (run 19).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench, memory simulation model |
| `model/` | Bit-accurate reference model and the half-band coefficient generator |
| `constraints/` | SDC for func, shift and capture, the crossings, and the flow's and synthesis's own SDC |
| `flow/` | One Tcl script per layout stage |
| `scripts/` | The project's own checks, the layout picture and the metastability characterization |
| `signoff/` | Sign-off configuration of the six levels, locked limits, open items |
| `eco/` | Release 1.1: RTL, model and bench patches, the level's design file and make rules |
| `grade_1g4/` | Release 1.2: the grade's RTL patch, design file, directed bench and make rules |
| `lp/` | Release 1.3: the level's RTL patch with the group clock gates, design file, make rules and directed benches |
| `spare/` | Release 1.4: make rules of the spare level |
| `eco2/` | Release 1.5: RTL, model and bench patches, design file, spare table, the flop's constraints and make rules |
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
| `make ci` | The test command: model check, lock, design and bench checks, the bench with four states, the flow through placement and scan stitching with its checks, equivalence of the placed netlist, the early sign-off, and for release 1.1 the lock, design and bench checks, the bench with four states, the ECO and its floorplan and scan targets, for release 1.2 the lock, design and bench checks, the bench with four states, its synthesis and placement through the scan stitch with the placed checks, and its early sign-off, the same steps for release 1.3, and for release 1.4 the lock and design checks, its placement through the spare stage and the scan stitch with the placed checks and the spare inventory, and its early sign-off (it shares 1.3's synthesis and bench steps), and for release 1.5 the lock, design and bench checks on the patched RTL and the bench with four states (its ECO starts from 1.4's routed database, which CI does not build). CI runs it from `.ci/run`. |
| `make synth` | Synthesis into `build/synth/` |
| `make cts`, `make route`, `make final`, `make gds` | Layout stages into `build/rancagua_adc/`, each redone only when its inputs' content changes |
| `make own-checks` | Scan shift, capture, four-state start, every bench run with four states, idle ratio, SLVT share and metastability checks on the final layout |
| `make signoff` | All six levels from a clean checkout: release 1.0 to GDS, the ECO of 1.1 on its final database, the grade's and release 1.3's synthesis and layout, release 1.4's layout, the ECO of 1.5 on 1.4's final database, then for each level the sign-off command, the project's own checks and the clock report (and for 1.4 and 1.5 the spare inventory, for 1.5 the mask list) |
| `make eco-sources`, `make eco-synth`, `make eco-gds` | The patched copy of release 1.1, its synthesis, and the ECO stage and GDS into `build/rancagua_adc_eco1/` |
| `make clock-report` | Insertion and skew per fast domain, mode and corner on the final database, with the clock arrival at the converter-side port registers |
| `make grade-gds`, `make grade-checks` | The 1.4 GHz grade laid out into `build/rancagua_adc_1g4/`, then its own checks, clock report and floorplan check against the layout of release 1.1 |
| `make grade-measure-first`, `make grade-classes`, `make grade-picture` | The failing classes of release 1.1's layout at 714.2 ps, the same classes on the grade's layout, and the grade's layout picture |
| `make handoff`, `make handoff-eco1` | GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of 1.0 into `build/handoff/` and of 1.1 into `build/handoff-eco1/`, each read back |
| `make handoff-1g4` | The same views of the 1.4 GHz grade (`rancagua_adc_1g4`) into `build/handoff-1g4/`, from its layout as it stands, with adc_clk at 714.2 ps. The read-back also checks that the abstract's pins and size are those of release 1.1's final DEF |
| `make lp-gds`, `make lp-checks`, `make lp-trial-tree`, `make lp-picture` | Release 1.3 laid out into `build/rancagua_adc_lp/`, its own checks with the floorplan and scan targets against 1.1, its trial tree at placement, and its layout picture |
| `make lp-load-duty`, `make lp-lockstep`, `make lp-bridge-reset` | The load duty of each register group on the workload in 1.1's RTL, the lock-step bench of the gated half-bands beside 1.1's, and the access bridge at an adc reset in both orders; `make lp-lockstep-broken` and `make lp-bridge-reset-broken` show each bench failing on a broken copy |
| `make handoff-lp` | The views of release 1.3 into `build/handoff-lp/`, read back, the abstract's pins against 1.1's final DEF |
| `make spare-gds`, `make spare-checks`, `make spare-picture`, `make spare-probe` | Release 1.4 laid out into `build/rancagua_adc_spare/` with its spare stage, its own checks (release 1.3's set, the floorplan and scan targets against 1.1, and the spare inventory), its layout picture with the clusters marked, and the sign-off probe at its stitched layout |
| `make spare-inventory`, `make spare-inventory-broken` | The spare inventory on a layout, run with the level's check variables (as `make spare-checks` does), and on three bad copies of the final DEF and netlist, each of which must fail |
| `make eco2-synth`, `make eco2-layout`, `make eco2-gds`, `make eco2-checks` | Release 1.5: the patched RTL's synthesis, the metal-only ECO on 1.4's final database into `build/rancagua_adc_eco2/`, its GDS, and its own checks (1.4's set against 1.4's layout, the spare inventory with the used spares, the mask list) |
| `make eco2-mask-list`, `make eco2-mask-list-broken`, `make eco2-inventory`, `make eco2-inventory-broken`, `make eco2-picture` | The mask list against 1.4's GDS and on three bad copies, the spare inventory with the used spares and on three bad copies, and the layout picture with the used spares and new wiring |
| `make handoff-eco2` | The views of release 1.5 into `build/handoff-eco2/`, read back, with the spare list marking the used spares and the mask list read back from the handed-off GDS |
| `make handoff-spare` | The views of release 1.4 into `build/handoff-spare/`, read back, the abstract's pins against 1.1's final DEF, and the spare list `rancagua_adc_spares.txt` read back against the final DEF |
| `make picture` | The layout picture above, from the final database |

`build/` may be a link to a cache folder; nothing under it is committed.
