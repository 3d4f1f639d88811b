Run 09: release 1.1, agc_valid by ECO on the release 1.0 layout
================================================================

The ECO level ``rancagua_adc_eco1`` was built in the working tree: the patches of ``eco/`` applied to a copy,
the patched RTL synthesized on its own, the new register's cone taken from that netlist, and the ECO stage
``flow/agc_valid_eco.tcl`` run on release 1.0's final database. The 1.0 layout was rebuilt from its stages
first, and its final DEF and netlist are byte-identical to those of run 08. Both levels then went through one
whole run of the sign-off command each and through every own check. The design files of these runs are those
of commit ``ae4e2aa``; later commits add documents and name the ECO's start in the make rule in full (the
same file), after which the stage was run again and wrote the same DEF and netlist.

Result of ``signoff run signoff/rancagua_adc_eco1.toml`` (1,674 s): ``SIGNOFF PASS rancagua_adc_eco1: 30 passed;
not applicable: antenna, rebuilt, levels, faults``, with the lock compared, the frozen check against 1.0's
final DEF, equivalence with the patched synthesis, the rtl check with the patched RTL, the goals and the record
within 2% of ``runs/signoff.csv``. Every own check passed on the ECO layout (floorplan and scan targets, scan
shift, capture on the RTL and the netlist, four-state start, idle ratio, SLVT share, metastability and the
clock report). Release 1.0's whole sign-off run in the same tree passed every check but the record, which
lacked the two figures of the new idle run between bursts; they were recorded with ``--only bench --record``
and every own check of 1.0 passed. Excerpts are in ``excerpts/signoff_09.txt``, ``own_checks_09.txt`` and ``handoff_09.txt``. ``make handoff-eco1``
wrote and read back every view of 1.1 in 106 s, the new pin and arc included. The layout picture of the ECO
level is ``layout_eco1.png``.

Result of ``signoff run signoff/rancagua_adc_eco1.toml --release`` (1,758 s, its own output folder):
``SIGNOFF PASS rancagua_adc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with
``release: true`` and nothing left unrun in ``report.json``. CI passed from a fresh clone of ``bf0ca9f`` with an
empty HOME (6 passed, 0 failed, 923 s), the new step of the ECO level in 243 s.

The ECO stage
-------------

The stage takes 16 s at four threads. Its report (``build/rancagua_adc_eco1/reports/agc_valid_eco.rpt``) gives:

.. code-block:: text

   port agc_valid on M4 at x 0.000-0.240, y 83.052; agc flops centred at y 83.042
   scan: between u_split_pair_i.agc_out\[0\]$_DFF_P_ and u_split_pair_i.agc_out\[15\]$_DFF_P_, clock leaf clknet_leaf_40__1670_
   window x 2.160-7.886, y 82.890-83.700: removed 16 fill and decap cells, 11.934 um of row for 3.969 um needed
   hold at u_split_pair_i.agc_out\[15\]$_DFF_P_/SI before repair: 9.902328 ps
   hold at u_split_pair_i.agc_out\[15\]$_DFF_P_/SI after eco1_hold07783: 24.072982 ps
   scan: chain 6 grows by one flop, 695 flops from the new one to scan_out[6]

The cone of ``agc_valid_out`` in the patched netlist is four gates (NOR2, OR2 and two inverters, one of them
the reset's) between the flop and the three registers it reads (both pairs' ``average_valid`` and
``u_adc_reset_sync.reset_stage[1]``), and one inverter to the port. The stage copies them, adds the output
buffer (BUFx2 SLVT, the kind most agc pins have) and, where the placement estimate put the new link into N2
below the flow's 10 ps hold margin, one hold buffer of the kind the flow's repair used most. The window lost
16 fill and decap cells and got 14 back after placement. Routing rerouted six existing nets (the three
registers' outputs, the scan enable branch, the clock leaf and the scan net that fed N2) and the port's net,
and routed six new ones, with no violation left.

Goals
~~~~~

The goals of ``signoff/rancagua_adc_eco1.toml`` follow from the change, not from this run. The cone has the
flop and four gates, the port gets one buffer, and each of the three new timing ends (the flop's D and SI,
and N2's SI) may need one hold buffer, so at most nine cells are added. No cell of 1.0 may move or go. The
nets that gain or lose a pin are the three registers' outputs, the clock leaf, the scan enable branch and the
scan net that fed N2 (six), plus the port's net, and at most eight new nets come with the cells (four in the
cone, the buffered port net and one per hold buffer), so at most 15 nets are rerouted.

Before and after
----------------

=================================== ======================= =======================
Figure                              Run 08 (1.0)            Run 09 (1.1)
=================================== ======================= =======================
Cells added, removed, moved         (start)                 7, 0, 0 (goals 9, 0, 0)
Cells resized                                               0
Nets rerouted                                               13 (goal 15)
Placed cells                        51,302                  51,309
Fill and decap in the window        (start)                 16 removed, 14 put back
Frozen: outline, pins, placement,   (start)                 0 changes each, with
clock tree                                                  agc_valid and its sink
                                                            listed
Setup func, SS / FF                 +23.4 / +137.6 ps       +23.4 / +137.6 ps
Setup shift, SS / FF                +433.9 / +593.4 ps      +433.9 / +593.4 ps
Setup capture, SS / FF              +23.4 / +137.6 ps       +23.4 / +137.6 ps
Hold func, SS / FF                  +24.8 / +9.3 ps         +24.8 / +9.6 ps
Hold shift, SS / FF                 +24.8 / +9.3 ps         +24.8 / +9.4 ps
Hold capture, SS / FF               +24.8 / +9.3 ps         +24.8 / +9.6 ps
agc_valid setup, SS / FF                                    +67.4 / +205.5 ps
agc_valid hold, FF                                          +185.4 ps
IR drop, VDD / VSS                  2.36% / 2.07%           2.36% / 2.07%
Power, sustained window (TT)        111.8 mW                111.8 mW
Wire length                         264,526 um              264,598 um
Router violations, DRC              0, 0                    0, 0
Insertion, skew (clock report)      284.5 ps, 23.1 ps       284.5 ps, 23.0 ps
Coverage, lines / branches          96.7% / 95.7%           96.7% / 95.8%
Mutants, all / control              29 of 30, 20 of 20      29 of 30, 20 of 20
Idle ratio (higher of two)          7.28%                   7.28%
Synchronizer upsets, block          6.2 x 10^13 years       6.2 x 10^13 years
=================================== ======================= =======================

Run 08's figures are repeated by release 1.0's whole sign-off run at ``ae4e2aa`` (the layout is the same DEF).
The surviving mutant on the patched RTL is release 1.0's dsp drain counter; the drawn mutant on the new flop
(``agc_valid_out`` stuck at 1) is caught by the idle run.

The worst paths are those of release 1.0. The fast-corner hold of func and capture moved from +9.3 ps to
+9.6 ps because the rerouted clock leaf shifted the worst endpoint (``u_split_pair_i.agc_out[5]``, whose data
comes from the dither flops) and the next one became the worst. The new links are far from binding: N2's
scan input has +23.5 ps of hold at FF and +56.7 ps at SS, the new flop's +29.3 ps and +66.6 ps.

What failed or went unchecked
-----------------------------

* The stage's own timing report after routing repeats the placement estimate (the same slack before and
  after extraction), so its "extracted" lines are not a measurement. Sign-off's figures above are.
* The first try of ``[frozen]`` listed the removed fill and the added cells under ``except``. The check
  counts neither as a change of placement and failed on names that matched nothing, so only the new pin and
  the new clock sink are listed, and the stage's report names the rest.
* The capture run of the bench fails in the four-state simulator (agc_* and m_axis_tdata unknown after a
  capture, before the next reset) on release 1.0's RTL and bench as well as on 1.1's. The sign-off runs the
  bench in Verilator, where it passes. It is listed as open.
* ``make picture RESULT_DIR=build/rancagua_adc_eco1`` started the ECO stage with the level's own result as
  its start, since the start was named through RESULT_DIR. The stage stopped on the existing port before it
  wrote anything but its report. The start is now named in full (``ECO_BASE_DIR``), and the stage was run
  again from release 1.0's database.
* The ECO level was not yet taken through ``make signoff`` from a clean checkout of one commit.
