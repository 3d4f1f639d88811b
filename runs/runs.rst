Runs
====

Each row is one run of the flow. WNS and hold are the worst slack over every mode at the slow and fast
corners. Rows 02 and later are from the sign-off command on the routed and extracted layout, row 01 from the
flow's own timer. Area is standard cells and memories. DRC counts router and deck markers outside the rules
that stock blocks break too.

==== ========================= ======== ========== ======= ========== ========= ===== ==========
Run  Stage reached             Commit   WNS ps     TNS ps  Hold ps    Overflow  DRC   Area um2
==== ========================= ======== ========== ======= ========== ========= ===== ==========
01   trial clock tree          4df172f  -6.1 (pl.) -       +10.0      0.099 gp  -     9,918
02   GDS, whole sign-off       834ad0b  +25.1      0       +7.6       0         0     10,522
03   GDS, whole sign-off       bbece95  +13.5      0       +8.3       0         0     10,602
04   SIGNOFF PASS              7fa6543  +13.5      0       +8.3       0         0     10,602
05   clean checkout, sign-off  7feab62  +16.8      0       +9.8       0         0     10,597
06   SIGNOFF PASS              6851998  +21.0      0       +8.6       0         0     10,603
07   SIGNOFF PASS              3de0247  +23.4      0       +9.3       0         0     10,638
08   release 1.0, clean clone  6777898  +23.4      0       +9.3       0         0     10,638
09   release 1.1 ECO, SIGNOFF  ae4e2aa  +23.4      0       +9.4       0         0     10,639
10   1.1, clean clone, both    6e62afa  +23.4      0       +9.4       0         0     10,639
11   1.2 grade, 714.2 ps       ae312c4  +17.6      0       +4.2       0         0     10,684
12   1.2, clean clone, three   1d9f8f7  +17.6      0       +4.2       0         0     10,684
13   1.3 power, gated          ae0e2a6  +30.4      0       +8.6       0         0     10,378
14   1.3, clean clone, four    ac74b74  +30.4      0       +8.6       0         0     10,378
15   1.4 spares, SIGNOFF PASS  2684fe2  +26.7      0       +9.8       0         0     10,495
16   1.4, clean clone, five    a8b4100  +26.7      0       +9.8       0         0     10,495
17   1.5 ECO, SIGNOFF OPEN     0045e60  +26.7      0       +9.8       0         0     10,495
18   1.5, clean clone, six     93657bb  +26.7      0       +9.8       0         0     10,495
19   1.5 staging reset, OPEN   ee359ad  +26.7      0       +9.8       0         0     10,495
20   1.5, clean clone, six     7f4c09e  +26.7      0       +9.8       0         0     10,495
==== ========================= ======== ========== ======= ========== ========= ===== ==========

pl.: at placement with ideal clocks; gp: the placer's final density overflow. Overflow 0 is global routing.
Run 05 failed only the record check, on the figures that its changes were meant to move. Runs 09 and 10 are
the ECO level ``rancagua_adc_eco1``; its area adds the seven new cells to release 1.0's. Run 10 took both
levels through ``make signoff`` and ``--release`` from a clean checkout; its release 1.0 level gave run 08's figures. Run 11 is the 1.4 GHz grade ``rancagua_adc_1g4`` at 714.2 ps; its
layout was built from the settings of ``ae312c4``. Run 12 took all three
levels through ``make signoff`` from a clean checkout and the grade through ``--release``; its figures are those
of runs 08, 10 and 11. Run 13 is release 1.3, ``rancagua_adc_lp``, with clock gates in the half-bands;
its layout was built from the inputs of ``ae0e2a6``. Run 14 took all four levels through ``make signoff`` from a
clean checkout and release 1.3 through ``--release``. Run 15 is release 1.4, ``rancagua_adc_spare``,
release 1.3's netlist laid out anew with 65 spare clusters; its layout was built from the inputs of ``2684fe2``. Run 16 took all five levels
through ``make signoff`` from a clean checkout and release 1.4 through ``--release``. Run 17 is release 1.5,
``rancagua_adc_eco2``, a metal-only ECO on run 15's layout with 20 of its spares; its sign-off is open on one
item that the command counts wrongly (a new V1 via as an M1 change), and its area is run 15's. Run 18 took all
six levels through ``make signoff`` from a clean checkout and release 1.5 through ``--release``; its figures are
those of runs 08 to 17, and release 1.5 stays open on the same item. Run 19 adds the staging registers' reset to release
1.5's ECO, on 29 spares in all, from the inputs of ``ee359ad``; its sign-off stays open on the same item, which
now counts 64 vias, and its area is run 15's. Run 20 took all six levels through ``make signoff`` from a clean
checkout and release 1.5 through ``--release``; its figures are those of runs 08 to 19.
