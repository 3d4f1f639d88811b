Run 19: release 1.5 with the staging registers cleared by the adc reset
========================================================================

The register map gives the table and statistics staging registers a reset value of 0, and ``adc_rst_n``
returns the adc registers to their reset values. In the RTL of every release so far neither staging register
was reset. ``table_stage`` and ``stats_stage`` are loaded only by a word 0 write in the access engine's idle
branch of ``rtl/adc_registers.sv``, and neither was in the ``if (reset)`` branch of the same block. A word 1
written with no word 0 since a reset therefore committed the word 0 staged before the reset, or the value the
flops powered up with.

Level ``rancagua_adc_eco2`` was built and signed off on the working tree with the inputs of commit ``ee359ad``
(later commits change the docs and the run records only). The level's RTL patch (``8d0c408``) adds both
registers to the reset branch, the ECO stage (``780de4e``) makes the change on nine more of 1.4's spares in the
same metal-only stage as DITHER_OFF, and the bench patch (``ee359ad``) adds the staging cases. The final DEF's
MD5 is ``4851a472...``; the stage was run twice, the second time with the spare table's distances filled in,
and gave the same timing report.

Other registers
---------------

Every other register for which the register map or the Resets table gives a reset value was read in the
patched RTL, and each is in its domain's reset branch: RUN, ADAPT, STATS_ENABLE, DITHER_OFF, FIFO_OVERFLOW,
STEP (12) and DITHER_DELAY in ``adc_registers.sv``, the dither LFSRs (their seeds) and port registers in
``dither_gen.sv``, DSP_RUN in ``axil_regs.sv``, and STREAM_OVERFLOW and DROP_COUNT in ``stream_out.sv``. So are the
CIC state, the half-band state and the stream buffer, which the Resets table clears. The two staging registers
were the only ones missing.

Mapping
-------

The mended RTL's synthesis (``build/eco2/synth``, 42,002 cells) clears each staging bit through the bit's
select logic. 1.4's layout builds each staging bit as an AO32 with a load arm (write data and the load select)
and a hold arm (the bit's own value and the inverse select). Synthesis and repair made the selects of each
register a small inverter tree from one AND2, seven nets in all. The trees stay as they were and ungated, every
inverter now taking its input from the tree, and each of the seven nets reaches its AO32 pins through a spare
AND with a leaf of the adc reset's inverse:

=================== ======================== ======== ============ ===============================
Select net          Spare                    Cluster  Farthest     Reset leaf
                                                      load, um
=================== ======================== ======== ============ ===============================
table ``_0651_``    NAND2x1 and INVx1        c14      24.43        ``net3920``
table ``_0652_``    AND2x2                   c14      24.46        ``net3920``
table ``net2090``   AND2x2                   c40      17.55        ``net3909``
table ``net2091``   AO32x1 (A3 on tie-high)  c40      17.50        ``net3909``
stats ``_0685_``    NAND2x1 and INVx1        c40      17.68        ``net3909``
stats ``net2092``   AND2x2                   c62      18.58        ``net3904``
stats ``_0686_``    AO32x1 (A3 on tie-high)  c14      26.46        ``net3920``
=================== ======================== ======== ============ ===============================

``c62``, the cluster among the staging registers, had one AND2 left after DITHER_OFF and takes the 32-load
statistics select. The reset leaves are inverter outputs of the adc reset's tree with wiring on M2 to M5, so
they could gain a pin. The leaves on M6 and M7 nearer the registers (``_1798_``, ``net3911``) could not, since
a net with wiring above M5 may only lose pins in this stage.

ECO stage
---------

``make eco2-layout`` (``excerpts/eco_stage_19.txt``) took 21 s at four threads:

- The edit lifted do-not-touch on 29 spares and 9 tie nets and set it again. It cut 62 spare inputs from their
  ties (42 before), and no cell moved.
- 68 nets changed (48 before): 29 new ones and 39 of 1.4's. 66 were routed again on M2 to M5, and the same two
  nets as before were trimmed. The scratch run held 54,339 nets and routed the 66 with 0 violations after its
  fifth pass (26, 4, 1, 1, 0).
- New wiring: 17.1 um on M2, 32.3 um on M3, 571.7 um on M4 and 417.4 um on M5.

Timing of the staging registers in the stage report, extracted, worst bit of each register:

======================================= ============ ============ ============ ============
Path                                    Setup SS ps  Hold FF ps   Setup FF ps  Hold SS ps
======================================= ============ ============ ============ ============
any start to ``table_stage[*]/D``       +126.8       +40.5        +487.7       +98.8
adc reset to ``table_stage[*]/D``       +165.1       +142.7       +479.1       +270.1
any start to ``stats_stage[*]/D``       +128.0       +41.6        +487.1       +98.9
adc reset to ``stats_stage[*]/D``       +172.7       +151.4       +482.5       +287.9
======================================= ============ ============ ============ ============

Before the ECO the worst setup into the staging registers was +182.2 ps (table) and +174.8 ps (statistics)
at SS, from the same request address, and hold was the same. The stage's limit report found no slew,
capacitance or fanout violation. The mask list (``excerpts/mask_list_19.txt``) names the same eight masks as
before, M2 to M5 and V1 to V4; M1, V0 and every base layer are unchanged.

Bench
-----

The ``reset_tables`` run, which starts from power-up, now begins with the staging cases for the tables and for
the statistics: word 1 written alone after power-up, a staged word 0 kept across a dsp reset and an axi reset,
and word 1 written alone to another entry after adc resets with the bridge idle (4 resets) or with a second
word 0 write caught in the bridge (18 resets swept over the write, answered with SLVERR or OKAY). The bench's
memory models follow every commit. The sign-off command allows twelve runs, which the bench already fills, so
the cases run inside an existing run.

On the RTL patch before the mend (``excerpts/bench_before_mend_19.txt``), the sign-off's bench run failed
``reset_tables`` with 22 errors, the first ``table entry 68 of lane 2, word 1 written alone after an adc reset:
684d6e159f5768db, expected 684d6e1500000000``. The power-up cases pass there, because a two-state simulation
starts every flop at 0. The bench with four states failed the same run with 24 errors, the power-up cases
among them (``11111111xxxxxxxx, expected 1111111100000000``). With the mend both pass, and the bench's twelve
runs take 19.1 s of simulation, within the 40 s that the command allows.

Sign-off
--------

``signoff run signoff/rancagua_adc_eco2.toml`` (``excerpts/signoff_19.txt``, 1,134 s at eight threads) gave
SIGNOFF OPEN with 29 checks passed and ``frozen`` open on its one tool row. Its ``layer/M1`` item now counts 64
new V1 vias as M1 changes (46 in run 18); the row in ``signoff/pending`` says 64. Every other check passed,
among them bench, gatesim (the final netlist from three random starts and from all ones, so the power-up case
on the layout), equiv and rtl against the mended RTL, the goals of no cell added, removed, moved or resized,
and the record against run 17's rows (24 of 24 figures within 2%).

Before and after
----------------

Run 18 is release 1.5 with DITHER_OFF alone, from a clean clone of ``93657bb``.

===================================== ================================ ================================
Target                                Run 18                           Run 19
===================================== ================================ ================================
Staging registers at an adc reset     keep their word                  cleared
Spares used, inputs cut               20, 42                           29, 62
Nets changed, routed on M2 to M5      48, 46                           68, 66
Frozen check's M1 count (tool row)    46                               64
Changed layers                        M2 to M5 and V1 to V4            M2 to M5 and V1 to V4
Setup, every mode, SS                 +26.7 ps                         +26.7 ps (the same path)
Hold, every mode, FF                  +9.8 ps                          +9.8 ps (the same path)
Staging registers' setup at SS        +174.8 ps (flow's timer)         +126.8 ps (flow's timer)
Standard-cell power                   26.630 mW                        26.631 mW (goal 29.7)
Static drop                           2.28% VDD, 1.88% VSS             2.28% VDD, 1.88% VSS
Wire, vias                            243,826 um, 410,120              244,033 um, 410,458
Synthesis of the level's RTL          42,139 cells                     42,002 cells
Coverage, mutants                     96.7%/95.8%, 29 of 30, 20 of 20  96.7%/95.8%, 29 of 30, 20 of 20
===================================== ================================ ================================

Own checks
----------

``make eco2-checks`` (``excerpts/own_checks_19.txt``) passed every check but the clock report, which found no
clock report of release 1.4 to compare with: this build folder had not run ``make spare-checks``, which writes
it and which ``make signoff`` runs first. After that report was made, the level's clock report passed, with the
DITHER_OFF flop on the ungated branch as before (skew 11.6 ps at SS). The spare inventory lists 29 used spares
and 62 cut inputs, and ``make eco2-inventory-broken`` and ``make eco2-mask-list-broken`` failed each bad copy
as they must.

Not done in this run, and weaknesses
------------------------------------

- ``signoff run --release`` on the level (``excerpts/release_19.txt``, 1,330 s) gave SIGNOFF FAIL with 29
  checks passed and ``frozen`` failed on the same ``layer/M1`` item, since a release admits no open row.
- ``make signoff`` of all six levels from a clean clone, and ``make handoff-eco2``, were not run here.
- The caught access is always a word 0 write. A caught word 1 write or read, resets longer than the minimum
  and an adc reset together with the other two are not covered for the staging registers, nor that the two
  staging registers are separate.
- The bench fails the in-flight cases only if none of the 18 resets fell while the write was in the bridge.
- The new cases draw random numbers at the start of ``reset_tables``, so the rest of that run now draws
  differently from run 18 (2,067 averages checked against 2,134); its checks are the same.
- Releases 1.0 to 1.4 keep the fault. The integration notes say so and give the order that avoids it.
