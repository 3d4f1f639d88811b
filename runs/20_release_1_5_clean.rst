Run 20: release 1.5 from a clean clone, all six levels
=======================================================

A fresh clone of ``7f4c09e`` (build inputs as in ``ee359ad``; the commits after it change the docs and run
records only) was taken through ``make signoff`` with an empty ``build/`` (a link to an empty cache folder) and
HOME set to an empty folder, then through ``signoff run --release`` on ``rancagua_adc_eco2`` and ``make
handoff-eco2``. The clone sat beside the main checkout, so the sign-off's lock check found the locked files.
A first attempt from a clone in the cache folder was stopped after release 1.0's sign-off, where the lock
check had nothing to compare with and was not applicable.

Results
-------

``make signoff`` (``excerpts/signoff_20.txt``) exited with 0 after 9,804 s:

============================ ================================================ ==========================
Level                        Verdict                                          Final DEF MD5
============================ ================================================ ==========================
``rancagua_adc``             SIGNOFF PASS, 29 passed                          ``95512562...``
``rancagua_adc_eco1``        SIGNOFF PASS, 30 passed                          ``20f20f44...``
``rancagua_adc_1g4``         SIGNOFF PASS, 30 passed                          ``e97294ab...``
``rancagua_adc_lp``          SIGNOFF PASS, 30 passed                          ``1f658361...``
``rancagua_adc_spare``       SIGNOFF PASS, 30 passed                          ``49b22f3d...``
``rancagua_adc_eco2``        SIGNOFF OPEN, 29 passed, frozen ``layer/M1``     ``4851a472...``
============================ ================================================ ==========================

The first five final DEFs are those of runs 16 to 18, and release 1.5's is run 19's. The command returns 0 on
SIGNOFF OPEN, so the exit status does not mean that release 1.5 is signed off. Its one open item is the tool
row in ``signoff/pending``, the frozen check's count of 64 new V1 vias as M1 changes. Every own check passed
on all six layouts. For release 1.5 (``excerpts/own_checks_20.txt``) these include scan shift with chain 6 at
815 flops, the bench with four states in all twelve runs, the clock report with the DITHER_OFF flop on the
ungated branch, the spare inventory with 29 used spares and 62 cut inputs, and the mask list with 8 of 43
layers changed, all of them M2 to M5 and V1 to V4.

``signoff run --release`` on the level (``excerpts/release_20.txt``, 1,045 s) gave SIGNOFF FAIL with 29
checks passed, failing only ``frozen`` on that item, since a release admits no open row.

``make handoff-eco2`` (``excerpts/handoff_20.txt``, 129 s) wrote and read back every view, with 91 PASS and
0 FAIL. The abstract's 406 pins equal 1.1's, the spare list has 910 spares with 29 marked used, and the mask list
read back from the handed-off GDS matches. Its slack line for func and capture reads ``hold_FF -1.11`` ps as
in run 18, the flow's timer on the half-band path that run 18 traced, where the sign-off passes hold (README,
open and known limits).

CI from a fresh clone of ``7f4c09e`` with HOME unset passed, 10 passed and 0 failed in 1,564 s. It ran beside
the layout stages of this run.

Not done in this run
--------------------

- The frozen check's ``layer/M1`` item was not retried with an emptied pending list at this version (1.6d);
  run 18 did so, and the command counts the vias in the same way here.
