Run 18: release 1.5 from a clean checkout, six levels
=====================================================

Commit ``93657bb`` was cloned afresh, with an empty ``build/`` (a link to an empty cache folder) and an empty
HOME folder, and taken through ``make signoff``: release 1.0 to GDS, the ECO of release 1.1 on its final
database, the grade's and release 1.3's patched copies, synthesis and layouts, release 1.4's layout with its
spare stage, release 1.5's patched copy, synthesis and metal-only ECO on 1.4's final database, and their GDS,
then for each level one whole run of the sign-off command and every own check, the clock report, for 1.1, the
grade, 1.3, 1.4 and 1.5 the floorplan and scan targets, for 1.4 and 1.5 the spare inventory and for 1.5 the mask
list. In the same checkout ``signoff run --release`` then ran on release 1.5 and ``make handoff-eco2`` wrote
and read back its views. A scratch clone of the same commit, reading this clone's build, ran the sign-off's
frozen check on release 1.5 once more with ``signoff/pending`` emptied. CI ran in a third fresh clone of
``93657bb``. Commits after ``93657bb`` change only the records, their excerpts, the run table and the README.

All six final DEFs are byte-identical to the earlier runs (release 1.0 ``95512562...``, 1.1 ``20f20f44...``,
the grade ``e97294ab...``, release 1.3 ``1f658361...`` and 1.4 ``49b22f3d...`` as in run 16, release 1.5
``799f66f5...`` as in run 17), so every level repeats exactly from committed files.

==================================================== ================ ==============================================
Step                                                 Wall time        Result
==================================================== ================ ==============================================
``make signoff``, six levels                         9,562 s (2.7 h)  SIGNOFF PASS ``rancagua_adc`` (29 checks),
                                                                      ``rancagua_adc_eco1`` (30), ``rancagua_adc_1g4``
                                                                      (30), ``rancagua_adc_lp`` (30) and
                                                                      ``rancagua_adc_spare`` (30); SIGNOFF OPEN
                                                                      ``rancagua_adc_eco2``, 29 passed, ``frozen``
                                                                      open on its one tool row; every own check
                                                                      passes on all six layouts; exit status 0
``signoff run --only frozen``, pending list emptied  65 s             FAIL on ``layer/M1`` alone, 14 of 15 items
                                                                      passed, as in run 17
``signoff run --release``, ``rancagua_adc_eco2``     1,162 s (19 min) SIGNOFF FAIL, 29 passed, ``frozen`` failed on
                                                                      the same ``layer/M1`` item, since a release
                                                                      admits no open row
``make handoff-eco2``                                153 s            every view, the spare list and the mask list
                                                                      written and read back, 91 read-back lines
                                                                      pass, none fails; the abstract's 406 pins
                                                                      equal 1.1's
CI, fresh clone of ``93657bb``, empty HOME folder    927 s (15 min)   10 passed, 0 failed
==================================================== ================ ==============================================

The last line of ``make signoff`` is ``sign-off rancagua_adc: 0, own checks: 0; ...; sign-off
rancagua_adc_spare: 0, own checks: 0; sign-off rancagua_adc_eco2: 0, own checks: 0``: the sign-off command
returns 0 on SIGNOFF OPEN, so the exit status 0 of ``make signoff`` does not mean that every level is signed
off: release 1.5's verdict line says OPEN. The make log holds no FAIL line. Release 1.5's sign-off compared its record with the rows that run 17 wrote, so it
counts 29 passed checks against run 17's 28 (the record among them) and one open: the frozen check's item
``layer/M1``, listed in ``signoff/pending`` as a fault of the command. Releases 1.0 to 1.4 gave their run 16
verdicts and figures, and release 1.5 gave run 17's: equivalence with its synthesis, the rtl check on the
patched RTL, bench 12 of 12 runs, coverage 96.7% and 95.8%, mutants 29 of 30 (the same survivor) and 20 of 20,
and the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0.

Own checks of release 1.5 in this run (``excerpts/own_checks_18.txt``): SLVT share 9.63%, scan shift through all
16 chains with chain 6 at 815 flops, two capture pulses per fast domain, four-state start, all 12 bench runs with
four states, idle ratio 8.83% of 26.822 mW, synchronizer upsets 6.05 x 10^13 years for the block, the floorplan
and scan targets against 1.4 (12,252 of 12,252 scan flops, the spare flop at place 481 of chain 6, no port
moved), the spare inventory with the 20 used spares and 42 cut inputs, ``spare_c62_flop/CLK`` on
``clknet_leaf_4__1669_`` four buffers below the ungated ``_1669_``, and the mask list, eight of 43 layers
changed (M2, V1, V2, M3, V3, M4, V4 and M5). The clock report gives the ungated branch of adc_clk with the moved
flop at 610 pins, skew 11.6 ps at SS and 11.7 ps at FF in func, the flop at 251.6 ps against 244.6 to 256.2 ps;
the domain's skew is 17.3 ps at worst (shift, FF) and its insertion 257.2 ps (shift, SS). These are run 17's
figures.

Where the time went
-------------------

The clone's synthesis and all six layouts with their GDS were built in 375 s (the last GDS at 08:04 of a run
that began at 07:57), at four threads per tool run. The sign-off command took 842 s for release 1.0, 956 s for
1.1, 991 s for the grade, 1,122 s for 1.3, 1,179 s for 1.4 and 1,165 s for 1.5, each its slowest check's
finish, at eight threads (6,255 s in all, two thirds of the run). The own checks of the six levels took the
other 2,932 s. CI ran beside it for its first 15 minutes. Run 16 took 9,048 s for five levels with a
``--release`` clone and CI beside it for 40 minutes; the sixth level's sign-off and own checks add about half an
hour, and the lighter load gave some of it back.

CI's steps: model 2 s, function 243 s, flow 36 s, equivalence 21 s, early 197 s, eco1 131 s, the grade and
release 1.3 side by side in 280 s and 251 s, release 1.4 205 s and release 1.5 56 s (its lock, design and
bench checks on the patched RTL and the bench with four states), 927 s in all, within the 25 minutes.

The frozen check's tool row, tried again
----------------------------------------

The scratch clone emptied ``signoff/pending`` and ran ``signoff run signoff/rancagua_adc_eco2.toml --only
frozen`` at version 1.6d: FAIL, 14 of 15 items, the same 46 new V1 vias (VIA12) counted as M1 changes
(``excerpts/signoff_18.txt``). The row stays in ``signoff/pending``; the mask list stands in for it and shows
M1 and every base layer unchanged.

The hand-off views' hold at FF, read back
-----------------------------------------

The hand-off check compares the stand-alone constraints with the mode files and passes when both give the same
slack; it does not judge the slack itself. Its func and capture lines give ``hold_FF -1.11`` ps
(``excerpts/handoff_18.txt``). A session of the flow's timer on the handed-off netlist, the FF SPEF and the
func constraints, with the fast corner alone loaded, gives the same -1.11 ps, so it is not the two-corner
session: the path is in the first half-band, dsp_clk, from
``g_channel[0].g_level[2].g_node[10].g_register.value[2]`` through two full adders, whose SN arcs give -3.9 and
-12.0 ps, to ``g_channel[0].g_level[4].g_node[2].g_register.value[2]/D``. Read from the final database instead
of the netlist it gives -1.11 ps too, and with the sign-off's own FF SPEF -1.99 ps. The sign-off's timer gives
that endpoint +33.1 ps (from ``value[1]``) and the whole func mode +9.8 ps at worst at FF, and passed hold in
every mode; the flow's timer gives the same path from ``value[1]`` +5.6 ps, so the two differ by about 28 ps on
one path, while in adc_clk both give about +10 ps at worst. ``make handoff-spare`` in the same clone gives release 1.4 the same -1.11 ps, so the ECO did not
make it. The two timers' settings differ somewhere that this run did not find; the cause is open, and the README
lists it.

Excerpts are in ``excerpts/signoff_18.txt``, ``release_18.txt``, ``own_checks_18.txt`` and ``handoff_18.txt``.
The figures of release 1.5 are those of run 17, whose record gives the mapping, the ECO stage's figures and the
before-and-after table against release 1.4.
