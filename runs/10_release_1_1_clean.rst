Run 10: release 1.1 from a clean checkout, both levels
======================================================

Commit ``6e62afa`` was cloned afresh next to the lock, with an empty ``build/`` (a link to an empty cache
folder), and taken through ``make signoff``: synthesis of release 1.0, every layout stage, its GDS, the
patches of ``eco/`` applied to a copy, the patched RTL's own synthesis, the ECO stage on 1.0's final database
and the ECO level's GDS, then for each level one whole run of the sign-off command, every own check and the
clock report, and for the ECO level the floorplan and scan targets. ``signoff run --release`` then ran on both
configurations, one after the other, each with its own output folder, and ``make handoff`` and ``make
handoff-eco1`` wrote and read back the views of both releases in the same checkout. Commits after
``6e62afa`` change only this record, its excerpts, the run table and the README.

The final DEFs are byte-identical to those of runs 08 and 09 (release 1.0 ``95512562...``, release 1.1
``20f20f44...`` by MD5), so the layout of release 1.0 and the ECO on it repeat exactly from committed files.

================================================== ================ ================================================
Step                                               Wall time        Result
================================================== ================ ================================================
``make signoff``, both levels                      3,515 s (59 min) SIGNOFF PASS ``rancagua_adc`` (29 checks) and
                                                                    ``rancagua_adc_eco1`` (30 checks); every own
                                                                    check passes on both layouts; exit status 0
``signoff run --release``, ``rancagua_adc``        1,365 s (23 min) SIGNOFF PASS, 29 checks, release bars
                                                                    (``release: true``, nothing left unrun)
``signoff run --release``, ``rancagua_adc_eco1``   1,363 s (23 min) SIGNOFF PASS, 30 checks, release bars
                                                                    (``release: true``, nothing left unrun)
``make handoff``                                   70 s             every view of 1.0 written and read back, 65
                                                                    read-back lines pass, none fails
``make handoff-eco1``                              63 s             every view of 1.1 written and read back, the
                                                                    new pin and arc included, 75 lines pass, none
                                                                    fails
================================================== ================ ================================================

The last line of ``make signoff`` is ``sign-off rancagua_adc: 0, own checks: 0; sign-off rancagua_adc_eco1: 0,
own checks: 0``. The sign-off command's verdicts:

* ``SIGNOFF PASS rancagua_adc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the
  lock compared and the record check within 2% of ``runs/signoff.csv``. The record check now passes at this
  level from a clean checkout, with the two figures of the idle run between bursts that run 09 lacked.
* ``SIGNOFF PASS rancagua_adc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the
  frozen check against 1.0's final DEF (outline, pins, placement and clock tree: 0 changes each, no name under
  ``except`` that matches nothing), equivalence with the patched synthesis, the rtl check on the patched RTL,
  the four ECO goals and the record.

Own checks, on both layouts: SLVT share, scan shift through all 16 chains (chain 6 with 814 flops on the ECO
layout), two capture pulses per fast domain on the RTL and on the final netlist, four-state start
(``agc_valid`` known and 0 in every adc_clk cycle after reset on the ECO layout), every run of the bench in the
four-state simulator (12 of 12 per level, the check added after run 09), the idle ratio judged on the higher of
its two idle runs, the metastability figure and the clock report; on the ECO layout also the floorplan and scan
targets (the new port on M4 on the west edge among the agc pins, 0 of 405 release ports moved, one chain one
flop longer, no scan port moved). Excerpts are in ``excerpts/signoff_10.txt``, ``own_checks_10.txt``,
``release_10.txt`` and ``handoff_10.txt``.

CI passed from a fresh clone of ``6e62afa`` with an empty HOME through ``.ci/run``: 6 passed, 0 failed, 645 s
(model 3 s, function 360 s, flow 61 s, equivalence 30 s, early 281 s, eco1 189 s), with the bench in four states on
both levels in the function and eco1 steps.

Before and after
----------------

Run 08 is release 1.0 from a clean checkout; run 10's column is the ECO level of this run. Run 10's release
1.0 level repeats run 08's column in every figure of this table.

=================================== ======================= ============================================
Figure                              Run 08 (1.0)            Run 10 (1.1, ``6e62afa``)
=================================== ======================= ============================================
Cells added, removed, moved         (start)                 7, 0, 0 (goals at most 9, 0, 0)
Nets rerouted                       (start)                 13 (goal at most 15)
Placed cells                        51,302                  51,309
Fill and decap in the window        (start)                 16 removed, 14 put back
Frozen: outline, pins, placement,   (start)                 0 changes each; the new pin and the new
clock tree                                                  clock sink listed under ``except``
Setup func, SS / FF                 +23.4 / +137.6 ps       +23.4 / +137.6 ps
Setup shift, SS / FF                +433.9 / +593.4 ps      +433.9 / +593.4 ps
Setup capture, SS / FF              +23.4 / +137.6 ps       +23.4 / +137.6 ps
Hold func, SS / FF                  +24.8 / +9.3 ps         +24.8 / +9.6 ps
Hold shift, SS / FF                 +24.8 / +9.3 ps         +24.8 / +9.4 ps
Hold capture, SS / FF               +24.8 / +9.3 ps         +24.8 / +9.6 ps
agc_valid setup, SS / FF                                    +67.4 / +205.5 ps (budget 375 ps)
agc_valid hold, SS / FF                                     +299.2 / +185.4 ps
IR drop, VDD / VSS                  2.36% / 2.07%           2.36% / 2.07%
Power, sustained window (TT)        111.8 mW                111.8 mW
Cell area                           8,390.9 um2             8,391.7 um2
Wire length                         264,526 um              264,598 um
Router violations, DRC              0, 0                    0, 0
Insertion, skew (clock report)      284.5 ps, 23.1 ps       284.5 ps, 23.0 ps
Idle ratio (higher of two)          7.28%                   7.28% (7.19% between bursts)
Synchronizer upsets, block          6.2 x 10^13 years       6.2 x 10^13 years
Mutants, all / control              29 of 30, 20 of 20      29 of 30, 20 of 20
=================================== ======================= ============================================

The slack figures are the sign-off command's (its ``report.json`` and the per-mode timing tables), at the
corners it names SS and FF. The fast-corner hold of func and capture moved from +9.3 ps to +9.6 ps because the
rerouted clock leaf shifted the worst endpoint of release 1.0 and the next one became the worst, as in run 09.
The ECO stage's own report, which now reads the written SPEF before its extracted lines, gives +66.2 ps at SS
and +205.5 ps at FF for ``agc_valid``, and 42.6 ps and 29.4 ps of hold at the new flop's D and SI; the sign-off
figures above are the ones judged.

How the goals follow from the change, not from the run, is set out in run 09: at most nine cells (the flop,
four gates of its cone, the output buffer and one hold buffer for each of the three new timing ends), none
moved or removed, and at most 15 nets rerouted (six existing nets that gain or lose a pin, the port's net and
at most eight new ones).

What was not run, or not judged
-------------------------------

* DRC ran on 45 of the die's 221 windows per level, as the sign-off command draws them; 33,014 markers in 19
  rules that stock blocks break too are not judged.
* The memories have a typical-only timing view, invented power tables and no layout, so their paths, 76.8 mW
  of the power and the IR drop are estimates, and DRC and LVS see only their pins.
* The rtl check rests 1,093 of 39,049 compare points of the ECO level on 20,000 random cycles rather than a
  proof, and equivalence compares with scan_en at 0 only (the sign-off command's notes).
* One mutant survives on both levels, the dsp drain counter's run condition; no stimulus at the ports can
  reach it.
* The LEF abstract of either release has not been used to route a top.
