Run 01: first synthesis and placement
=====================================

The first synthesis of the whole RTL at the slow corner and the first trip through the floorplan, scan swap,
placement, scan stitching and a trial clock tree. The run set HB1_TAPS and checked the plan's timing, floorplan
and clock budgets before the RTL is frozen.

Cell count
----------

The first synthesis, with HB1_TAPS = 31, gave 41,083 cells. Every accepted HB1 length is below the planned
48,000, so HB1_TAPS = 47 comes nearest. Synthesis at 47 taps gave 44,593 cells (SLVT 5.5%). The half-band unit
alone, synthesized as its own top at 23, 31 and 47 taps, took 7,222, 8,465 and 11,850 cells.

============================ ========== ==========
Unit                         31 taps    47 taps
============================ ========== ==========
u_halfband_decimator_2       12,971     12,911
u_halfband_decimator_1       7,848      11,400
u_tuning_correction_* (each) 1,486      1,480
u_code_statistics_* (each)   1,272      1,270
u_cic_decimator              1,506      1,506
u_sample_fifo                1,183      1,183
u_split_pair_* (each)        852        851
u_adc_registers              886        886
rest                         4,057      4,056
Total                        41,083     44,593
============================ ========== ==========

Timing
------

At placement, slow corner, ideal clocks, 5% derates and the specification's uncertainty:

=========== ========== ================================================================ ==============
Clock       WNS        Worst endpoint                                                   5% of period
=========== ========== ================================================================ ==============
adc_clk     +3.5 ps    ``u_counter_capture_ia.count_falling[38]`` from ``cnv_count_ia``  -42 ps
dsp_clk     -6.1 ps    ``u_halfband_decimator_1.staged[1][85][37]``, HB1 adder tree       -50 ps
axi_clk     +396.5 ps  ``u_axil_regs.s_axil_rdata[24]``                                   -100 ps
=========== ========== ================================================================ ==============

Every clock is within 5% of its period, so the RTL needs no change for timing. After the trial tree and repair
the flow's timer shows no negative slack at either corner.

The synthesis estimate had found ``m_axis_tready`` 52 ps short of its 500 ps input budget, because TREADY
steered a four-entry shift register with fanouts above 30. The stream buffer was changed to a head register
with three spare entries, so that TREADY only enables the head register, before this run.

Floorplan and trial tree
------------------------

The floorplan check passed every item: 52.0% utilization after the scan swap, die 125.9 x 163.6 um (1.300 as
tall as wide), the memory column at 40% of the width with table memories at R0 and statistics memories at MY,
pins on their edges, 16 chains in one domain each with the 180 falling-edge capture flops first.

=========== ======== ============= =============== ==========
Domain      Mode     Insertion ps  Skew ps         Verdict
=========== ======== ============= =============== ==========
adc_clk     func     222.9 - 276.3 53.4            PASS
adc_clk     shift    215.1 - 273.7 58.6            PASS
dsp_clk     func     223.7 - 273.4 49.7            PASS
dsp_clk     shift    215.1 - 270.8 55.6            PASS
=========== ======== ============= =============== ==========

The latest adc_clk sink is a memory clock pin at 276.3 ps, 6 ps over the plan's 270 ps budget for func and
inside the 350 ps limit. Capture uses the same clock path as func. These figures come from the flow's own
estimate of the tree wires, not from extracted parasitics.

The M8 layer carries only the core ring: straps across the rows left rails of the other net unconnected near
each strap, so the mesh uses M9 straps at most 20 um apart, with one pair over each memory.
