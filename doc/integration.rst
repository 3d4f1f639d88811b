Integration notes
=================

These notes are for the chip team that places four copies of rancagua_adc, one per antenna path. What the
ports and registers do is specified in ``interface.rst``, and the plan in ``plan.rst`` derives the budgets
quoted here. Figures come from run 07 (``runs/07_release_candidate.rst``) on the layout that release 1.0 carries, unless
another run is named.

Views
-----

``make handoff`` builds the views from the final database into ``build/handoff/`` and reads each one back with
the tool that takes it. The target fails if a view cannot be written or read.

================================ ==================================================================================
File                             Content
================================ ==================================================================================
``rancagua_adc.gds``             Layout merged with the standard cells, as sign-off reads it. The eight
                                 ``fakeregfile_128x64`` cells are empty in the kit, so the memories have no layout
``rancagua_adc.lef``             Abstract: outline, signal pins on M4 and M5 as placed, obstructions on M1 to M7
                                 with the pins cut out, VDD and VSS as the M8 ring and the M9 straps of the grid
``rancagua_adc_func_SS.lib``     Timing model for func at SS 0.63 V 100 C (setup)
``rancagua_adc_func_FF.lib``     Timing model for func at FF (hold)
``rancagua_adc.v``               Final netlist without fill, decap and tap cells
``rancagua_adc_physical.v``      Final netlist with every cell
``rancagua_adc_SS.spef``,        Parasitics, each extracted in a session of its corner. ASAP7 has one set of
``rancagua_adc_FF.spef``         extraction rules, so the two files carry the same capacitance on every net
``rancagua_adc_func.sdc``,       Stand-alone constraints of each mode: no file is sourced, variables and reference
``_shift.sdc``, ``_capture.sdc`` pins are resolved on this layout, and every exception keeps its reason as a comment
================================ ==================================================================================

The reference pin of a port budget is the register whose clock arrival lies nearest the mean at both corners.
Sign-off chooses one pin per corner instead, so the stand-alone files give the same worst register slacks as
the mode files, while a port slack can move by a few picoseconds (5.8 ps on func output setup at SS).

What the timing models leave out:

* Only func is modelled. ``scan_clk`` has no arcs, and ``scan_mode`` and ``scan_en`` are held at 0.
* The models carry no on-chip variation. The top applies its own 5% derate to the block, as to any cell.
* Exceptions with ``-to`` are not carried into a model, so in func ``scan_in`` and ``scan_out`` get
  single-cycle arcs against the functional clocks, and the reset pins plain setup and hold arcs to their own
  clock. Both are tighter than the block's own constraints.
* The memories have a typical-only view. No port path passes through a memory, so the port arcs do not rest
  on it, but the block's internal slack does (see What was not checked).

Floorplan and pins
------------------

The die is 126.36 um by 164.16 um (20,743 um2), 1.30 times as tall as wide. The eight memories stand in one
column at x = 42.6 um to 59.3 um, lanes IA, IB, QA and QB from top to bottom, each lane's table memory on the
left and its statistics memory on the right. Signal pins are on M4 on the west and east edges and on M5 on the
south edge. Signals inside the block use M2 to M7, so the chip may route over the block only above M9.

=============================================== ===== ===== ============ ========================================
Pins                                            Side  Layer y (um)       Budget (against)
=============================================== ===== ===== ============ ========================================
``cnv_count_ia[44:0]``                          West  M4    124.4-159.6  in 40 ps min, 330 ps max (adc_clk pin)
``cnv_count_ib[44:0]``                          West  M4    93.4-119.7   as above
``cnv_count_qa[44:0]``                          West  M4    44.4-70.8    as above
``cnv_count_qb[44:0]``                          West  M4    4.6-39.7     as above
``cnv_dither_a[3:0]``, ``cnv_dither_b[3:0]``    West  M4    71.3-92.8    out 0 ps min, 375 ps max (adc_clk pin)
``agc_i[15:0]``, ``agc_q[15:0]``                West  M4    73.5-90.7    out 0 ps min, 375 ps max (adc_clk pin)
``adc_clk``, ``adc_rst_n``                      West  M4    81.8, 82.3
``m_axis_tdata[31:0]``, ``m_axis_tvalid``       East  M4    4.9-55.8     out 0 ps min, 450 ps max (dsp_clk mean)
``m_axis_tready``                               East  M4    57.4         in 0 ps min, 500 ps max (dsp_clk mean)
``dsp_clk``, ``dsp_rst_n``                      East  M4    52.9, 54.3
``s_axil_*``                                    East  M4    60.5-159.6   in and out 0 ps min, 1100 ps max
                                                                         (axi_clk mean)
``axi_clk``, ``axi_rst_n``                      East  M4    112.3, 113.2
``scan_clk``, ``scan_mode``, ``scan_en``,       South M5    (x 2 to 124) in and out 0 ps min, 4 ns max
``scan_in[15:0]``, ``scan_out[15:0]``                                    (scan_clk pin)
=============================================== ===== ===== ============ ========================================

Every input is timed with a BUFx4 driver (RVT) and every output with a 5 fF load. "Mean" means the budget
counts from the mean clock arrival at the block's registers, so the chip must deliver ``dsp_clk`` and
``axi_clk`` to the pins balanced against that arrival (about 240 ps at SS for dsp_clk in func).

Clocks
------

============ ========== ============================= ================================================
Clock        Period     Uncertainty (setup, hold)     Source
============ ========== ============================= ================================================
``adc_clk``  833.3 ps   25 ps, 8 ps                   The converter's forwarded sample clock
``dsp_clk``  1000 ps    30 ps, 8 ps                   Chip PLL, asynchronous to adc_clk
``axi_clk``  2000 ps    60 ps, 8 ps                   Chip PLL, every rising edge on a dsp_clk rising edge
``scan_clk`` 10 ns      300 ps, 8 ps                  Tester
============ ========== ============================= ================================================

The converter launches the counters and captures the dither on its own copy of ``adc_clk``, so the block's
insertion delay is not hidden from it and the chip must not balance it away. At SS the converter-side output
flops see the clock 265 ps to 267 ps after the pin (func), and the worst output slack against the 375 ps
budget is 51 ps (``cnv_dither_b[1]``). Insertion and skew per domain, on the routed layout with extracted parasitics
(``make clock-report``):

======== ======= ============== ============== ============
Domain   Mode    SS insertion   FF insertion   Skew (SS/FF)
======== ======= ============== ============== ============
adc_clk  func    284.5 ps       182.8 ps       23.1/15.1 ps
adc_clk  shift   259.0 ps       163.0 ps       23.1/15.2 ps
adc_clk  capture 284.5 ps       182.8 ps       23.1/15.1 ps
dsp_clk  func    247.5 ps       154.8 ps       16.0/16.5 ps
dsp_clk  shift   241.3 ps       151.6 ps       11.5/13.8 ps
dsp_clk  capture 247.5 ps       154.8 ps       16.0/16.5 ps
======== ======= ============== ============== ============

The limits are 350 ps of insertion and 80 ps of skew in every mode. The latest pin of the adc domain in func is
a statistics memory's read clock, which drives no port.

Resets
------

The three resets are asynchronous and active low, one per domain. A pin only has to set the asynchronous
flops of its synchronizer, and the crossings then finish their own reset sequences from latched state. The
clocks named below must run while the pin is low and for the recovery time after it.

============= ============== ================== ==========================================================
Pin           Low at least   Recovery           Clocks that must run
============= ============== ================== ==========================================================
``adc_rst_n`` 1 ns           about 32 ns        adc_clk and axi_clk (bridge), adc_clk and dsp_clk (FIFO)
``dsp_rst_n`` 1 ns           about 20 ns        dsp_clk and adc_clk (FIFO)
``axi_rst_n`` 2 ns           about 26 ns        axi_clk and adc_clk (bridge)
============= ============== ================== ==========================================================

The first transfer after each release, counted in edges of the domain's clock, is given in ``interface.rst``.

Power
-----

The supply is one VDD and one VSS at 0.7 V. The chip's grid joins the block on its M9 straps, ten of each net,
no more than 20 um apart.

=================================================== ============ ==========================================
Figure                                              Value        Source
=================================================== ============ ==========================================
Total, sustained workload, TT                       111.8 mW     sign-off, window 27,556 ns to 31,198 ns
Standard cells of that total                        35.0 mW      sign-off (35.3 mW by the idle-ratio check)
Memories of that total                              76.8 mW      estimate: the kit view's internal power
                                                                 (6.6 mW each) plus 3 mW each by the limits
Standard cells, idle with both fast clocks running  2.57 mW      idle-ratio check (run 08), 7.3%
Static drop inside the block, VDD and VSS           2.36%, 2.07% sign-off, fed at the block's M9 pins
=================================================== ============ ==========================================

The memory figures are estimates. The kit's register file has a typical-only view with invented power tables,
and sign-off adds the 3 mW per memory of the limits on top of them, so the memory share is counted about
three times over against the requirement's assumption (3 mW per table memory and 1 mW per statistics memory,
16 mW in all). The static drop of 2.36% rests on that figure.

The requirement allows 3% of static drop per rail, and the block's own drop adds to the chip grid's drop up to
its M9 pins. At the present memory estimate the block takes 2.36% of the 3%, which leaves the chip 0.64% to
the block's pins. With the memories at the requirement's 16 mW the block's share would be smaller.

Test
----

=========== ============ ========== ==================================================================
Mode        scan_mode    scan_en    Clocks
=========== ============ ========== ==================================================================
shift       1            1          scan_clk reaches every scan flop through the clock switches
capture     1            0          two pulses of adc_clk and of dsp_clk, one period apart; axi logic
                                    on scan_clk
=========== ============ ========== ==================================================================

A pattern is applied as follows:

#. With every clock quiet, set ``scan_mode`` and ``scan_en`` to 1.
#. Shift with ``scan_clk`` for as many cycles as the longest chain has flops (815 in release 1.5, see the
   table below). Keep ``adc_clk`` and ``dsp_clk`` running, so that each clock controller's scan_en
   synchronizer sees the shift.
#. With ``scan_clk`` low, set ``scan_en`` to 0. Each controller then passes exactly two pulses of its own clock,
   one period apart (0.834 ns and 1.000 ns in the capture simulation of the final netlist). The axi logic
   captures on a ``scan_clk`` pulse. Paths between domains are not captured.
#. Set ``scan_en`` to 1 again and shift out while the next pattern shifts in.

The scan flops of ASAP7 have only an inverted output, so each chain inverts at every flop. The tester must
allow for it. The chains and their lengths in release 1.5:

======= ========= ======= ======================= ======= ========= ======= ===========
Chain   Domain    Flops   Falling-edge flops      Chain   Domain    Flops   Falling
======= ========= ======= ======================= ======= ========= ======= ===========
0       adc_clk   813     38                      8       dsp_clk   797     0
1       adc_clk   813     33                      9       dsp_clk   797     0
2       adc_clk   813     24                      10      dsp_clk   797     0
3       adc_clk   813     32                      11      dsp_clk   797     0
4       adc_clk   813     28                      12      dsp_clk   797     0
5       adc_clk   813     23                      13      dsp_clk   797     0
6       adc_clk   815     2                       14      dsp_clk   796     0
7       dsp_clk   796     0                       15      axi_clk   185     0
======= ========= ======= ======================= ======= ========= ======= ===========

Only chain 6 differs between releases. It holds 813 flops in release 1.0, 814 in releases 1.1 to 1.4 (the
``agc_valid`` flop) and 815 in release 1.5 (the DITHER_OFF flop as well), so a tester's program for 1.0 to 1.4
shifts 813 or 814 cycles. The falling-edge flops stand first in each adc chain, so a chain of n flops gives its
pattern after n - 1 ``scan_clk`` cycles. The reset synchronizers' asynchronous flops, the clock controllers' state and the
memories are not scanned.

Release 1.1
-----------

Release 1.1 adds one output, ``agc_valid``, by an ECO on the routed layout of release 1.0. Nothing else at the
boundary changes: the outline, every other pin, the grid, the clock tree and the placement of every 1.0 cell
are those of release 1.0 (the sign-off's frozen check of ``rancagua_adc_eco1``). ``make handoff-eco1`` writes
the views of 1.1 into ``build/handoff-eco1/`` with the same names and read-backs as 1.0's, and checks the new
pin and arc in each of them. Figures are from run 09 and were repeated by run 10 from a clean checkout of
``6e62afa``.

========================= ==========================================================================================
Item                      Release 1.1
========================= ==========================================================================================
Pin                       ``agc_valid``, output, west edge, M4, y = 83.052 um, between ``agc_q[15]`` and
                          ``agc_q[14]`` (0.19 um and 0.34 um away); no other pin moved
Function                  1 when ``agc_i`` and ``agc_q`` carry a valid average, launched with them (``interface.rst``)
Budget                    out 0 ps min, 375 ps max from the adc_clk pin, as ``agc_*``
Slack at the pin          setup +67.4 ps at SS and +205.5 ps at FF, hold +185.4 ps at FF (func and capture)
Liberty arc               adc_clk rising to ``agc_valid``: 303 ps to 324 ps at SS and 193 ps to 205 ps at FF over
                          the tables, inside the range of the other ``agc_*`` arcs
Scan                      chain 6 (adc_clk) is one flop longer (Test); no scan port changed
========================= ==========================================================================================

Release 1.2
-----------

Release 1.2 is the 1.4 GHz grade of release 1.1 and takes its place in the receiver's top unchanged: the
same outline, the same 406 signal pins with the same shapes, layers and places (the sign-off's frozen check of
``rancagua_adc_1g4`` against 1.1's final DEF, and the read-back of ``make handoff-1g4``), the same memories,
modes, scan ports and pin map. ``make handoff-1g4`` writes its views into ``build/handoff-1g4/`` with the
names of 1.0's. What differs from 1.1, from run 11:

========================= ==========================================================================================
Item                      Release 1.2
========================= ==========================================================================================
Clock                     adc_clk 714.2 ps (1.4 GHz) in func and capture; dsp_clk, axi_clk and scan_clk unchanged
Port slack at 714.2 ps    converter outputs: setup +23.0 ps at SS (``agc_q[3]``), +136.7 ps at FF; hold in shift
                          +4.2 ps at FF against the tester's strobe at the mean arrival. Converter inputs: setup
                          +119.4 ps at TT and +103.6 ps at FF, hold met in every mode
Clock to output           adc_clk rising to ``agc_*`` and ``agc_valid``: 236 ps to 264 ps at SS, 147 ps to 163 ps at
                          FF in the Liberty views; the converter-side port registers see the clock 184 ps to 217 ps
                          after the pin at SS
Power                     124.5 mW in the sustained workload at TT (111.8 mW in 1.1), about 178 mA at 0.7 V
                          (160 mA in 1.1)
Static drop               2.19% VDD and 1.27% VSS inside the block (2.36% and 2.07% in 1.1)
Chip grid's share         0.64% x 124.5 / 111.8 = 0.71% to the block's pins, so block and chip together take 2.90%
                          of the 3% (1.1: 3.00%)
Supply pins               the M9 straps of 1.1 in their places, and more M9 straps between them and beside the
                          memory column; the chip grid may join any of them
========================= ==========================================================================================

The router's timer, with both corners in one session, reads the shift-mode hold of the converter outputs about
17 ps lower than the sign-off does (-12.1 ps against +4.2 ps). A top that times the block from the stand-alone
SDC in such a session should expect that reading.

Release 1.3
-----------

Release 1.3 is release 1.1 with clock gates in the half-band decimators and takes 1.1's place in the
receiver's top unchanged: the same outline, the same 406 signal pins with the same shapes, layers and places
(the sign-off's frozen check of ``rancagua_adc_lp`` against 1.1's final DEF, and the read-back of ``make
handoff-lp``), the same memories, modes, scan ports, chain count and pin map, and every port behaves as in 1.1
in every cycle. The pin map and the timing at the ports are those of 1.1: the same clocks, port budgets and
constraints, all met. ``make handoff-lp`` writes its views into ``build/handoff-lp/`` with the names of 1.0's. What differs from
1.1, from run 13 (idle power from the own checks of run 14, on the same layout):

========================= ==========================================================================================
Item                      Release 1.3
========================= ==========================================================================================
Power                     103.4 mW in the sustained workload at TT (111.8 mW in 1.1), of which the standard cells
                          take 26.7 mW (35.0 mW in 1.1); about 148 mA at 0.7 V (160 mA in 1.1)
Idle power                2.30 mW of standard-cell power with both fast domains stopped (2.57 mW in 1.1), 8.6% of
                          the workload's figure in the same check (7.3% in 1.1)
Static drop               1.62% VDD and 1.74% VSS inside the block (2.36% and 2.07% in 1.1)
Chip grid's share         0.64% x 103.4 / 111.8 = 0.59% to the block's pins, so block and chip together take 2.33%
                          of the 3% (1.1: 3.00%)
Clock gates               14 group gates (ICGx2 SLVT) below the dsp root gate, seven in each half-band decimator,
                          clocking 6,126 of the block's 12,267 flops; adc_clk and axi_clk have no new gate
Converter-side ports      output setup +72.5 ps at SS (+50.4 ps in 1.1); the port registers see adc_clk 231 ps
                          after the pin at SS (248 ps in 1.1), within 3.3 ps of their mean
Supply pins               1.1's M9 straps and ring, unchanged
========================= ==========================================================================================

Release 1.4
-----------

Release 1.4 is release 1.3 with 65 clusters of spare cells for metal-only fixes, and takes 1.3's place in the
receiver's top unchanged: the same outline and the same 406 signal pins with the same shapes, layers and places
(the sign-off's frozen check of ``rancagua_adc_spare`` against 1.1's final DEF, and the read-back of ``make
handoff-spare``), the same memories, modes, scan ports, chain count and chain lengths, and every port behaves as
in 1.3 in every cycle. ``make handoff-spare`` writes its views into ``build/handoff-spare/`` with the names of
1.0's, and the spare list ``rancagua_adc_spares.txt``. What differs from 1.3, from run 15 (its sign-off with
``--record`` and own checks, on the final DEF that the clean run repeats):

========================= ==========================================================================================
Item                      Release 1.4
========================= ==========================================================================================
Spare cells               65 clusters of 14 cells (910 cells): an SDFHx1 scan flop, NAND2x1, AND2x2, two NOR2x1, two
                          INVx1, AO32x1, OAI22x1, XOR2x1, BUFx2 and BUFx12f, with a TIEHIx1 and a TIELOx1; every
                          standard cell lies within 16.9 um (Manhattan, centre to centre) of a complete cluster
Spare flops               clocked by the tree from the root of their region's domain: 30 on adc_clk, 34 on dsp_clk,
                          one on axi_clk beside the register port; D, SI and SE on tie-low; in no chain
Power                     103.4 mW in the sustained workload at TT (103.4 mW in 1.3), of which the standard cells
                          take 26.6 mW (26.7 mW in 1.3) and the spares 0.085 mW, nearly all of it the 65 spare
                          flops' clock pins; about 148 mA at 0.7 V
Static drop               2.28% VDD and 1.88% VSS inside the block (1.62% and 1.74% in 1.3); the VDD peak lies at a
                          leaf buffer of the memories' clock at the west end of the east rows, beside the memory
                          column, where 1.3 had its VSS peak
Chip grid's share         0.64% x 103.4 / 111.8 = 0.59% to the block's pins, so block and chip together take 2.87%
                          of the 3% (1.3: 2.33%)
Supply pins               1.1's M9 straps and ring, unchanged
========================= ==========================================================================================

Release 1.5
-----------

Release 1.5 is release 1.4 with ADC_CONTROL[3] DITHER_OFF and with staging registers that clear at an adc reset,
made in the metal layers alone, and takes 1.4's place in the receiver's top unchanged: the same outline and 406
signal pins (the hand-off's read-back of ``make handoff-eco2`` against 1.1's final DEF), the same memories, modes
and scan ports, every cell of 1.4 in its place, and with DITHER_OFF left 0 every port behaves as in 1.4 in every
cycle, except for a word 1 written with no word 0 since a reset. ``make handoff-eco2`` writes 1.4's views
from this layout into ``build/handoff-eco2/``, with the spare list ``rancagua_adc_spares.txt`` (each line ends in
``used`` or ``free``) and the mask list ``rancagua_adc_masks.txt``. What differs from 1.4, from run 19:

========================= ==========================================================================================
Item                      Release 1.5
========================= ==========================================================================================
Register map              ADC_CONTROL[3] DITHER_OFF, reset 0, read back with RUN, ADAPT and STATS_ENABLE
                          (``interface.rst``, Dither off)
Staging registers         cleared by the adc reset, as the register map gives; a word 1 written with no word 0
                          since power-up or since an adc reset commits word 0 = 0
Masks                     M2, M3, M4 and M5 and the vias V1 to V4 change (the mask list); every base layer, M1 and
                          V5 to M9 are 1.4's
Scan                      chain 6 (adc_clk) is one flop longer than in 1.4 (Test), with the DITHER_OFF flop
                          ``spare_c62_flop`` between ``u_adc_registers.access_wdata[55]`` and
                          ``u_adc_registers.table_stage[23]``; the tester's program must take the longer chain
Spares                    29 of the 910 are used, in clusters ``c09``, ``c11``, ``c12``, ``c14``, ``c40`` and ``c62``;
                          the others stay tied and free for a later fix
Constraints               the stand-alone SDC of func and capture gives the DITHER_OFF flop the register file's
                          bound on the request fields (``eco2/dither_off.sdc``)
========================= ==========================================================================================

Software that wrote 1 to the reserved bit 3 of ADC_CONTROL (for example with a read-modify-write of a value that
had it set, or a write of all ones) now turns the dither off, and the tables' correction then takes out no dither.
Drivers written for 1.4 must write 0 there. A read of ADC_CONTROL shows the bit.

Only release 1.5 clears the staging registers at a reset. In releases 1.0 to 1.4 neither staging register is
reset, at power-up or by ``adc_rst_n``, so a word 1 written with no word 0 since the reset commits whatever word 0
was staged before it, or the value the flops powered up with. Software for those releases must write word 0
before word 1 after every power-up and adc reset, which is also the order that the register map asks for.

Metal-only fixes with the spares
--------------------------------

A later fix changes only the signal wiring: the wires on M2 to M7 and the vias V1 to V6 between them. Every cell
stays where it is, spares and fill included, and so do the layers below (the cells' M1, V0, the gates, the active
areas and the threshold implants), the taps and the supply on M8 and M9. A release made so can be compared with
this layout by the sign-off's ``[frozen]`` check, keeping ``base_layers`` (the same cells in the same places, fill
too), ``pins``, ``pin_order`` and ``outline``. All spares match the one pattern ``spare_*`` for its ``except``.

The spare list gives each spare's instance, type, cluster, cell, the centre of its place, the tie cell that
holds its inputs and, for a flop, its clock domain. A fix takes the spares of the cluster nearest the logic it
changes; every standard cell has a complete cluster within 20 um.

- Freeing an input. Each spare input hangs on its cluster's tie net (``spare_<cluster>_high`` or
  ``spare_<cluster>_low``), a wire from the tie cell to the pin. Cut that wire at the pin and route the new
  signal to it. The tie cell keeps driving the cluster's other inputs, and an unused input stays tied.
- Using an output. Spare outputs are open. Route the output to the loads that the fix gives it.
- Flags. The spares, their tie cells and the tie nets are fixed and do-not-touch in the database, so that repair
  cannot remove them. An ECO script lifts do-not-touch only on the nets and pins it edits.
- Using a spare flop. It is already a sink of its domain's tree, on a leaf, so a fix adds no sink to any tree.
  Free D and route the new data to it, and take its output from QN (the flop has no Q). Choose a flop of the
  domain of the logic it joins, since a flop on another domain would add a crossing.
- Putting a spare flop into a chain. Cut SE and SI from tie-low. Join SE to the chain's ``scan_en`` net, and
  SI to the QN of the chain's flop before it, and take its QN to the next flop's SI or to the scan port's
  buffer. The chain must be one of the flop's own domain, with any falling-edge flops ahead of the rising-edge
  ones. It then grows by one flop, which the tester's program must take. A flop left out of scan is not tested.
- Timing. The spares are RVT. A fix's paths are timed in every mode and corner as any other, and a spare buffer
  (BUFx12f) can drive across the block.

The spare inventory (``make spare-inventory``) expects every spare unused; a release that uses spares gives it
the table of those it used (``--used``), as release 1.5 does with ``eco2/spare_map.tsv`` (``make
eco2-inventory``). Release 1.5 also shows how a flop of the gated tree moves to an ungated leaf, and that its
crossing bounds must name it (``doc/plan.rst``, Release 1.5).

What was not checked
--------------------

* The memories' timing and power rest on the kit's typical-only view, derated by 10%, and on the stated power.
  Their paths, the power and the drop are estimates.
* No layout is drawn for the memories, so DRC and LVS see them as their LEF pins only. DRC ran on a sample of
  the die's 10 um windows (run 05 lists them).
* The abstract has not been used to route a top.
* Metastability figures are computed from the characterized cells in ``plan.rst``. No silicon data backs them.
* Timing of the block inside a chip (flat timing across the levels) is left to the chip team.
