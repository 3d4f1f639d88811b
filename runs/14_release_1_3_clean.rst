Run 14: release 1.3 from a clean checkout, four levels
=======================================================

Commit ``ac74b74`` was cloned afresh next to the lock, with an empty ``build/`` (a link to an empty cache
folder), and taken through ``make signoff``: release 1.0 to GDS, the ECO of release 1.1 on its final database,
the grade's and release 1.3's patched copies, synthesis and layouts and their GDS, then for each level one whole
run of the sign-off command and every own check, the clock report, and for 1.1, the grade and 1.3 the floorplan
and scan targets. ``make handoff-lp`` then wrote and read back release 1.3's views in the same checkout. A second
fresh clone of the same commit, with its own empty ``build/``, built release 1.3's layout (``make
lp-signoff-inputs``) and ran ``signoff run --release`` on it. Commits after ``ac74b74`` change only the records,
their excerpts, the run table and the documents.

All four final DEFs are byte-identical to the earlier runs (release 1.0 ``95512562...``, 1.1 ``20f20f44...``
and the grade ``e97294ab...`` as in run 12, release 1.3 ``1f658361...`` as in run 13, by MD5), and the second
clone built release 1.3 to the same DEF, so every level repeats exactly from committed files.

================================================== ================ ================================================
Step                                               Wall time        Result
================================================== ================ ================================================
``make signoff``, four levels                      6,166 s (1.7 h)  SIGNOFF PASS ``rancagua_adc`` (29 checks),
                                                                    ``rancagua_adc_eco1`` (30), ``rancagua_adc_1g4``
                                                                    (30) and ``rancagua_adc_lp`` (30); every own
                                                                    check passes on all four layouts; exit status 0
``signoff run --release``, ``rancagua_adc_lp``     1,489 s (25 min) SIGNOFF PASS, 30 checks, release bars
                                                                    (``release: true``, nothing left unrun); the
                                                                    time includes the clone's layouts
``make handoff-lp``                                67 s             every view written and read back, 89
                                                                    read-back lines pass, none fails; the
                                                                    abstract's 406 pins equal 1.1's
CI, fresh clone of ``ac74b74``, empty HOME         806 s (13 min)   8 passed, 0 failed
================================================== ================ ================================================

The last line of ``make signoff`` is ``sign-off rancagua_adc: 0, own checks: 0; sign-off rancagua_adc_eco1: 0,
own checks: 0; sign-off rancagua_adc_1g4: 0, own checks: 0; sign-off rancagua_adc_lp: 0, own checks: 0``. Release
1.3's sign-off compares its record from the rows that run 13 wrote, so it counts 30 checks: the frozen check
against 1.1's final DEF (outline, pins and pin order), equivalence with its own synthesis, the rtl, bench,
coverage and mutant checks on the gated sources, the standard-cell power goal (26.707 mW against 29.7 mW) and
the record among them.

Own checks of release 1.3: SLVT share 10.06%, scan shift through all 16 chains with all 19 clock gates' test
enables traced to ``scan_en``, two capture pulses per fast domain 0.834 ns and 1.000 ns apart on the RTL and on
the final netlist, four-state start, all 12 bench runs with four states, idle ratio 8.56% (the higher of its two
idle runs), synchronizer upsets 5.9 x 10^13 years for the block, the clock report (262.8 ps insertion in adc_clk,
271.5 ps in dsp_clk, 16.8 ps skew at worst, and the 14 gated subtrees) and the floorplan and scan targets against
1.1 (no pin moved, the same outline, 16 chains with 1.1's length at every scan port, no scan port moved).
Releases 1.0, 1.1 and 1.2 gave their run 12 figures.

CI ran ``.ci/run`` with an empty HOME in a fresh clone of ``ac74b74``: model 2 s, function 270 s, flow 36 s,
equivalence 20 s, early 223 s, eco1 154 s, and the grade and the new ``lp`` step side by side, 310 s and 277 s
(its lock, design and bench checks, the bench in four states, its synthesis and placement through the stitch with
the placed checks, and its early sign-off), 806 s in all, well within 25 minutes. An earlier CI run at
``02cf49c``, before ``make signoff`` learned to build the lock-step bench's reference copy, passed as well (8
passed, 929 s).

The first clean run, at ``02cf49c``, was stopped in its first level: its clone had no
``build/lp/tb/halfband_reference.sv``, which the level's configuration names for the lock-step bench and which
only ``make lp-lockstep`` had built. ``make signoff`` now builds it (``make lp-signoff-inputs``, commit
``ac74b74``), and this run started again from an empty ``build/``.

Excerpts are in ``excerpts/signoff_14.txt``, ``release_14.txt``, ``own_checks_14.txt`` and ``handoff_14.txt``.
The figures of release 1.3 are those of run 13, whose record gives the before-and-after table against release
1.1.
