Run 04: whole sign-off run, SIGNOFF PASS
=========================================

The layout of run 03 (same RTL and flow) was judged again with the finished testbench, in one whole run of
the sign-off command with ``--record`` on 8 cores (33 minutes). The testbench changes that made bench, gatesim,
coverage and mutants pass were all on the bench side: an AXI handshake sampled after the clock edge, the
stream scoreboard's choice among readings of which words the dsp side discards around a stop, start or reset,
the agc latency of 9 after the third capture stage, and checks that judged outputs before reset had acted.

Result: ``SIGNOFF PASS rancagua_adc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (excerpt in ``excerpts/signoff_04.txt``).

=========================== ==============================================================
Figure                      Value
=========================== ==============================================================
Setup slack, worst mode     +13.5 ps (func and capture, SS)
Hold slack, worst mode      +8.3 ps
Clock latency, skew         256 ps (shift, SS), 20.5 ps; clock slew 28 ps
Bench                       11 runs; adc cycles per output 8, agc latency 9 cycles
Coverage                    lines 96.7%, branches 95.7%
Mutants                     28 of 30 over all modules, 20 of 20 in control logic
Gate simulation             22 of 22 on the synthesized and final netlists
Power, IR drop              41.4 mW (31.6 mW of it the memories' stated figure), 0.83%
Routing, DRC, LVS           no router marker; 33,137 deck markers in rules that stock blocks break too
=========================== ==============================================================

The project's own checks on the same layout (``make own-checks``) all passed: idle standard-cell power 2.69 mW
against 34.95 mW for the workload, 7.69%; SLVT 8.71% of cells; 16 of 16 chains shift; two capture pulses per
fast domain, 0.834 ns and 1.000 ns apart, on the RTL and on the final netlist; every control output known after
reset in the four-state simulation. The flow's own clock report on the tree stage gives insertion up to 288 ps
(adc_clk, func) and skew up to 68 ps (dsp_clk, shift), inside 350 ps and 80 ps.

CI (``make ci``) passed on the same tree: 5 passed, 0 failed in 18.6 minutes.

Not checked here: the two surviving mutants (a dsp stop one cycle after RUNNING is reached, and an adc reset
released one edge earlier) change only timing that the ports and the specification leave free. DROP_COUNT
saturation at 65,535 is reached by no run. The memories' timing and power rest on a typical-only view with
estimated figures, so their paths and the power are estimates.

The RTL was frozen at commit a06cbf5 after this run: no sign-off check or own check called for a change, and
the bench found no RTL fault.

The clock report (``make clock-report``) was seen to fail on a bad input: with the skew limit set to 40 ps in a
copy of the settings it failed all six domain and mode pairs.
