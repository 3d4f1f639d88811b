Run 16: release 1.4 from a clean checkout, five levels
======================================================

Commit ``a8b4100`` was cloned afresh next to the lock, with an empty ``build/`` (a link to an empty cache
folder), and taken through ``make signoff``: release 1.0 to GDS, the ECO of release 1.1 on its final database,
the grade's and release 1.3's patched copies, synthesis and layouts, release 1.4's layout with its spare stage,
and their GDS, then for each level one whole run of the sign-off command and every own check, the clock report,
for 1.1, the grade, 1.3 and 1.4 the floorplan and scan targets, and for 1.4 the spare inventory. ``make
handoff-spare`` then wrote and read back release 1.4's views and spare list in the same checkout. A second fresh
clone of the same commit, with its own empty ``build/``, built release 1.4's layout (``make
spare-signoff-inputs``, 293 s) and ran ``signoff run --release`` on it. CI ran in a third fresh clone, of
``159bc2b``, whose changes after ``a8b4100`` are in the README only. Commits after ``a8b4100`` change only the
records, their excerpts, the run table and the documents.

All five final DEFs are byte-identical to the earlier runs (release 1.0 ``95512562...``, 1.1 ``20f20f44...``,
the grade ``e97294ab...`` and release 1.3 ``1f658361...`` as in run 14, release 1.4 ``49b22f3d...`` as in run
15), and the second clone built release 1.4 to the same DEF, so every level repeats exactly from committed files.

================================================== ================ ================================================
Step                                               Wall time        Result
================================================== ================ ================================================
``make signoff``, five levels                      9,048 s (2.5 h)  SIGNOFF PASS ``rancagua_adc`` (29 checks),
                                                                    ``rancagua_adc_eco1`` (30), ``rancagua_adc_1g4``
                                                                    (30), ``rancagua_adc_lp`` (30) and
                                                                    ``rancagua_adc_spare`` (30); every own check
                                                                    passes on all five layouts; exit status 0
``signoff run --release``, ``rancagua_adc_spare``  1,358 s (23 min) SIGNOFF PASS, 30 checks, release bars
                                                                    (``release: true``, nothing left unrun)
``make handoff-spare``                             60 s             every view and the spare list written and
                                                                    read back, 90 read-back lines pass, none
                                                                    fails; the abstract's 406 pins equal 1.1's
CI, fresh clone of ``159bc2b``, empty HOME         1,212 s (20 min) 9 passed, 0 failed
================================================== ================ ================================================

The last line of ``make signoff`` is ``sign-off rancagua_adc: 0, own checks: 0; sign-off rancagua_adc_eco1: 0,
own checks: 0; sign-off rancagua_adc_1g4: 0, own checks: 0; sign-off rancagua_adc_lp: 0, own checks: 0;
sign-off rancagua_adc_spare: 0, own checks: 0``. Release 1.4's sign-off compares its record with the rows that
run 15 wrote, so it counts 30 checks: the frozen check against 1.1's final DEF (outline, pins and pin order),
equivalence with release 1.3's synthesis, the rtl, bench, coverage and mutant checks on 1.3's gated sources,
the standard-cell power goal (26.623 mW against 29.7 mW) and the record among them. Releases 1.0 to 1.3 gave
their run 14 verdicts and figures.

Own checks of release 1.4 in this run: SLVT share 9.63%, scan shift through all 16 chains, two capture pulses per fast
domain on the RTL and on the final netlist, four-state start, all 12 bench runs with four states, idle ratio
8.83%, synchronizer upsets 6.05 x 10^13 years for the block, the clock report (insertion 257.1 ps in adc_clk and
273.9 ps in dsp_clk, skew 20.5 ps at worst), the floorplan and scan targets against 1.1 (16 chains with 12,251
of 12,251 scan flops and 1.1's length at every scan port, no pin moved, the same outline), and the spare
inventory: 65 complete clusters of 14 cells, the farthest of 48,320 standard cells 16.93 um from one, every
input on its own cluster's tie, no output loaded, every spare flop on its region's root and in no chain, every
spare fixed and do-not-touch. These are run 15's figures.

CI ran ``.ci/run`` with an empty HOME while both sign-off clones were busy (a load of about 20 on 15 cores):
model 2 s, function 324 s, flow 48 s, equivalence 34 s, early 255 s, eco1 200 s, the grade and release 1.3
side by side in 396 s and 370 s, and the new step for release 1.4 in 235 s (its lock and design checks, its
placement through the spare stage and the stitch with the placed check, the spare inventory on the stitched
layout, and its early sign-off), 1,212 s in all, within the 25 minutes. The new wave adds about four minutes;
the rest of the rise against run 14's 806 s is the load of the two sign-off runs beside it.

``make signoff`` took 9,048 s against run 14's 6,166 s for four levels: the fifth level adds about half an
hour, and the ``--release`` clone and CI ran beside it for its first 40 minutes.

Excerpts are in ``excerpts/signoff_16.txt``, ``release_16.txt``, ``own_checks_16.txt`` and ``handoff_16.txt``.
The figures of release 1.4 are those of run 15, whose record gives the before-and-after table against release
1.3.
