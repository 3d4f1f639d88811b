Run 03: third capture stage, crossings listed, second whole sign-off run
========================================================================

This run took the RTL with the third counter-capture stage (commit cea3b62) and the fixes of run 02 through
the whole flow and one whole sign-off run with ``--record``. The testbench was being reworked while the run
went on, so the bench-based checks (bench, gatesim, coverage, mutants, power, ir) read a bench in mid-edit and
say nothing about the design here. They were run again on the finished bench (run 04).

Why the third stage
-------------------

The capture flop's regeneration constant, measured in the circuit simulator with the kit's transistor models,
is 11.0 ps at the slow corner. With half a period to resolve (348 ps) the block's 180 free-running counter bits
gave a mean time between upsets of about 1.6 days. A second rising-edge flop gives a full period more. The
cost is 180 flops (synthesis went from 44,593 to 45,039 cells with the other fixes) and one cycle of agc
latency, 8 to 9 against the limit of 12.

Result
------

=========== ======= ====================================================================
Check       Verdict Lines from the report
=========== ======= ====================================================================
slack       PASS    66 of 66; setup slack 13.5 ps, hold 8.3 ps over func, shift, capture at SS and FF
clocks      PASS    27 of 27; latency 256 ps, skew 20.5 ps
crossings   PASS    13 of 13; every crossing listed, none unlisted in func or capture
structure   PASS    7 of 7; the 4 byte address bits listed
electrical  PASS    19 of 19; every port has a buffer
routing     PASS    6 of 6; wire length 263,900 um
drc, lvs    PASS
equiv, rtl  PASS
=========== ======= ====================================================================

Before and after run 02:

=========================== ============ ============
Figure                      Run 02       Run 03
=========================== ============ ============
Setup slack (worst mode)    25.1 ps      13.5 ps
Hold slack (worst mode)     7.6 ps       8.3 ps
Synthesized cells           44,585       45,031
Die area                    20,596 um2   20,743 um2
crossings, structure,       FAIL         PASS
electrical
=========================== ============ ============

The project's own checks on this layout: SLVT share 8.71% (4,411 of 50,646 cells), all 16 chains shift their
pattern, two capture pulses per fast domain one period apart on the RTL and on the final netlist, and every
control output known after reset in the four-state simulation. The trial tree figures of the flow's own report
are 288 ps of insertion for adc_clk in func (inside the 350 ps limit, 18 ps over the plan's 270 ps budget) and
68 ps of skew in shift. The early sign-off on the stitched DEF passed sdc, constrained and exceptions
(``runs/excerpts/early_03.txt``).
