Run 11: release 1.2, the 1.4 GHz grade
======================================

Level ``rancagua_adc_1g4`` was built and signed off on the working tree at commit ``ae312c4`` (layout
settings) with the grade's RTL patch of ``068f6cf``: its own synthesis at 714.2 ps, a full layout in the outline
and with the pins of release 1.1, and one whole run of the sign-off command, then ``make grade-checks``,
``make handoff-1g4``, and a second whole run with ``--record`` for the run table's new rows. Run 12 repeats all
three levels from a clean checkout.

Measured first
--------------

Release 1.1's final layout and SPEF, timed by the layout tool's timer at 714.2 ps with the grade's
constraints, one session per mode and corner (``make grade-measure-first``): 420 endpoints miss setup at SS in
func and capture, in 20 classes. No hold misses, and shift meets. Depth counts the cells on the data path after
the launching register.

======================================= ==== ======== ===== ===================================================================
Class (unit: register)                  Ends Worst ps Depth Cause
======================================= ==== ======== ===== ===================================================================
u_front_end: code                       17   -100.8   12    sum of 15 three-bit increments in one stage, nine full-adder levels
u_tuning_correction: write_word         35   -98.5    20    table loop: select of the travelling copy and the 32-bit offset add
u_code_statistics: write_word           95   -92.5    16    statistics loop: saturating 32-bit adds of occupancy and error sum
u_split_pair: error_a                   11   -87.7    18    split error yA - yB from y_full, with its saturation
u_tuning_correction: y_full             45   -86.5    16    offset - slope x dither, the product and the subtract
u_cic_decimator: comb                   24   -81.3    18    comb differences of the CIC
u_split_pair: delta_a                   53   -74.4    23    LMS step: error shifted by the step size, rounded
u_cic_decimator: integrator             11   -73.3    17    integrator accumulation at the full rate
u_code_statistics: u_statistics.u_macro 16   -70.4    17    access steering into the memory inputs
u_split_pair: split_error               7    -68.5    17    split error register, the same subtract
(port): cnv_dither_b                    4    -67.3    2     clock at 265 ps plus 87 ps to the pin, against 314 ps
(port): agc_i                           16   -59.7    2     the same, agc output flops
u_split_pair: error_b                   5    -58.8    17    as error_a
(port): agc_q                           16   -58.3    2     the same, agc output flops
(port): cnv_dither_a                    4    -57.7    2     as cnv_dither_b
(port): agc_valid                       1    -50.0    2     the same, the ECO flop
u_split_pair: average                   30   -32.8    11    (yA + yB) / 2 with saturation
u_tuning_correction: u_table.u_macro    4    -25.1    12    access steering into the table memory inputs
u_code_statistics: word_3               22   -22.0    11    statistics pipeline word, add of the landed entry
u_code_statistics: copy_word            4    -7.5     10    statistics copy register select
======================================= ==== ======== ===== ===================================================================

Attempts
--------

Each layout below was judged at routing by the same timer and, from the fourth on, by the sign-off command's
slack and clocks checks, before the next change.

#. Release 1.1's RTL synthesized at 714.2 ps and laid out with 1.1's flow, outline and pins: every datapath
   class closes (the synthesis picks faster adders and SLVT on those cones), and only the 41 converter outputs
   miss, by up to 40 ps, with their flops at 272 ps to 282 ps.
#. A branch of the adc tree for the 221 converter-side port registers, still on 1.1's RTL: the outputs meet
   by 19 ps to 26 ps at 204 ps of arrival, but in shift their hold against the tester's strobe at the mean
   arrival reads -8.3 ps on this timer.
#. The front end's patch (stage m + 4 loses 155.2 ps in the synthesized netlist), and the pulse and root
   gates straight on the net ahead of them: sign-off's slack passes (the timer above reads
   shift hold 17 ps lower than the sign-off), but the clocks check fails its port window: the capture flops'
   falling edge comes about 30 ps after the output flops' rising edge, and sign-off holds both within 35.7 ps
   of the domain's mean arrival. Six capture leaves straight on the root gate's net then slowed the root gate
   by 25 ps and the whole tree with it, so the outputs missed setup by 0.8 ps and the window again.
#. The capture flops on stronger leaves behind a buffer of their own, the root gate at its largest size, and
   M9 pairs against the memory column: sign-off passes slack (setup +17.6 ps, hold +4.2 ps) and clocks (port
   window 32.7 ps of 35.7 ps at SS). This is the layout signed off here.

The IR goal failed on the third layout (2.77% against 2.29%), with a second M9 pair between each two of 1.1's
alone. The worst drops sat in the rows beside the memory column, up to 9 um from a stack, where the tree's leaf
buffers gather; a pair against each side of the column brought the drop to 2.19%.

Result
------

One whole run of the sign-off command on the final layout gave SIGNOFF FAIL on the record check alone (the run
table had no row for the level yet, 29 checks passed). The run with ``--record`` then wrote the rows into
``signoff.csv``. ``make grade-checks`` passed every own check, the clock report and the floorplan and scan
targets against 1.1; ``make handoff-1g4`` wrote and read back every view in 47 s, 89 lines pass, none fails,
with the abstract's 406 signal pins equal to 1.1's final DEF.

The grade's IR goal, derived from 1.1: the chip grid took 0.64% to the block's pins at 111.8 mW, and its drop
grows with the block's current, so the block keeps 3% - 0.64% x (power / 111.8 mW). At 124.5 mW that is
3% - 0.71% = 2.29%, and the block's worst rail reads 2.19% (goal figure ``ir_drop_margin_pct`` +0.094).

Failing classes after
---------------------

The same timer and method on the grade's final layout (``make grade-classes``), worst slack of each class of
the table above; the front end's stage m + 3 (``partial``) takes +41.1 ps.

======================================= =============== ====== =====
Class (unit: register)                  1.1 at 714.2 ps 1.2    Depth
======================================= =============== ====== =====
u_front_end: code                       -100.8          +129.8 7
u_tuning_correction: write_word         -98.5           +21.9  19
u_code_statistics: write_word           -92.5           +29.6  16
u_split_pair: error_a                   -87.7           +29.5  15
u_tuning_correction: y_full             -86.5           +16.9  17
u_cic_decimator: comb                   -81.3           +37.6  14
u_split_pair: delta_a                   -74.4           +16.3  19
u_cic_decimator: integrator             -73.3           +32.5  16
u_code_statistics: u_statistics.u_macro -70.4           +27.1  17
u_split_pair: split_error               -68.5           +32.4  15
(port): cnv_dither_b                    -67.3           +28.2  2
(port): agc_i                           -59.7           +27.6  2
u_split_pair: error_b                   -58.8           +96.7  13
(port): agc_q                           -58.3           +25.0  2
(port): cnv_dither_a                    -57.7           +29.9  2
(port): agc_valid                       -50.0           +27.1  2
u_split_pair: average                   -32.8           +29.2  13
u_tuning_correction: u_table.u_macro    -25.1           +33.8  12
u_code_statistics: word_3               -22.0           +116.7 7
u_code_statistics: copy_word            -7.5            +110.6 7
======================================= =============== ====== =====

Before and after
----------------

=================================== ============================= =============================================
Figure                              Run 10 (1.1 at 833.3 ps)      Run 11 (1.2 at 714.2 ps)
=================================== ============================= =============================================
Setup func, SS / FF                 +23.4 / +137.6 ps             +17.6 / +103.6 ps
Setup shift, SS / FF                +433.9 / +593.4 ps            +314.8 / +471.0 ps
Setup capture, SS / FF              +23.4 / +137.6 ps             +17.6 / +103.6 ps
Hold func, SS / FF                  +24.8 / +9.6 ps               +24.9 / +9.4 ps
Hold shift, SS / FF                 +24.8 / +9.4 ps               +24.1 / +4.2 ps (output hold, ``agc_i[4]``)
Hold capture, SS / FF               +24.8 / +9.6 ps               +24.9 / +9.4 ps
Converter outputs, setup SS         +51 ps (run 07), agc_valid    +23.0 ps (``agc_q[3]``)
                                    +67.4 ps
Port registers' clock, SS / FF      265 ps to 267 ps at SS        earliest 184.2 ps against a mean of 216.8 ps
                                                                  at SS, 115.1 ps against 138.5 ps at FF
                                                                  (sign-off); clock report: capture flops
                                                                  224 ps to 230 ps, output flops 201 ps to
                                                                  202 ps at SS, 148 ps to 155 ps and 125 ps
                                                                  to 127 ps at FF
Cells at synthesis / placed         44,871 / 51,309               45,287 / 51,939
SLVT share                          10.28%                        9.69%
Power, sustained window (TT)        111.8 mW                      124.5 mW
IR drop, VDD / VSS                  2.36% / 2.07% (limit 3%)      2.19% / 1.27% (goal 2.29%)
Idle ratio (higher of two)          7.28%                         6.94% of 39.4 mW
Synchronizer upsets, block          6.2 x 10^13 years             3.0 x 10^8 years (limit 400 years)
Insertion, skew (clock report)      284.5 ps, 23.0 ps             264.6 ps, 63.8 ps (adc_clk, func SS)
Wire length, vias                   264,598 um                    268,865 um, 461,485 vias
Router violations, DRC              0, 0                          0, 0
Coverage, lines / branches          96.7% / 95.8%                 96.6% / 95.8%
Mutants, all / control              29 of 30, 20 of 20            29 of 30, 20 of 20
=================================== ============================= =============================================

The slack figures are the sign-off command's at its SS and FF corners. The hold figure of shift at FF is the
converter outputs' against the tester's strobe at the mean clock arrival, the price of the early port branch;
the layout tool's timer, with both corners in one session, reads it at -12.1 ps, which is why the flow's own
hold repair padded some outputs in the earlier attempts. The upset figure fell because the counter bits move
1.4 x 10^9 times a second and the resolve time of every stage is shorter at 714.2 ps; the worst group is the
FIFO read pointer at 5.2 x 10^8 years.

Own checks at the grade's period
--------------------------------

Every own check now takes its clock periods from the level's design file and holds them against an
independent statement of the level's period: the benches against the limits file, the idle ratio against the
layout's SDC, the clock report against the mode's constraints, the metastability estimate against the
constraints of its resolve step and the sign-off's timing facts. Each was run once on the grade with a wrong
period or input and failed, for example ``FAIL capture adc_clk period: 0.8333 ns driven, 0.7142 ns specified``
with the two pulses 0.834 ns apart, and ``FAIL metastability counter capture first hop`` when the first hop
was taken from a half-period of 833.3 ps. The commands and their FAIL lines are in
``excerpts/wrong_period_11.txt``; they ran on an earlier layout of the grade, since they exercise the checks
and not the layout. The floorplan and scan targets were seen to fail against a copy of 1.1's DEF with
``agc_valid`` moved by 0.432 um and against release 1.0, which lacks ``agc_valid``.

What was not run, or not judged
-------------------------------

* The memories have a typical-only timing view, invented power tables and no layout, so their paths, 85.5 mW
  of the 124.5 mW and the IR drop are estimates, and DRC and LVS see only their pins.
* DRC ran on 45 of the die's 221 windows, as the sign-off command draws them; 53,223 markers in rules that
  stock blocks break too are not judged.
* The rtl check rests 1,083 of 38,701 compare points on 20,000 random cycles rather than a proof, and
  equivalence compares with scan_en at 0 only.
* One mutant survives, the dsp drain counter's run condition, as in 1.0 and 1.1; no stimulus at the ports can
  reach it. The directed bench ``front_end_tb`` counts for coverage and mutants, but not at a release.
* The port window leaves 3.0 ps at SS, and the outputs' shift hold 4.2 ps at FF.
