Run 13: release 1.3, standard-cell power recovered
==================================================

Level ``rancagua_adc_lp`` was built and signed off on the working tree with the layout inputs of commit
``ae0e2a6`` (the chain lengths by port of 1.1 came last): release 1.1's RTL with the level's patch
``lp/rtl.patch``, its own synthesis at 1.1's periods, a full layout in the outline and with the pins of 1.1, and
one whole run of the sign-off command with ``--record`` for the run table's rows. Earlier layouts of the level
were signed off on the way, as the attempts below give. Run 14 repeats all four levels from a clean checkout,
with the same final DEF, and its own checks and hand-off of this layout are quoted here.

Measured first
--------------

Release 1.1's sign-off power report of run 12 (``power/instances.tsv``, the workload at TT) split by class with
``scripts/power_classes.py``, and by register group with ``scripts/power_groups.py``, which joins each flop to
the load duty that ``make lp-load-duty`` counts over the same window (27,556 ns to 31,198 ns; 4,371 adc_clk and
3,642 dsp_clk cycles) in 1.1's RTL with the locked bench. The memories' Liberty power (52.84 mW) and the 24 mW
that the limits add for them are left out of the standard cells.

============================ ======= ========
Class                        Cells   mW
============================ ======= ========
Registers                    12,267  20.490
Clock gates (roots)          5       0.019
Clock buffers                483     7.374
Hold buffers                 1,951   0.492
Combinational                36,603  6.541
Leakage                              0.064
Standard cells                       34.981
============================ ======= ========

A flop that never toggles still costs 1.21 uW on dsp_clk (median of 1,007 such flops) and 1.45 uW on adc_clk.
The expected saving of a gate is (1 - duty) times the group's flops at that floor plus its share of the leaf
buffers that clock it.

============================ ======= ====== ===== ====== ======== ======================================
Group                        Flops   mW     Duty  Leaves Saving   Class served
============================ ======= ====== ===== ====== ======== ======================================
HB2 tree stage 0             988     1.222  0.148 75     1.396    registers, clock buffers
HB2 odd line                 874     1.081  0.148 82     1.234    registers, clock buffers, hold muxes
HB1 odd line                 836     1.140  0.297 77     0.975    registers, clock buffers, hold muxes
HB1 tree stage 0             836     1.121  0.297 71     0.975    registers, clock buffers
HB2 pair sums and centre     518     0.670  0.148 78     0.732    registers, clock buffers, hold muxes
HB2 even line                456     0.555  0.149 26     0.642    registers, clock buffers, hold muxes
FIFO storage words           304     0.423  0.062 13     0.562    not gated (adc_clk)
HB1 pair sums and centre     478     0.684  0.297 73     0.557    registers, clock buffers, hold muxes
HB1 even line                456     0.607  0.297 22     0.530    registers, clock buffers, hold muxes
HB2 tree stage 1             304     0.378  0.148 46     0.429    registers, clock buffers
adc register file            197     0.288  0.000 12     0.402    not gated (adc_clk)
HB1 tree stage 1             228     0.314  0.297 42     0.266    registers, clock buffers
CIC decimated section        228     0.445  0.496 19     0.232    not gated (adc_clk)
stream_out spare entries     96      0.117  0.000 5      0.169    not gated
axil_regs control            94      0.057  0.007 5      0.087    not gated
HB tree stage 2 and outputs  152     0.199  0.15,  28     0.195    registers, clock buffers, hold muxes
                                            0.30
Tuning and statistics lanes  3,352   6.676  0.994 163    0.039    not gated (load on 99.4% of cycles)
============================ ======= ====== ===== ====== ======== ======================================

Gates on every half-band group were expected to save 7.9 mW and bring the standard cells to about 27.1 mW,
against 29.7 mW. The FIFO words and the adc register file would add about 1 mW, but put gates into adc_clk's
tree, whose converter outputs bind, so they were left out.

Attempts
--------

1. The patch as first written put each tree stage's registers on the stage's gated clock inside one array.
   Synthesis took it, and the layout reached GDS in about three minutes, but the sign-off's rtl check failed:
   its reader saw the array as a memory with write ports on three clocks and could not map it. Each node now
   keeps its own register, and the array is a set of wires. That also cleared the simulator's multi-driver
   warning that the lock-step bench had shown. Standard-cell power was already 26.43 mW.
2. The second layout passed every check but one: the gate-level capture run of the locked bench failed on the
   final netlist, on all four seeds (``BVALID or BRESP changed before BREADY``, and the same for RVALID, one
   axi_clk edge after ``scan_mode`` fell). A probe in the gate-level simulation showed 25 axi_clk edges in
   shift (24 shifts and one from the clock switch), which left ``bvalid_q`` and ``rvalid_q`` at 1. The chain
   stitched by location in the new layout had put them 25 places after two write-data flops, where 1.1's chain
   has other flops. The register port's chain now keeps 1.1's order (``scripts/scan_order.py``), since its
   flops and places are 1.1's, and the gate-level capture run passed.
3. The own floorplan check, given the chain lengths of 1.1 to compare, failed on that layout: four chains
   differed by one flop (the 814-flop chain of adc_clk had moved from scan port 6 to port 0, and two dsp_clk
   chains had swapped 796 and 797). The stitch now takes 1.1's length for each scan port and gives each chain
   the length of the port that its place selects.
4. The final layout, with ``--record``: SIGNOFF PASS, 29 checks, and the run table's rows.

No sizing recovery was run after routing, so the slack histogram below is that of the routed layout as the
flow left it, and no margin was spent on power.

Result
------

Standard-cell power on the workload at TT is 26.71 mW, against the goal's 29.7 mW and 1.1's 34.98 mW (-23.6%).
The 14 gates hold 6,126 flops (49.9% of the block's) and open on 21.9% of dsp_clk cycles on average (29.7% in
HB1, 14.8% in HB2). The final DEF's MD5 is ``1f658361...``.

============================ ========== ========== =======================================================
Class                        1.1, mW    1.3, mW    Note
============================ ========== ========== =======================================================
Registers                    20.490     15.297     half-band flops from 8.00 mW to 2.78 mW
Clock gates                  0.019      0.041      14 group gates added
Clock buffers                7.374      5.368      334 leaf buffers drive registers, 396 in 1.1
Hold buffers                 0.492      0.392      2,414 cells (1,951 in 1.1)
Combinational                6.541      5.537      hold muxes of the gated groups removed
Leakage                      0.064      0.072
Standard cells               34.981     26.707     goal at most 29.7
Total (memories estimated)   111.82     103.44     memories 76.84 and 76.74 mW
============================ ========== ========== =======================================================

============================ ========== ==========
Unit                         1.1, mW    1.3, mW
============================ ========== ==========
``u_halfband_decimator_1``   4.914      2.571
``u_halfband_decimator_2``   4.556      1.461
Clock tree                   7.406      5.431
Top-level logic and repair   1.874      1.033
Tuning correction, 4 lanes   31.58      31.53
Code statistics, 4 lanes     30.29      30.20
Other units                  7.20       7.21
============================ ========== ==========

The lanes' figures include their memories' Liberty power (26.4 mW for each group of four).

Before and after
----------------

Release 1.1 is run 12's sign-off of ``rancagua_adc_eco1`` (the same layout as run 10); release 1.3 is this run.

================================== ============================== ==============================
Figure                             Release 1.1 (run 12)           Release 1.3 (run 13)
================================== ============================== ==============================
Standard-cell power                34.98 mW                       26.71 mW
Total power                        111.82 mW                      103.44 mW
Group gates, gated flops           none; 5 root gates             14; 6,126 flops (49.9%)
Mean load duty of gated flops                                     21.9%
Idle ratio (own check)             7.29% (2.571 mW of 35.26 mW)   8.56% (2.302 mW of 26.91 mW)
IR drop, VDD and VSS               2.36%, 2.07%                   1.62%, 1.74%
Setup, func SS / capture SS        +23.4 ps / +23.4 ps            +30.4 ps / +30.4 ps
Setup, shift SS                    +505.4 ps                      +611.1 ps
Hold, func FF / shift FF / capture +9.6 / +9.4 / +9.6 ps          +9.7 / +9.7 / +8.6 ps
FF
Gate enable setup, func SS         +213.7 ps (root gates)         +246.4 ps (group gates included)
Gate enable hold, func FF          +125.8 ps                      +83.4 ps
Converter output setup, SS         +50.4 ps (``cnv_dither_b[1]``) +72.5 ps (``cnv_dither_a[3]``)
Port windows, func SS (limit)      adc 8.3 (41.7), dsp 4.9 (50),  adc 3.3 (41.7), dsp 2.9 (50),
                                   axi 1.0 (100) ps               axi 0.6 (100) ps
Clock arrival, mean, func SS       adc 248.1, dsp 222.6 ps        adc 230.5, dsp 243.6 ps
Insertion, skew (clock report)     adc 284.5, dsp 247.5 ps;       adc 262.8, dsp 271.5 ps;
                                   skew 23.0 ps                   skew 16.8 ps
Cells at synthesis, placed         44,871; 51,309                 42,010; 48,126
SLVT share                         10.28%                         10.06%
Wire length, vias                  264,598 um; 444,581            242,144 um; 404,496
Router violations, DRC markers     0, 0                           0, 0
Coverage, lines and branches       96.7%, 95.8%                   96.7%, 95.7%
Mutants, all / control             29 of 30, 20 of 20             29 of 30, 20 of 20
================================== ============================== ==============================

Endpoints by slack, setup in func at SS and hold in func at FF, gate enables included (``scripts/slack_table.py``):

======== ======== ===== ======== ======== ========= ========== ========
Release  Check    < 0   0 to 25  25 to 50 50 to 100 100 to 200 >= 200
======== ======== ===== ======== ======== ========= ========== ========
1.1      setup    0     1        154      591       1,858      22,434
1.3      setup    0     0        47       541       1,848      22,616
1.1      hold     0     7,526    11,385   5,675     37         367
1.3      hold     0     8,526    12,130   3,948     33         367
======== ======== ===== ======== ======== ========= ========== ========

The setup margin grew, since the half-bands' tree no longer carries hold muxes. Hold moved toward its floor:
the gated flops see dsp_clk later than 1.1's, so more paths into them needed padding, and the flow pads to its
10 ps margin.

Trial tree
----------

``make lp-trial-tree`` on the tree stage's database, with placement parasitics, before routing, in func at SS
(capture gives the same figures for the fast domains, and func at FF puts the worst hold at -3.8 ps on an HB1
tree register before the routed layout's repair). Each gate's clock pin sees the clock 175 ps to 240 ps after
the port, and its flops 283 ps to 291 ps, level with the ungated flops of dsp_clk. The tree builder balanced
the ungated sinks onto the gated subtrees, whose gate and buffers take a little more than the leaf level they
replace: dsp_clk's mean arrival is 287 ps against 262 ps in 1.1's trial tree. That is far within 350 ps, and
adc_clk, with no gate, stays as in 1.1 (275 ps against 282 ps). The converter outputs keep +42 ps and +50 ps
here, and every port's registers lie within 3.1 ps of their mean.

.. code-block:: text

   trial tree of 6_cts, func at SS, placement parasitics
   adc_clk registers             5707 pins  min  272.0  max  280.8  mean  274.5  skew   8.8  off mean   6.4
   dsp_clk registers             6381 pins  min  283.3  max  291.1  mean  287.1  skew   7.8  off mean   4.0
   converter side (adc_clk)       221 pins  min  273.4  max  279.0  mean  276.5  skew   5.6  off mean   3.1  window  41.7
   stream port (dsp_clk)          153 pins  min  285.3  max  287.2  mean  286.5  skew   2.0  off mean   1.2  window  50.0
   register port (axi_clk)         91 pins  min  146.4  max  147.4  mean  147.0  skew   1.0  off mean   0.6  window 100.0
   gate u_halfband_decimator_1.g_tree_gate[0].u_gate.u_icg   836 pins  min  284.2  max  288.8  mean  286.5  skew   4.6  off mean   2.3  gate CLK 177.9
   gate u_halfband_decimator_1.g_tree_gate[1].u_gate.u_icg   228 pins  min  284.3  max  288.4  mean  286.1  skew   4.1  off mean   2.2  gate CLK 197.9
   gate u_halfband_decimator_1.g_tree_gate[2].u_gate.u_icg    42 pins  min  288.9  max  290.7  mean  289.9  skew   1.7  off mean   0.9  gate CLK 218.5
   gate u_halfband_decimator_1.u_even_gate.u_icg   456 pins  min  284.3  max  289.2  mean  286.9  skew   5.0  off mean   2.6  gate CLK 196.0
   gate u_halfband_decimator_1.u_odd_gate.u_icg   836 pins  min  284.4  max  289.5  mean  287.1  skew   5.1  off mean   2.7  gate CLK 177.5
   gate u_halfband_decimator_1.u_out_gate.u_icg    38 pins  min  288.6  max  289.8  mean  289.2  skew   1.2  off mean   0.6  gate CLK 218.0
   gate u_halfband_decimator_1.u_pair_gate.u_icg   478 pins  min  284.1  max  290.7  mean  286.5  skew   6.5  off mean   4.1  gate CLK 177.7
   gate u_halfband_decimator_2.g_tree_gate[0].u_gate.u_icg   988 pins  min  285.5  max  290.4  mean  287.6  skew   4.8  off mean   2.8  gate CLK 176.1
   gate u_halfband_decimator_2.g_tree_gate[1].u_gate.u_icg   304 pins  min  283.3  max  291.0  mean  288.3  skew   7.6  off mean   5.0  gate CLK 195.4
   gate u_halfband_decimator_2.g_tree_gate[2].u_gate.u_icg    38 pins  min  286.2  max  287.6  mean  286.8  skew   1.5  off mean   0.8  gate CLK 218.6
   gate u_halfband_decimator_2.u_even_gate.u_icg   456 pins  min  284.2  max  288.9  mean  286.1  skew   4.7  off mean   2.8  gate CLK 194.2
   gate u_halfband_decimator_2.u_odd_gate.u_icg   874 pins  min  284.7  max  291.1  mean  288.0  skew   6.4  off mean   3.2  gate CLK 174.9
   gate u_halfband_decimator_2.u_out_gate.u_icg    34 pins  min  287.4  max  289.7  mean  289.0  skew   2.3  off mean   1.6  gate CLK 239.4
   gate u_halfband_decimator_2.u_pair_gate.u_icg   518 pins  min  283.5  max  290.1  mean  286.9  skew   6.6  off mean   3.4  gate CLK 175.1
   output setup cnv_dither_*     slack   41.9 at cnv_dither_a[3]
   output setup agc_*            slack   50.2 at agc_q[3]
   setup adc_clk    worst slack   23.8 at u_split_pair_q.error_a[15]$_DFF_P_/D
   setup dsp_clk    worst slack   21.0 at u_halfband_decimator_2.g_channel[0].g_level[2].g_node[7].g_register.value[31]$_DFF_P_/D
   setup axi_clk    worst slack  309.6 at u_axil_regs.s_axil_rdata[22]$_DFFE_PP_/D
   hold  adc_clk    worst slack   25.2 at u_counter_capture_qa.count_falling[1]$_DFF_N_/SI
   hold  dsp_clk    worst slack   17.0 at u_halfband_decimator_1.g_channel[1].g_level[4].g_node[2].g_register.value[2]$_DFF_P_/D

Own checks
----------

In run 14's ``make signoff`` on this layout (``excerpts/own_checks_14.txt``): SLVT share 10.06%, scan shift
through all 16 chains with the 19 clock gates' test enables traced to ``scan_en``, two capture pulses per fast
domain 0.834 ns and 1.000 ns apart on the RTL and on the final netlist, four-state start, all 12 bench runs with
four states, idle ratio 8.56% (2.302 mW of 26.91 mW, the higher of its two idle runs), synchronizer upsets 5.9 x
10^13 years for the block, the clock report (insertion 262.8 ps in adc_clk and 271.5 ps in dsp_clk, skew 16.8 ps
at worst, each gated subtree within 6.3 ps at func SS) and the floorplan and scan targets against 1.1 (no pin
moved, the same outline, 16 chains with 1.1's length at every scan port, no scan port moved). ``make handoff-lp``
wrote and read back every view, 89 read-back lines pass and none fails, and the abstract's 406 pins equal 1.1's.
The bad-input runs of the new checks and benches are in ``excerpts/bad_input_13.txt``.

What was not run, or not judged
-------------------------------

- No sizing recovery was run after routing, so no margin was spent on power.
- The lock-step bench is an extra bench of the level's sign-off: it counts for coverage and mutants, but not at
  a release, where the locked bench alone binds (and still catches 29 of 30 mutants, a gate enable among them).
  The access bridge's bench (``make lp-bridge-reset``) builds the bridge without the block's top and runs
  outside the sign-off command.
- With ``scan_en`` high the pair, tree and output groups reload the values they hold, so a lost test enable on
  those gates cannot be seen in simulation. The scan-shift check's trace of every gate's SE pin to ``scan_en``
  covers it instead.
- The memories' power is the estimate of every release; it moved by 0.11 mW with the workload's pin activity.
