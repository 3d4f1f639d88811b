Run 05: scoped crossing bounds, sustained power window, clean-checkout sign-off
==============================================================================

This run took commit ``7feab62`` from a fresh clone with an empty ``build/`` through ``make signoff`` on 8
cores: synthesis, every layout stage, the GDS, one whole run of the sign-off command, the own checks and the
clock report on the final database. It took 2,281 s (38 minutes) and 7.1 GB at its peak.

What changed against run 04
---------------------------

The crossing bounds covered whole clock pairs (adc_clk to dsp_clk, the register clock to adc_clk, dsp_clk to
scan_clk in capture), so a new path between those clocks would have been held to 833 ps and passed.
``constraints/crossings.sdc`` now names each crossing's own launch and capture registers by query (FIFO Gray
pointers and reset flags into the first synchronizer flop, stored words into the read register, bridge flags,
request fields into the adc registers, response fields into the axi registers), and ``capture.sdc`` does the
same for the register port against dsp_clk. Before the change we listed every path between the clock pairs on
the run 04 layout: 542 from adc_clk to dsp_clk, 5 back, 4,831 from axi_clk to adc_clk and 36 back, all of them
inside the new sets, and each set holds registers of one clock only. In capture the same holds for the 5,492
paths between the fast clocks and scan_clk outside the scan ports. Any other path is now an ordinary path.
Synthesis keeps the unit hierarchy, so it reads ``synthesis.sdc`` with the clock-pair bounds, and its netlist
is unchanged. The flow's repair after the tree took slightly different choices with the new exceptions (38
more cells in the final netlist, 50,608 placed cells against 50,646).

Power and IR drop are now computed over the sustained part of the workload run, 27,556 ns to 31,198 ns, which
the bench prints as ``FIGURE workload_start_ns`` and ``workload_end_ns``.

Result
------

``SIGNOFF FAIL rancagua_adc (not signed off): 27 passed; failed: record``. Only the record check failed, on the
three figures that the changes were meant to move::

    fail excepted_endpoints: 1220, recorded as 1280 (within 0.02)
    fail exceptions: 38, recorded as 32 (within 0.02)
    fail power_mw: 111.47, recorded as 41.441 (within 0.829)

Every own check passed: SLVT 8.75%, 16 of 16 chains shift, two capture pulses per fast domain 0.834 ns and
1.000 ns apart, every control output known after reset, idle 2.681 mW against 34.932 mW (7.67%), clock report
inside its limits. The figures were then recorded with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on the same build.

============================ ============== ============== ==============================================
Figure                       Run 04         Run 05         Note
============================ ============== ============== ==============================================
Setup slack, worst           +13.5 ps       +16.8 ps       func and capture, SS
Hold slack, worst            +8.3 ps        +9.8 ps        FF
Exceptions, excepted ends    32, 1,280      38, 1,220      scoped crossing bounds
Placed cells                 50,646         50,608
Power (TT)                   41.4 mW        111.5 mW       whole run, then the sustained window
of it memories               31.6 mW        76.8 mW        estimate, see below
IR drop VDD, VSS             0.83%, 0.80%   2.37%, 1.91%   limit 3%
Insertion, skew (flow)       288 ps, 68 ps  272.6, 20.0 ps tree stage, then routed and extracted
DRC, router markers          0, 0           0, 0
============================ ============== ============== ==============================================

Power figures
-------------

The two power figures now agree. Both are at the typical corner, on the final netlist with the layout's
parasitics, over the same window, with activity from a zero-delay simulation (so glitches are not counted):

============================== ========================= ============================ ===============
Figure                         Activity                  Window                       Standard cells
============================== ========================= ============================ ===============
Sign-off ``power``             its own workload run      27,556 ns to 31,198 ns       34.6 mW
Idle-ratio check (workload)    simulator, random start   27,542 ns to 31,185 ns (RTL) 34.9 mW
============================== ========================= ============================ ===============

Run 04's 9.8 mW of standard cells in sign-off was the average over the whole 60.8 us run, which is mostly reset,
table loading and settling. The memory share works as follows: sign-off takes each memory's internal power
from the kit's view at the window's activity (6.6 mW each, 52.8 mW for eight) and adds the 3 mW per memory of
the limits (24 mW), 76.8 mW in all. Over run 04's whole run the kit's view gave 7.6 mW for the eight memories,
hence 31.6 mW. The kit's register-file view has invented power tables, and the requirement assumes 3 mW per
table memory and 1 mW per statistics memory (16 mW), so the memory figure and the drop that rests on it are
estimates on the high side.

The drop rose from 0.83% to 2.37% with the higher power, and stays inside the 3% limit. Its worst point is a
clock leaf buffer at (40.5 um, 156.9 um) beside the IA memories, where the M2 rails run furthest from an M9
strap pair. The grid was not changed.

Clock insertion and skew
------------------------

``make clock-report`` now reads each mode's sign-off SDC on the final database with the extracted SPEF, one
session per mode and corner, and takes the late arrival at every register and memory clock pin from the clock
port. Insertion is the latest arrival, skew the spread of the arrivals at one corner.

======== ======= ====== ======= ========== ========== ========
Domain   Mode    Corner Pins    Min ps     Max ps     Skew ps
======== ======= ====== ======= ========== ========== ========
adc_clk  func    SS     5714    252.7      272.6      19.9
adc_clk  func    FF     5714    152.3      170.9      18.6
adc_clk  shift   SS     5709    229.9      244.1      14.2
adc_clk  shift   FF     5709    138.6      154.7      16.1
adc_clk  capture SS     5714    252.7      272.6      19.9
adc_clk  capture FF     5714    152.3      170.9      18.6
dsp_clk  func    SS     6381    234.7      254.7      20.0
dsp_clk  func    FF     6381    143.2      160.2      17.0
dsp_clk  shift   SS     6376    234.2      244.2      10.0
dsp_clk  shift   FF     6376    143.3      152.8      9.5
dsp_clk  capture SS     6381    234.7      254.7      20.0
dsp_clk  capture FF     6381    143.2      160.2      17.0
======== ======= ====== ======= ========== ========== ========

The tree-stage report of run 04 took the earliest early arrival against the latest late one on estimated
wires, hence its 68 ps. Measured that way on the routed layout the spread is at most 58 ps. In shift, the five
controller flops of each domain stay on the port clock and are left out. The latest pin in func is the
controller's scan_en synchronizer (272.6 ps), which drives no port, and the converter-side output flops see
the clock at about 258 ps. The plan's insertion budget for those flops is derived again in ``plan.rst``.

Worst paths
-----------

From sign-off's timing reports (``python3 scripts/worst_paths.py --per-group``), the five worst setup and three
worst hold paths at SS and FF in func, with the worst of each other group:

============ ============= ======== ======== =============================================================
Mode corner  Check, group  Slack ps Data ps  Path (largest cell share)
============ ============= ======== ======== =============================================================
func SS      setup dsp_clk +16.8    908.5    ``u_halfband_decimator_2.pair_sum[1][8][1]`` to
                                             ``staged[1][82][33]`` (13 full adders, 475 ps)
func SS      setup dsp_clk +16.8 to +16.9    the same start to ``staged[1][82][34, 30, 36, 35]``
func SS      setup adc_clk +21.1    738.3    ``u_front_end_qb.increment[2][1]`` to ``code[5]`` (9 full
                                             adders, 519 ps)
func SS      setup axi_clk +358.2   409.0    ``u_dsp_reset_sync.reset_stage[1]`` to ``u_axil_regs.s_axil_rdata``
func SS      hold  dsp_clk +27.5    47.0     half-band 2 scan neighbours (``pair_sum`` to ``odd_line``)
func SS      hold  adc_clk +28.1    47.1     ``u_split_pair_i.agc_out`` scan neighbours
func FF      setup adc_clk +125.4   57.9     ``cnv_count_ib[36]`` to ``count_falling[36]`` and four more
                                             converter inputs
func FF      hold  adc_clk +9.8     37.6     ``u_cic_decimator.comb`` scan neighbour to
                                             ``u_tuning_correction_ib.offset_3``
func FF      hold  adc_clk +9.8     26.6     ``u_split_pair_i.agc_out`` scan neighbours
func FF      hold  dsp_clk +9.8     32.0     ``u_halfband_decimator_1.pair_sum`` scan neighbours
============ ============= ======== ======== =============================================================

Capture gives the same paths as func. Shift has +441 ps of setup (the controller's pulse enable into its
gate) and the same hold paths as func on scan_clk. Every worst hold path ends on the scan input (SI) of a chain
neighbour, which is timed in func too.

The worst setup margin is on dsp_clk in the second half-band's symmetric pair sum, whose product tree runs 13
full adders deep in 908 ps. The adc_clk margin of +21.1 ps is held by the front end's phase sum, nine full
adders in 738 ps of the 833 ps period. The next steps to widen it would be to register the front end's adder
tree once more (the gain-control tap has 3 of its 12 cycles to spare) and to let repair move the chain's
cells to SLVT, which 8.75% of the cells use against the 35% allowed.

DRC windows
-----------

The ASAP7 deck runs on 45 of the die's 221 windows of 10 um in each run, drawn by the seed. Besides this run's
draw, four more draws ran with ``--only drc --seed N``, each with its own ``--out``:

=========== ========== ================= ============ =======================================
Draw        Run time   Windows           Judged       Stock markers (rules)
=========== ========== ================= ============ =======================================
run 05      in run     45 of 221         0            33,153 (19)
seed 1      1,175 s    45 of 221         0            33,365 (20)
seed 2      1,012 s    45 of 221         0            33,236 (18)
seed 3      861 s      45 of 221         0            26,984 (19)
seed 4      1,190 s    45 of 221         0            31,335 (19)
=========== ========== ================= ============ =======================================

Placed by the centre of each window's cells, the five draws cover at least 117 different windows of the 221.
Every marker lies in the 20 rules that stock blocks break too (GATE.S.1, LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, M5.W.2, M8.S.8, M8.W.3, M9.S.8, V0.S.1, V1.S.4 and the
AUX.2 via rules from V2 to V7), which the check does not judge, and no draw found a marker outside them. The
draws ran on the main checkout's layout, which is the same DEF as this run's.

Not checked here
----------------

The record check fails in this run by design. The two surviving mutants and the metastability of the placed
capture cells are covered in later records.
