Run 06: SLVT synchronizer stages, whole sign-off run
====================================================

The characterization of the cells that the layout of run 05 places (``plan.rst``, Metastability) gave every
synchronizer stage an RVT scan flop, chosen by synthesis and kept by the scan swap. Its regeneration constant
at SS is about 22.5 ps, twice the 11 ps of the SLVT flop that the plan had assumed. At the routed resolve
times that left three groups on adc_clk far short of a product life:

============================ ====================
Group (first stage)          MTBU, RVT as placed
============================ ====================
Counter capture (SDFLx1)     about 1 year
FIFO read pointer (SDFHx1)   19 days
Bridge request (SDFHx1)      75 days
============================ ====================

The structure was not the cause: a two-flop synchronizer on adc_clk leaves its first flop about 640 ps, which
is 29 RVT time constants but 57 SLVT ones. The scan swap now gives the SLVT twin to the counter capture's
falling-edge and resolving stages (360 flops), to every synchronizer stage of the crossings (31) and to the
reset synchronizers' plain stages (6), commit ``6851998``. The flow was rerun from the scan swap, closing at
+16.1 ps in its own ECO timing with 60 hold buffers.

The layout was then judged in one whole run of the sign-off command with ``--record`` on 10 cores (25
minutes, main checkout at ``6851998``).

Result: ``SIGNOFF PASS rancagua_adc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``.

============================ ============== ============== ==========================================
Figure                       Run 05         Run 06         Note
============================ ============== ============== ==========================================
Setup slack, worst           +16.8 ps       +21.0 ps       func and capture, SS
Hold slack, worst            +9.8 ps        +8.6 ps        FF
Placed cells                 50,608         50,617
Cell area                    8,349 um2      8,355 um2
SLVT share (sign-off size)   8.75%          see run 07     own check
Clock latency, skew          256 ps, 22 ps  268 ps, 20 ps  sign-off's figures at port registers
Power (TT, window)           111.5 mW       111.6 mW       76.8 mW of it memories (estimate)
IR drop VDD, VSS             2.37%, 1.91%   2.40%, 2.01%   limit 3%
Mutants                      28 of 30       29 of 30       testbench of ``ef3f028``
DRC (judged, stock markers)  0, 33,153      0, 32,796
============================ ============== ============== ==========================================

The worst paths stay where they were in run 05 (``python3 scripts/worst_paths.py --per-group``):

============ ============= ======== ======== =============================================================
Mode corner  Check, group  Slack ps Data ps  Path (largest cell share)
============ ============= ======== ======== =============================================================
func SS      setup dsp_clk +21.0    903.9    ``u_halfband_decimator_1.pair_sum[0][10][2]`` to
                                             ``staged[0][71][31]`` (11 full adders, 368 ps)
func SS      setup adc_clk +23.9    742.7    ``u_front_end_qb.increment[2][1]`` to ``code[5]`` (9 full
                                             adders, 522 ps)
func SS      setup adc_clk +24.2    726.7    ``u_front_end_qa.increment[0][0]`` to ``code[5]``
func SS      setup dsp_clk +24.4    907.2    ``u_halfband_decimator_1.pair_sum[0][4][2]`` to
                                             ``staged[0][64][26]``
func SS      setup dsp_clk +25.3    899.3    ``u_halfband_decimator_2.pair_sum[1][7][3]`` to
                                             ``staged[1][81][28]``
func SS      hold  adc_clk +24.5    50.9     ``u_counter_capture_ib.count_falling`` scan neighbours
func FF      setup adc_clk +131.4   69.6     ``cnv_count_ib[36]`` to ``count_falling[36]`` and four more
                                             converter inputs
func FF      hold  dsp_clk +8.6     30.1     ``u_halfband_decimator_1.staged`` scan neighbours
func FF      hold  adc_clk +9.3     29.6     ``u_counter_capture_ib.count_falling`` scan neighbours
func FF      hold  adc_clk +9.5     26.1     ``count_resolved[29]`` to ``count_out[22]`` scan neighbours
============ ============= ======== ======== =============================================================

Capture gives the same paths as func, and shift has +420 ps of setup. Every worst hold path ends on the scan
input of a chain neighbour. The faster SLVT capture flops moved the worst hold paths into the counter capture's
chains, and the flow's hold repair kept them at +9 ps.

The drop's worst point moved to a clock leaf buffer at the west edge (2.8 um, 54.3 um), with 16.8 mV. The own
checks and the clock report of this layout ran in run 07, from a clean checkout.
