Runs
====

Each row is one run of the flow. WNS and hold are the worst slack at the slow and fast corners of the flow's
own timer unless the row says sign-off. Area is standard cells and memories.

==== ========================= ============= ========== ========= ========== ========= ========= ============
Run  Stage reached             Commit        WNS ps     TNS ps    Hold ps    Overflow  DRC       Area um2
==== ========================= ============= ========== ========= ========== ========= ========= ============
01   trial clock tree          4df172f       -6.1 (pl.) -         +10.0      0.099 gp  -         9,918
==== ========================= ============= ========== ========= ========== ========= ========= ============

pl.: at placement with ideal clocks; gp: the placer's final density overflow.
