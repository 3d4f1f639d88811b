Run 12: release 1.2 from a clean checkout, three levels
=======================================================

Commit ``1d9f8f7`` was cloned afresh next to the lock, with an empty ``build/`` (a link to an empty cache
folder), and taken through ``make signoff``: release 1.0 to GDS, the ECO of release 1.1 on its final database,
the grade's patched copy, its synthesis at 714.2 ps, its layout from 1.1's outline and pins and its GDS, then
for each level one whole run of the sign-off command and every own check, the clock report, and for 1.1 and the
grade the floorplan and scan targets. ``signoff run --release`` then ran on the grade's configuration, and
``make handoff-1g4`` wrote and read back its views, in the same checkout. Commits after ``1d9f8f7`` change only
the records, their excerpts, the run table and the README.

All three final DEFs are byte-identical to the earlier runs (release 1.0 ``95512562...`` and 1.1
``20f20f44...`` as in runs 08 to 10, the grade ``e97294ab...`` as in run 11, by MD5), so every level repeats
exactly from committed files.

================================================== ================ ================================================
Step                                               Wall time        Result
================================================== ================ ================================================
``make signoff``, three levels                     4,647 s (77 min) SIGNOFF PASS ``rancagua_adc`` (29 checks),
                                                                    ``rancagua_adc_eco1`` (30) and
                                                                    ``rancagua_adc_1g4`` (30); every own check
                                                                    passes on all three layouts; exit status 0
``signoff run --release``, ``rancagua_adc_1g4``    1,081 s (18 min) SIGNOFF PASS, 30 checks, release bars
                                                                    (``release: true``, nothing left unrun)
``make handoff-1g4``                               45 s             every view written and read back, 89
                                                                    read-back lines pass, none fails; the
                                                                    abstract's 406 pins equal 1.1's
CI, fresh clone of ``1d9f8f7``, empty HOME         848 s (14 min)   7 passed, 0 failed
================================================== ================ ================================================

The last line of ``make signoff`` is ``sign-off rancagua_adc: 0, own checks: 0; sign-off rancagua_adc_eco1: 0,
own checks: 0; sign-off rancagua_adc_1g4: 0, own checks: 0``. The grade's sign-off now also compares its
record, from the rows that run 11 wrote, so it counts 30 checks: the frozen check against 1.1's final DEF
(outline, pins and pin order, 0 changes each), equivalence with the grade's own synthesis, the rtl check on
the grade's RTL, the IR goal (``ir_drop_margin_pct`` +0.094) and the record among them.

Own checks of the grade: SLVT share 9.69%, scan shift through all 16 chains, two capture pulses per fast domain
0.714 ns and 1.000 ns apart on the RTL and on the final netlist, four-state start, all 12 bench runs with four
states at 0.7142 ns, idle ratio 6.94% (the higher of its two idle runs), synchronizer upsets 3.0 x 10^8 years
for the block, the clock report (264.6 ps insertion and 63.8 ps skew at worst) and the floorplan and scan
targets against 1.1 (no pin moved, the same outline, 16 chains, no scan port moved). Releases 1.0 and 1.1 gave
their earlier figures, except the idle ratio, which reads 7.29% for both (7.28% in run 10) since its check
reruns a netlist window that starts later than the RTL's from its own start.

CI ran ``.ci/run`` with an empty HOME in a fresh clone of ``1d9f8f7``: model 2 s, function 274 s, flow 38 s,
equivalence 26 s, early 219 s, eco1 137 s and the new grade step 353 s (its lock, design and bench checks, the
bench in four states, its synthesis and placement through the stitch with the placed checks, and its early
sign-off), 848 s in all.

Excerpts are in ``excerpts/signoff_12.txt``, ``release_12.txt`` and ``handoff_12.txt``. The figures of the
grade are those of run 11, whose record gives the before-and-after table against release 1.1.
