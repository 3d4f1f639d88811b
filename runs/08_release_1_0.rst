Run 08: release 1.0 from a clean checkout
=========================================

Commit ``6777898`` (tag ``v1.0``) was cloned afresh next to the lock, with an empty ``build/``, and taken
through ``make signoff``: synthesis, every layout stage, the GDS, one whole run of the sign-off command, the own
checks (SLVT share, scan shift, capture on the RTL and the final netlist, four-state start, idle ratio,
metastability) and the clock report on the final database. ``signoff run signoff/rancagua_adc.toml --release``
and ``make handoff`` then ran in the same checkout. The layout is the same DEF as run 07's.

Result of ``make signoff``: ``SIGNOFF PASS rancagua_adc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with the lock compared and the record check within 2% of ``runs/signoff.csv``. Every own
check passed. Excerpts are in ``excerpts/signoff_08.txt``, ``idle_ratio_08.txt``, ``capture_08.txt``,
``own_checks_08.txt`` and ``handoff_08.txt``.

Result of ``signoff run --release``, which applies the release bars and allows no open item: ``SIGNOFF PASS
rancagua_adc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (``report.json`` has
``release: true`` and nothing left unrun).

============================ ================== =================================== ==========================
Step                         Wall time          Result                              Log
============================ ================== =================================== ==========================
``make signoff``             2,983 s (50 min)   SIGNOFF PASS, own checks pass       ``build/make_signoff.log``
``signoff run --release``    1,803 s (30 min)   SIGNOFF PASS, release bars          ``build/release.log``
``make handoff``             104 s              every view written and read back    ``build/handoff.log``
============================ ================== =================================== ==========================

Before and after
----------------

Run 04 was the first SIGNOFF PASS. Between the two the crossing bounds were scoped to their registers, power
and drop were taken over the sustained window, the clock report moved to the routed layout, every synchronizer
stage became an SLVT flop, and the testbench gained the exact reset-release checks.

================================ ====================== ====================== ================================
Figure                           Run 04                 Run 08                 Limit
================================ ====================== ====================== ================================
Setup slack, worst               +13.5 ps               +23.4 ps               0
Hold slack, worst                +8.3 ps                +9.3 ps                0
Die                              20,743 um2             20,743 um2             at most 20,800 um2
Placed cells, cell area          50,646, 8,355 um2      51,302, 8,391 um2
Exceptions, excepted endpoints   32, 1,280              38, 1,220
Insertion, worst domain and mode 288 ps (tree stage)    284.5 ps (routed)      350 ps
Skew, worst domain and mode      68 ps (tree stage)     23.1 ps (routed)       80 ps
Power, TT                        41.4 mW (whole run)    111.8 mW (sustained)   estimate, memories 76.8 mW
Static drop VDD                  0.83% (whole run)      2.36% (sustained)      3%
Idle ratio                       7.69%                  7.28%                  15%
SLVT share                       8.71%                  10.28%                 35%
Mutants                          28 of 30, 20 of 20     29 of 30, 20 of 20     26 of 30, 14 of 20
Block MTBU, SS                   not computed           6.2 x 10^13 years      400 years (own limit)
DRC judged, router markers       0, 0                   0, 0
================================ ====================== ====================== ================================

Clock report
------------

================ ======= ====== ======= ========== ========== ========
Domain           Mode    Corner Pins    Min ps     Max ps     Skew ps
================ ======= ====== ======= ========== ========== ========
adc_clk          func    SS     5714    261.4      284.5      23.1
adc_clk          func    FF     5714    167.7      182.8      15.1
adc_clk          shift   SS     5709    235.9      259.0      23.1
adc_clk          shift   FF     5709    147.8      163.0      15.2
adc_clk          capture SS     5714    261.4      284.5      23.1
adc_clk          capture FF     5714    167.7      182.8      15.1
dsp_clk          func    SS     6381    231.5      247.5      16.0
dsp_clk          func    FF     6381    138.3      154.8      16.5
dsp_clk          shift   SS     6376    229.8      241.3      11.5
dsp_clk          shift   FF     6376    137.8      151.6      13.8
dsp_clk          capture SS     6381    231.5      247.5      16.0
dsp_clk          capture FF     6381    138.3      154.8      16.5
================ ======= ====== ======= ========== ========== ========

Power figures and capture pulses
--------------------------------

Both power figures are at the typical corner, on the final netlist with the layout's parasitics, from
zero-delay activity (no glitches). Sign-off gives 111.8 mW over 27,556 ns to 31,198 ns of its workload run,
35.0 mW of it standard cells and 76.8 mW the memories' estimate. The idle-ratio check gives 35.30 mW of
standard cells over the workload window 27,542 ns to 31,185 ns and 2.57 mW over the idle window 213 ns to
3,545 ns, 7.28%.

The capture simulation of the final netlist gives, for each fast domain and each of three shift patterns,
exactly two pulses one period apart. After the random pattern adc_clk rises at 24,178.911 ns and 24,179.745 ns
(0.834 ns apart) and dsp_clk at 24,179.500 ns and 24,180.500 ns (1.000 ns apart). The RTL gives the same.

Worst paths
-----------

The layout is run 07's, so the worst paths are those listed in ``07_release_candidate.rst``: setup is held by
the front end's phase sum on adc_clk (+23.4 ps) and the half-bands' pair sums on dsp_clk (+28.2 ps), and every
worst hold path ends on a scan input (+9.3 ps at FF).

Not checked here
----------------

The memories' timing and power rest on the kit's typical-only view and the limits' stated power, so the paths
through them, the power and the drop are estimates. One mutant survives (the dsp drain counter with its run
condition inverted), which no sequence at the ports can reach. DRC judged 45 of the 221 windows in this run,
like each draw of run 05. The abstract has not been used to route a top.
