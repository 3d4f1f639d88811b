Run 07: SLVT reset release flops, whole sign-off run of the release candidate
==============================================================================

The metastability check of run 06's layout (``make metastability``) passed every group with SLVT stages by
more than 10^14 years, but the reset release flops, which are plain DFFASRHQNx1 RVT flops with an asynchronous
set and so are left alone by the scan swap, held 397 years at 1,000 resets a second (tau_C 25 ps). The check's
limit is 400 years a block, so that a chip of four blocks keeps 100 years. The six flops now take the SLVT
master (tau_C 13.6 ps), commit ``e0e7d89``, and the flow was rerun from the scan swap. The layout of commit
``3de0247`` was judged in one whole run of the sign-off command with ``--record`` on 11 cores (22 minutes).

Result: ``SIGNOFF PASS rancagua_adc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The metastability check on the same layout, without the sign-off comparison: ``PASS metastability:
block 6.18e+13 years between upsets, worst group Reset release 1.19e+14 years, limit 400 years``.

============================ ============== ============== ==========================================
Figure                       Run 06         Run 07         Note
============================ ============== ============== ==========================================
Setup slack, worst           +21.0 ps       +23.4 ps       func and capture, SS
Hold slack, worst            +8.6 ps        +9.3 ps        FF
Placed cells                 50,617         51,302         more hold buffers in the ECO stage
Cell area                    8,355 um2      8,391 um2
Power (TT, window)           111.6 mW       111.8 mW       76.8 mW of it memories (estimate)
IR drop VDD, VSS             2.40%, 2.01%   2.36%, 2.07%   limit 3%
Insertion adc_clk, dsp_clk   -              284.5, 247.5   ps, func SS, clock report
Skew adc_clk, dsp_clk        -              23.1, 16.0     ps, worst mode and corner
Mutants                      29 of 30       29 of 30
Block MTBU (SS)              397 years      6.2 x 10^13    years, ``make metastability``
============================ ============== ============== ==========================================

Worst paths (``python3 scripts/worst_paths.py --per-group``):

============ ============= ======== ======== =============================================================
Mode corner  Check, group  Slack ps Data ps  Path (largest cell share)
============ ============= ======== ======== =============================================================
func SS      setup adc_clk +23.4    738.6    ``u_front_end_qa.increment[0][0]`` to ``code[5]`` (9 full
                                             adders, 501 ps)
func SS      setup adc_clk +26.2    734.0    ``u_front_end_qb.increment[2][1]`` to ``code[5]``
func SS      setup dsp_clk +28.2    893.9    ``u_halfband_decimator_2.pair_sum[1][10][1]`` to
                                             ``staged[1][84][32]`` (13 full adders, 427 ps)
func SS      setup adc_clk +28.5    725.9    ``u_front_end_ib.increment[2][2]`` to ``code[5]``
func SS      setup dsp_clk +32.0    896.1    ``u_halfband_decimator_1.pair_sum[0][4][2]`` to
                                             ``staged[0][64][37]``
func SS      hold  adc_clk +24.8    49.2     ``u_counter_capture_ib.count_falling`` scan neighbours
func FF      setup adc_clk +137.6   63.5     ``cnv_count_ib[42]`` to ``count_falling[42]`` and four more
                                             converter inputs
func FF      hold  adc_clk +9.3     25.4     ``u_dither_gen.dither_b_out[3]`` to ``u_split_pair_i.agc_out[5]``
                                             (scan input)
func FF      hold  adc_clk +9.3     26.2     ``u_split_pair_i.agc_out`` scan neighbours
func FF      hold  adc_clk +9.6     28.3     ``u_counter_capture_ib.count_falling`` scan neighbours
============ ============= ======== ======== =============================================================

The adc_clk margin is now held by the front end's phase sum, nine full adders in 739 ps of the 833 ps period,
and the dsp_clk margin by the half-bands' pair sums. Widening it further would take another register in the
front end's adder tree (the gain-control tap has 3 of its 12 cycles to spare) or SLVT cells along those chains
(the block uses about 9% SLVT of the 35% allowed).

The converter-side output flops see the clock 265 ps to 267 ps after the pin at SS, and the worst output slack
is 51 ps (``cnv_dither_b[1]``). The latest adc_clk pin (285 ps) is a statistics memory's read clock.

This layout is the release candidate. The release run (run 08) repeats it from a clean checkout.
