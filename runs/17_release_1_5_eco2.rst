Run 17: release 1.5, DITHER_OFF by a metal-only ECO
===================================================

Level ``rancagua_adc_eco2`` was built and signed off on the working tree with the inputs of commit ``0045e60``
(the RTL, model and bench patches, the ECO stage and the level's constraints; the sign-off ran before the
spare table's distance column was filled in, which rebuilt the stage to the same DEF, and later commits change
the docs and the run table only): release 1.4's final database (MD5 ``49b22f3d...``)
with ADC_CONTROL[3] DITHER_OFF mapped onto 20 of its spares. The ECO stage took 18 s to the final database at
four threads, of which the routing of the changed nets 3.6 s. The sign-off probe ran at the first patched DEF,
then a whole run of the sign-off command, whose only misses were the flop's crossing bound and the bench's run
count, then, after both were mended, the run with ``--record`` for the run table's rows, every own check and
``make handoff-eco2``. The final DEF's MD5 is ``799f66f5...``; rebuilding the stage gave the same DEF.

Mapping
-------

The patched RTL was synthesized (``build/eco2/synth``, 42,139 cells) and its changed register cones were read
against 1.3's netlist: the new register, the eight dither port registers and bit 3 of the register file's read
data. ``doc/plan.rst`` (Release 1.5) gives the functions; the table is ``eco2/spare_map.tsv``. Distances are
centre to centre, from the stage report:

================ ====================== ======== ============ ================================================
Function         Spare                  Cluster  Distance um  Serves
================ ====================== ======== ============ ================================================
DITHER_OFF       SDFHx1 ``flop``        c62      2.78         leaf buffer of ``clknet_leaf_4__1669_``, chain 6
its D            AO32x1                 c62      0.78         the flop's D (strobe ``_0742_``, not-reset,
                                                              write data 3, held value, ``_0743_``)
write data 3     INVx1                  c62      0.62         AO32 A3, from the request register's QN
DITHER_OFF       INVx1                  c62      1.00         AO32 B1, the held value
~DITHER_OFF west BUFx12f                c62      52.92        the eight port gates in c09 and c12
DITHER_OFF read  INVx1                  c11      0.62         read term
address 0x100    AND2x2                 c11      0.59         read term
read data 3      AO32x1                 c11      8.61         B2 and B3 of the register file's AO332 ``_0825_``
A port, bits 0-3 AND2, AO32, NAND2+INV, c09      2.9 to 4.6   ``dither_a_out[0..3]`` D
                 INV+NOR2
B port, bits 0-3 AND2, AO32, NAND2+INV, c12      5.2 to 6.9   ``dither_b_out[0..3]`` D
                 INV+NOR2
================ ====================== ======== ============ ================================================

Equivalence with the patched synthesis and the rtl check with the patched RTL passed at the probe and in the
whole run, so the mapping holds register by register in functional mode.

ECO stage
---------

``make eco2-layout`` (``excerpts/eco_stage_17.txt``):

- The edit lifted do-not-touch on the 20 spares and 7 tie nets it touches and set it again: 910 of 910 spares
  fixed and do-not-touch after it. It cut 42 spare inputs from their ties, and no cell moved.
- 48 nets changed: 20 new ones and 28 of 1.4's. 46 were routed again on M2 to M5. Two had wiring above M5 and
  only lost a pin: the gated leaf ``clknet_leaf_75__1671_`` (the flop's old clock) and STEP[3]'s ``net937`` (the
  AO332's B3). Their wiring to that pin was cut below the via to M6, 8 and 7 pieces on M2 to M5 and V1 to V4;
  their M6 and M7 wiring stayed as it was.
- The scratch run held 54,350 nets with 802,998 shapes as special wiring and routed the 46 nets in 3.6 s, with
  0 violations after its third pass. Its first pass left 9 (two were minimum-area faults on the trimmed nets'
  M5 pieces under the kept vias, mended by keeping those pieces).
- New wiring: 12.2 um on M2, 18.4 um on M3, 314.6 um on M4 and 253.2 um on M5, with 254 V1, 261 V2, 224 V3
  and 218 V4 vias. The longest net is ``~DITHER_OFF`` to the west edge.

The mask list (``excerpts/mask_list_17.txt``) names eight masks: M2, V1, V2, M3, V3, M4, V4 and M5. M1, V0,
every base layer and V5 to M9 are unchanged. No route needed M6.

Sign-off
--------

The probe at the first patched DEF (``excerpts/probe_17.txt``) passed equiv, rtl and structure. Its frozen
check failed one item, ``layer/M1``: it counts each of the 46 new V1 vias as an M1 change, because the via's
definition holds an M1 landing. Every landing lies inside a cell's M1 pin, so the M1 mask does not change (the
mask list), and no metal-only fix on ASAP7 can reach a pin without such a via. The item is open in
``signoff/pending`` with a reason that starts with ``tool:``, and the mask list stands in for it.

The first whole run failed two more checks:

- slack: setup -500.9 ps at SS from the request address to ``spare_c62_flop/D``. The register file's bound on
  the request fields from the axi side names ``u_adc_registers.*`` and the flop lies outside it, so the path
  was timed as an ordinary axi_clk to adc_clk path. ``eco2/dither_off.sdc``, read by func and capture after
  their SDC, gives the flop the same bound: +128.0 ps at SS.
- design: 13 bench runs against the command's limit of twelve, which the locked bench fills. The DITHER_OFF
  cases now run in the ``dither`` run after its own checks and a second power-up; every other run is as before.

The run with ``--record`` (``excerpts/signoff_17.txt``) gave SIGNOFF OPEN, 28 passed and ``frozen`` open on
the one tool row. Every other check passed: bench 12 of 12 runs, gatesim, coverage 96.7% and 95.8%, mutants 29
of 30 and 20 of 20, equiv, rtl, crossings, slack, clocks, electrical, power, ir, routing, drc, lvs and the
goals, ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0.

The bench patch's change of the register run:

.. code-block:: text

        write_expect(ADC_CONTROL, 32'hFFFFFFF8, OKAY);
   +    read_expect(ADC_CONTROL, 8, 32'hFFFFFFFF, OKAY);
   +    write_expect(ADC_CONTROL, 0, OKAY);
        read_expect(ADC_CONTROL, 0, 32'hFFFFFFFF, OKAY);

Each DITHER_OFF case was seen to fail on a faulty copy of the RTL: the flop on the gated clock, no read-back,
no reset, the LFSRs holding while the bit is set, the bit a cycle late, the zero applied outside the port
registers and the correction fed from the LFSR (for example ``read of 0100: 00000002, expected 0000000a`` for
the gated flop).

New paths
---------

Extracted, from the stage report; every new path in every mode passed in the sign-off:

============================================ ============ ============ ============ ============
Path                                         Setup SS ps  Hold FF ps   Setup FF ps  Hold SS ps
============================================ ============ ============ ============ ============
request address to ``spare_c62_flop/D``      +128.0       +53.6        +503.2       +127.3
``access_wdata[55]`` to the flop's SI        +659.9       +30.6        +739.3       +78.5
flop's QN to ``table_stage[23]/SI``          +653.7       +33.1        +735.9       +82.3
flop to ``response_rdata[3]/D``              +201.4       +185.9       +510.7       +400.1
flop to the A port registers' D              +475.2 worst +58.1 worst  +651.4 worst +145.4 worst
flop to the B port registers' D              +471.1 worst +62.8 worst  +647.2 worst +150.2 worst
============================================ ============ ============ ============ ============

Before and after
----------------

Run 15 is release 1.4; run 17 is this level on the same cells.

===================================== ================================ ================================
Target                                1.4 (run 15)                     1.5 (run 17)
===================================== ================================ ================================
Cells added, removed, moved, resized  (layout of its own)              0, 0, 0, 0 (goals 0)
Changed layers                        all                              M2 to M5 and V1 to V4
Setup, every mode, SS                 +26.7 ps                         +26.7 ps (the same path)
Hold, every mode, FF                  +9.8 ps                          +9.8 ps (the same path)
Skew, insertion per fast domain       20.5 ps, 257.1/273.9 ps          20.5 ps, 257.2/273.9 ps
Ungated adc_clk branch                -                                610 pins, skew 11.6 ps at SS with
                                                                       the moved flop (251.6 ps)
Port windows, func SS                 2.0/1.1/1.9 ps                   2.0/1.1/1.9 ps
Converter outputs, setup at SS        +61.4 ps                         +60.6 ps (same path)
Standard-cell power                   26.623 mW                        26.630 mW (goal 29.7)
Idle ratio                            8.83%                            8.83%
Static drop                           2.28% VDD, 1.88% VSS             2.28% VDD, 1.88% VSS
Wire, vias                            243,463 um, 409,750              243,826 um, 410,120
Router and DRC violations             0, 0                             0, 0
Scan                                  16 chains, 12,251 flops          16 chains, 12,252 flops, chain 6
                                                                       815
===================================== ================================ ================================

Slack histogram of func, from the sign-off's timing tables (endpoints):

=================== ============ ============ ============ ============
Slack               Setup SS 1.4 Setup SS 1.5 Hold FF 1.4  Hold FF 1.5
=================== ============ ============ ============ ============
below 0             0            0            0            0
0 to 25 ps          0            0            8,267        8,269
25 to 50 ps         105          105          12,294       12,284
50 to 100 ps        578          578          4,120        4,130
100 to 200 ps       1,730        1,748        71           71
200 ps and more     23,002       22,987       367          367
=================== ============ ============ ============ ============

The flop's QN on ``table_stage[23]/SI`` and the new gates' paths land in the middle bins; no endpoint moved
into the lowest ones.

Own checks and hand-off
-----------------------

``make eco2-checks`` ran 1.4's set on this layout (``excerpts/own_checks_17.txt``): the floorplan and scan check
with chain 6 at 815 flops against 814 and the flop at place 481, the clock report with the flop on the ungated
branch, the spare inventory with the 20 used spares and 42 cut inputs, and the mask list. ``make
eco2-inventory-broken`` and ``make eco2-mask-list-broken`` failed each bad copy as they must
(``excerpts/bad_input_17.txt``). ``make handoff-eco2`` wrote and read back every view, 91 items passed, with the
abstract's pins equal to 1.1's, the spare list with 20 spares marked used, and the mask list read back from the
handed-off GDS.

Not done in this run
--------------------

- ``make signoff`` of all six levels from a clean checkout was not run.
- ``signoff run --release`` on the level (``excerpts/release_17.txt``) gave SIGNOFF FAIL with 29 checks passed
  (the record among them) and ``frozen`` failed on the same ``layer/M1`` item, since a release admits no open
  row.
- CI from a fresh clone of ``8e33c8c`` with an empty HOME: 10 passed, 0 failed, 1,168 s; the new ``eco2`` step
  (lock, design and bench on the patched RTL, and the bench with four states) took 72 s.
- The exact edge w + 1 is not seen at the ports while a write is in flight, since the bench cannot tell a port
  change at edge w from one at w + 1 there; it is exact at a start.
