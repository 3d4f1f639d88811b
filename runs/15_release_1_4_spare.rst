Run 15: release 1.4, spare cells for metal-only fixes
=====================================================

Level ``rancagua_adc_spare`` was built and signed off on the working tree with the layout inputs of commit
``2684fe2`` (the spare stage, the level's settings and its make rules; later commits change the hand-off, the
docs and the run table only): release 1.3's synthesized netlist laid out anew, in the outline and with the pins
of 1.1, with the spare stage between global placement and the scan stitch. The layout took 88 s to its final
database at four threads (the spare stage 1.8 s). The sign-off probe ran
at the stitched database, then two whole runs of the sign-off command, the second with ``--record`` for the run
table's rows, then every own check and ``make handoff-spare``. The final DEF's MD5 is ``49b22f3d...``. Releases
1.0 to 1.3 were rebuilt after the flow changes to run 14's final DEFs (``95512562...``, ``20f20f44...``,
``e97294ab...``, ``1f658361...``).

Spare plan
----------

The mix, ties, grid and domains are set out in ``doc/plan.rst`` (section "Release 1.4"). The cell histogram of
release 1.3's final netlist (48,126 cells) that the mix was checked against:

============ ======= ============================================================
Cell         Count   Spare
============ ======= ============================================================
SDFH         12,071  one SDFHx1 (SDFL: 180)
INV          11,972  two INVx1
BUF          3,788   a BUFx2 and a BUFx12f
AO32         3,561   one AO32x1, in place of the planned AOI22 (32 uses)
NOR2         2,245   two NOR2x1
AND2         1,135   one AND2x2, in place of one of the planned two NAND2 (168 uses)
OAI22        753     one OAI22x1
XOR2         675     one XOR2x1 (XNOR2: 241)
NAND2        168     one NAND2x1
============ ======= ============================================================

Full adders (5,155) are the next most common cell; an adder is rebuilt from gates in a metal-only fix rather
than kept as a spare. Each cluster adds a TIEHIx1 and a TIELOx1: 14 cells and 1.66 um2 in three rows.

============== ============ ============================ ============ ============================
Region         Tiles        Tile (um)                    Clusters     Farthest point of a tile
============== ============ ============================ ============ ============================
West strip     3 x 8        12.98 x 19.98                24           16.48 um
East strip     4 x 9        15.84 x 17.76                36           16.80 um
Macro column   one a run    19.76 wide, 1.9 to 4.1 tall  5            within a run of rows
Block                                                    65           910 cells, 1.8% of 49,230
============== ============ ============================ ============ ============================

The stage sampled every row each micron and every globally placed cell on a row: the farthest row point lies
17.92 um from a cluster, at the west edge at (2.16, 82.22) um, and the farthest cell 17.63 um. The inventory
on the final layout gives 16.93 um for the farthest of 48,320 standard cells. Without the five column
clusters, 312 cells of the final layout would lie beyond 20 um of every strip cluster (the farthest 24.3 um).
The clusters' domains are 30 adc_clk, 34 dsp_clk and one axi_clk. The axi_clk cluster is ``c43`` at
(116.6, 82.0) um, beside the register port, where axi_clk clocks 24% of the flops in reach. The layout
picture ``layout_spare.png`` marks every cluster.

The spare count after each stage, from the stage logs: 910 of 910 after the stitch, the tree, routing, the ECO
stage and the final stage, every one fixed and do-not-touch.

Sign-off probe
--------------

``make spare-probe`` at the first stitched database with spares (``excerpts/probe_15.txt``):

- structure, equiv and rtl on the stitched DEF, through a copy of the configuration that names it: all pass.
  The structure check lists no constant output or unread input for the spares, since their outputs are on no
  net, so the configuration has no ``[[allow]]`` entry for them. One naming ``spare_*`` would match nothing and
  fail.
- The constraints check needs routed parasitics in a whole run (``extraction found no routed net``), so it ran
  in the early sign-off on the same DEF: constrained 26 of 26, exceptions and sdc pass. The spare flops, clocked
  from their roots with D on tie-low, leave no unconstrained endpoint.
- CI's placed check: no unconstrained endpoint, every supply pin connected.

No check refused the spare structure, and nothing went to ``signoff/pending``.

Sign-off
--------

The first whole run passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the
level yet. The second, with ``--record``, gave SIGNOFF PASS (29 checks; antenna, rebuilt, levels, faults and
record not applicable) and wrote the rows. Frozen against 1.1's final DEF (outline, pins and pin order),
equivalence with 1.3's synthesis, the rtl check on 1.3's gated sources, and the standard-cell power goal at
26.623 mW against 29.7 mW all passed.

Before and after
----------------

Release 1.3 is run 13 (the layout that run 14 repeated); release 1.4 is this run.

================================== ============================== ==============================
Figure                             Release 1.3 (run 13)           Release 1.4 (run 15)
================================== ============================== ==============================
Cells at synthesis, placed         42,010; 48,126                 42,010; 49,230
Spares                             none                           910 in 65 clusters: 65 each of
                                                                  SDFHx1, NAND2x1, AND2x2, AO32x1,
                                                                  OAI22x1, XOR2x1, BUFx2, BUFx12f,
                                                                  TIEHIx1, TIELOx1; 130 each of
                                                                  NOR2x1 and INVx1
Cell area, utilization             8,130.7 um2, 53.7%             8,247.8 um2, 54.3% (spares
                                                                  108.0 um2)
Standard-cell power                26.707 mW                      26.623 mW (spares 0.085 mW)
Total power (memories estimated)   103.44 mW                      103.35 mW
Idle ratio (own check)             8.56% (2.302 mW of 26.91 mW)   8.83% (2.367 mW of 26.82 mW)
IR drop, VDD and VSS               1.62%, 1.74%                   2.28%, 1.88%
Setup, func SS / capture SS        +30.4 ps / +30.4 ps            +26.7 ps / +26.7 ps
Setup, shift SS                    +611.1 ps                      +611.7 ps
Hold, func FF / shift FF / capture +9.7 / +9.7 / +8.6 ps          +9.8 / +9.8 / +9.8 ps
FF
Gate enable setup, func SS         +246.4 ps                      +357.4 ps
Gate enable hold, func FF          +83.4 ps                       +83.1 ps
Converter output setup, SS         +72.5 ps (``cnv_dither_a[3]``) +61.4 ps (``cnv_dither_b[2]``)
Port windows, func SS (limit)      adc 3.3 (41.7), dsp 2.9 (50),  adc 2.0 (41.7), dsp 1.1 (50),
                                   axi 0.6 (100) ps               axi 1.9 (100) ps
Insertion, skew (clock report)     adc 262.8, dsp 271.5 ps;       adc 256.1, dsp 273.9 ps;
                                   skew 16.8 ps                   skew 20.5 ps
SLVT share                         10.06%                         9.63% (4,740 of 49,230)
Wire length, vias                  242,144 um; 404,496            243,463 um; 409,750
Router violations, DRC markers     0, 0                           0, 0
Coverage, lines and branches       96.7%, 95.7%                   96.7%, 95.7%
Mutants, all / control             29 of 30, 20 of 20             29 of 30, 20 of 20
Synchronizer upsets, block         5.9 x 10^13 years              6.05 x 10^13 years
================================== ============================== ==============================

Standard-cell power by class (``scripts/power_classes.py`` on each sign-off's per-instance report):

============================ ======= ========== ======= ==========
Class                        1.3     mW         1.4     mW
============================ ======= ========== ======= ==========
Registers                    12,267  15.297     12,332  15.379
Clock gates                  19      0.041      19      0.040
Clock buffers                466     5.368      432     5.166
Hold buffers                 2,414   0.392      2,348   0.353
Combinational                32,960  5.537      34,099  5.612
Leakage                              0.072              0.073
Standard cells                       26.707             26.623
============================ ======= ========== ======= ==========

The 65 spare flops add 0.085 mW to the registers, about 1.3 uW each for their clock pins, and the 845 other
spares 0.13 uW of leakage. The new layout's tree has 305 leaf buffers against 334, and its hold repair 66
fewer buffers, which together saved 0.24 mW. Standard-cell power therefore came out 0.08 mW below 1.3's, within
the job's target of about 27.0 mW. The drop rose at one spot. Its VDD peak is 16.0 mV at ``clkbuf_leaf_2__1670_``
(61.45, 36.99) um, a leaf buffer of the memories' clock at the west end of the east rows beside the memory
column, the same kind of spot as 1.3's VSS peak (``clkbuf_leaf_10__1670_`` at (61.45, 117.18) um). With the chip
grid's share of 0.59%, the block and chip take 2.87% of the 3%.

Endpoints by slack, setup in func at SS and hold in func at FF, gate enables included (``scripts/slack_table.py``):

======== ======== ===== ======== ======== ========= ========== ========
Release  Check    < 0   0 to 25  25 to 50 50 to 100 100 to 200 >= 200
======== ======== ===== ======== ======== ========= ========== ========
1.3      setup    0     0        47       541       1,848      22,616
1.4      setup    0     0        105      537       1,703      22,707
1.3      hold     0     8,526    12,130   3,948     33         367
1.4      hold     0     8,267    12,294   4,046     30         367
======== ======== ===== ======== ======== ========= ========== ========

Both have 25,052 timed endpoints in func. The spare flops' D pins are on a tie cell, carry no arrival, and add
none. Worst slack per mode and corner, setup and hold in ps:

======== ====== ============= ============= ============= =============
Mode     Corner 1.3 setup     1.3 hold      1.4 setup     1.4 hold
======== ====== ============= ============= ============= =============
func     SS     30.4          25.5          26.7          24.7
func     TT     188.8         14.6          172.8         14.9
func     FF     169.9         9.7           174.3         9.8
shift    SS     611.1         25.5          611.7         24.7
shift    TT     638.8         14.6          646.1         14.9
shift    FF     653.3         9.7           657.5         9.8
capture  SS     30.4          25.5          26.7          24.7
capture  TT     188.8         14.6          172.8         14.9
capture  FF     169.9         8.6           174.3         9.8
======== ====== ============= ============= ============= =============

Insertion and skew per domain from the clock report (the latest arrival and the spread of arrivals at one
corner, in every mode), in ps:

======== ============================== ==============================
Domain   1.3 (run 14)                   1.4
======== ============================== ==============================
adc_clk  insertion 262.8                insertion 257.1 (shift SS), skew at most 17.3
dsp_clk  insertion 271.5                insertion 273.9 (func SS), skew at most 20.5
Both     skew at most 16.8              skew at most 20.5
======== ============================== ==============================

Capture repeats func in both domains. A spare flop (``spare_c31_flop``) is the earliest dsp_clk sink, 253.4 ps at
SS, within the skew of the rest.

Own checks
----------

``make spare-checks`` (8 min): SLVT share 9.63%, scan shift through all 16 chains (813 to 814, 796 to 797 and
185 flops, as in 1.1) with every clock gate's test enable traced to ``scan_en``, two capture pulses per fast
domain 0.834 ns and 1.000 ns apart on the RTL and on the final netlist, four-state start, all 12 bench runs with
four states, idle ratio 8.83% (the higher of its two idle runs), synchronizer upsets 6.05 x 10^13 years for the
block, the clock report, the floorplan and scan targets against 1.1 (no pin moved, the same outline, 16 chains
holding 12,251 of 12,251 scan flops with 1.1's length at every scan port), and the spare inventory (65 complete
clusters, reach 16.93 um, ties, outputs, clocks, protection). ``make spare-inventory-broken`` failed the
inventory on each bad copy: the clusters and reach items with cluster ``c00`` removed (reach 27.10 um), the ties
item with ``spare_c10_nand2/A`` floating, and the outputs item with ``spare_c10_inv_0/Y`` on ``scan_en``
(``excerpts/bad_input_15.txt``).

``make handoff-spare`` wrote and read back every view in 59 s. All 90 read-back lines pass, none fails, and the
abstract's 406 pins equal 1.1's. The spare list holds 910 spares, each as placed in the final DEF, with its tie
cell and, for the flops, its domain.

CI's new step ``ci-spare`` ran on its own against the built layouts in 265 s: lock and design checks, the stitch,
the placed check, the inventory on the stitched layout and the early sign-off all passed.

What was not run, or not judged
-------------------------------

- No metal-only fix was made with the spares. The integration notes describe how one would use them, and the
  inventory as written expects every spare unused.
- The spares are RVT, and no fix's timing was tried with them.
- The IR drop's VDD peak rose from 1.62% to 2.28% at a memory-clock leaf buffer beside the memory column. It is
  within the 3%, but with the chip grid's share the block and chip take 2.87%, and the grid was not changed.
- The spare stage places clusters at tile centres on rows; it does not weigh the clusters by the local cell
  count beyond the east strip's ninth row.
