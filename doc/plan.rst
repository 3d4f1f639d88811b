rancagua_adc design plan
========================

rancagua_adc is the digital back end of one antenna path's ring-oscillator ADC. The receiver carries four of
them. Each takes four sub-ADC samples per adc_clk cycle at 1.2 GHz, corrects them through tuning-curve tables
that calibrate themselves in the background, averages the halves of each pair and decimates the result by eight
onto AXI4-Stream. It is one flat block in ASAP7, named ``rancagua_adc`` at every level. What the ports and
registers do is specified in ``interface.rst``. This page explains how the block is built and derives its main
sizes and margins.

Data flow
---------

Each sub-ADC (IA, IB, QA, QB) has its own lane. The two lanes of a pair (I or Q) run in lockstep, because the
split error of a pair updates both tables.

.. table:: Units
   :widths: 22 10 8 60

   ======================== ========== ====== =====================================================
   Module                   Clock      Copies Job
   ======================== ========== ====== =====================================================
   ``counter_capture``      adc        4      45 counter bits, first flop on the falling edge, then
                                              two on the rising edge
   ``front_end``            adc        4      Gray to binary, increment modulo 8, sum of 15 increments
                                              into the 7-bit code
   ``dither_gen``           adc        1      Two LFSRs, port registers, delay line that aligns each
                                              half's dither with its code
   ``tuning_correction``    adc        4      Table read, y = O - S d, and the table's read-modify-write
                                              loop with forwarding
   ``split_pair``           adc        2      Split error, LMS step, averaged sample and ``agc_*``
                                              register
   ``code_statistics``      adc        4      Occupancy and error sum per code, read-modify-write
   ``cic_decimator``        adc        1      Third-order CIC by two on I and Q
   ``sample_fifo``          adc to dsp 1      Gray-pointer FIFO, 8 words of 38 bits, joint reset
   ``halfband_decimator``   dsp        2      HB1 (``HB1_TAPS``) then HB2, each by two
   ``stream_out``           dsp        1      AXI4-Stream master, 4-entry buffer, drop count
   ``axil_regs``            axi        1      AXI4-Lite slave, dsp registers, requests to the bridge
   ``access_bridge``        axi to adc 1      Four-phase request and acknowledge, joint reset, abort
   ``adc_registers``        adc        1      adc registers, staging words, memory access engine
   ``run_control``          adc, dsp   2      Run, drain, gate enables, stopped status, sample valid
   ``clock_controller``     adc, dsp   2      Pulse gate and clock switch for scan
   ``ram_1r1w_128x64``                 8      Wrapper of ``fakeregfile_128x64``
   ``clock_gate``                             Wrapper of the ICG cell
   ``clock_mux``                              Wrapper of the NAND2 clock switch
   ``sync_bit``                               Two-flop synchronizer
   ``reset_sync``                             Reset synchronizer
   ======================== ========== ====== =====================================================

The rates are 1.2 GS/s per lane and after averaging, 600 MS/s after the CIC, 300 MS/s after HB1 and 150 MS/s
after HB2. One stream beat therefore leaves every 8 adc_clk cycles, or every 6.67 dsp_clk cycles on average.
Nothing on the converter side can stall.

Lane pipeline
-------------

The converter launches sample m on edge m of its own copy of adc_clk. The table below follows that sample
through its lane. T is the edge that registers its code.

=========== ==================================================== =====================
Edge        Register                                             Unit
=========== ==================================================== =====================
m + 0.5     Capture stage 1 (falling edge)                       counter_capture
m + 1       Capture stage 2                                      counter_capture
m + 2       Capture stage 3                                      counter_capture
m + 3       Binary counts and increments                         front_end
m + 4 = T   Code and valid bit                                   front_end
T + 1       Table and statistics memories read entry c           tuning_correction
T + 2       Travelling copy of the entry                         tuning_correction
T + 3       y_full                                               tuning_correction
T + 4       Split error and averaged sample                      split_pair
T + 5       ``agc_*`` port registers, LMS step D                 split_pair
T + 6       Write-back register (offset + D)                     tuning_correction
T + 7       Table memory writes the new entry                    tuning_correction
=========== ==================================================== =====================

The latency from the converter's launch to ``agc_*`` is therefore 9 cycles, inside the limit of 12 that the
fast gain control sets. The third capture stage is there for metastability (see below).

The table loop
~~~~~~~~~~~~~~

The memory is 1R1W with both ports busy on every sample, and the entry that a sample reads may be written by
any of the four samples ahead of it. The read is registered one cycle after the memory's read edge, and from
then on the entry travels with its sample. Every write to the same entry that lands from the read edge onward
replaces the travelling copy. The write that lands on the read edge itself is the one that is easy to miss,
because the memory returns the old word there, so on that edge the copy takes the written word instead of the
read data. At the write-back stage the current value is the travelling copy or, when the previous sample wrote
the same entry, the word just computed. The address compare is registered one cycle earlier, so the one-cycle
loop holds only a 2:1 select and a 32-bit adder. The loop distance is five samples (the write of sample n - 5
lands on the edge that registers sample n's copy), and the correction uses the copy after forwarding, never the
raw memory data of a colliding read.

Our memory model returns unknown data for a read of the entry that is written on the same edge, because nothing
in the memory's description promises the old word. The forwarding above makes that data unused.

The statistics loop uses the same scheme. Its step happens at T + 5, when the split error is known.

Clocks
------

=========== =========== ============== ==========================================================
Clock       Period      Uncertainty    Source
=========== =========== ============== ==========================================================
adc_clk     833.3 ps    25 ps setup,   Forwarded by the converter, which launches on its own copy
                        8 ps hold
dsp_clk     1000 ps     30 ps, 8 ps    Chip PLL, asynchronous to adc_clk
axi_clk     2000 ps     60 ps, 8 ps    Chip PLL, rising edges aligned with dsp_clk
scan_clk    10000 ps    300 ps, 8 ps   Tester
=========== =========== ============== ==========================================================

Each fast domain's clock passes through the same chain of cells from its port:

#. ``clock_controller``: the pulse gate (an ICG on the port clock) and then the clock switch (two NAND2 gates
   and an inverter, since ASAP7 has no clock multiplexer), which selects scan_clk in shift. The controller's
   own state, a scan_en synchronizer and a pulse counter, runs on the port clock ahead of the switch. It is not
   scanned and it is cleared while scan_en is high, so a shift pattern can never load it.
#. The ungated branch (``adc_ctrl_clk``, ``dsp_ctrl_clk``): reset synchronizers, run control, the gate enable
   registers, both ends of the crossings, the adc registers and the stream port.
#. The root ``clock_gate``, whose enable comes from a register on the ungated branch next to it. It is held open
   while the domain's reset is asserted, so that the synchronous reset reaches every register behind it.
#. In the adc domain a second gate clocks the eight memories. It is open while the lanes run or drain, while an
   AXI access is in progress, and during reset.

axi_clk passes a static ``clock_mux`` that selects scan_clk under scan_mode. dsp_clk and axi_clk are timed as
related clocks. The two asynchronous crossings are the sample FIFO (adc to dsp) and the access bridge (axi to
adc). Each is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Crossings
~~~~~~~~~

The FIFO pointers are 4-bit Gray counts, so a pointer that is sampled while it changes is read either as its old
or as its new value, and the reader can never see more words than were written (the article "Metastability in
silicon", in its answer on multi-bit counters: Gray coding makes the worst case off by one). Each pointer bit
passes a two-flop synchronizer (the course video "Metastability & Synchronizers", section "Synchronizer on an
Asynchronous Button"). The word itself is held in flops of the write domain and read through a multiplexer once
its pointer has arrived, so it is stable when it is sampled.

The access bridge holds its address, data and direction stable from the request until the acknowledge has been
seen, and both handshake bits pass two-flop synchronizers (the handshake protocol that the same answer of the
article names for arbitrary data). One access is outstanding at a time.

Metastability
~~~~~~~~~~~~~

Four kinds of flop sample data that is not timed against their own clock: the first counter capture stage, the
first flop of every ``sync_bit`` in the two crossings, and in each ``reset_sync`` the flop whose set the reset pin
releases and the flop that first samples the asserted reset. The scan swap turns all of them except the reset
release flops and the clock controllers' scan_en synchronizers into scan flops, and every synchronizer stage that
must resolve gets the SLVT scan twin (``synchronizer_flops`` in ``flow/settings.tcl``). That is both resolving
stages of the counter capture, every ``sync_bit`` stage and the ``reset_stage`` flops, 398 flops in all. The six
reset release flops keep their asynchronous set and take the SLVT master too (``reset_release_flops``). The third
capture stage (``count_out``) launches timed data and keeps RVT. These are the cells of the final netlist:

=============================== ================ ========================== ========================== ====
Synchronizer                    Clock            First stage                Later stages               Bits
=============================== ================ ========================== ========================== ====
Counter capture                 adc_clk          SDFLx1 SLVT (falling edge) SDFHx1 SLVT, SDFHx1 RVT    180
FIFO write pointer              dsp_clk          SDFHx1 SLVT                SDFHx1 SLVT                4
FIFO read pointer               adc_clk          SDFHx1 SLVT                SDFHx1 SLVT                4
FIFO reset handshake            adc_clk, dsp_clk SDFHx1 SLVT                SDFHx1 SLVT                3
Bridge req, axi_flag            adc_clk          SDFHx1 SLVT                SDFHx1 SLVT                2
Bridge ack, adc_flag, adc_cause axi_clk          SDFHx1 SLVT                SDFHx1 SLVT                3
Reset release (hold_stage)      each             DFFASRHQNx1 SLVT           DFFASRHQNx1 SLVT           3
Reset assertion (reset_stage)   each             SDFHx1 SLVT                SDFHx2 SLVT, SDFHx1 SLVT   3
scan_en (clock controllers)     adc_clk, dsp_clk DFFHQNx1 RVT               DFFHQNx1 RVT               2
=============================== ================ ========================== ========================== ====

The upset rate of one bit follows the estimate of the lecture "Hardware Modeling: Metastability" (section "MTBU
Estimation"): UR = lambda_in x (T_W / T_clk) x exp(-t_res / tau_C), and the mean time between upsets of a group
is one over the sum of its bits' rates. In the three-stage capture a value that has not resolved at the second
flop's edge must also stay unresolved through the second flop, so the exponent is the first stage's t_res over
its own tau_C plus the second stage's t_res over the larger tau_C of the second flop. Half of the input edges
are taken as rising and half as falling, each with its own tau_C and T_W. The same section notes that the
estimate holds for data that is uncorrelated with the clock. The converter launches its counters on its own copy
of adc_clk inside the window that the capture is timed against (``interface.rst``), so while it keeps to that
window no counter edge reaches the first flop inside its aperture. We count every edge as uncorrelated anyway,
because that is the case the capture stages are there for, so the capture figure is a bound.

The kit gives no tau_C or T_W for its flops, so we measured every cell that is placed as a first stage or as a
stage that still resolves, at the slow corner of the timing targets (SS, 0.63 V, 100 C), in the circuit
simulator with the kit's transistor models (``scripts/metastability``). Scan flops were measured with SE and SI
low, as in functional operation, and the reset release flop with D low and its set released against the clock.
tau_C comes from the divergence of the master latch's two nodes and is good to a few percent. T_W is referred to
the nominal clock to output and is good to a factor of about three.

================ ============ ========== ======== ====================
Cell             Input edge   tau_C (ps) T_W (ps) Clock to output (ps)
================ ============ ========== ======== ====================
SDFLx1 SLVT      D rise, fall 11.1, 11.2 2.9, 0.6 60, 56
SDFHx1 SLVT      D rise, fall 11.2, 11.2 2.1, 1.9 55, 57
DFFASRHQNx1 SLVT SETN release 13.6       30       61
DFFHQNx1 RVT     D rise, fall 22.5, 21.7 3.4, 2.2 92, 89
================ ============ ========== ======== ====================

The scan swap places the SLVT cells because of this analysis. With the RVT cells that synthesis chose (tau_C
about 22.5 ps for the scan flops and 25 ps for the reset release flop) the routed layout left the counter capture
about a year between upsets, the FIFO read pointer 19 days, the bridge request 75 days and the reset release
397 years.

The resolve time t_res of a stage is the setup slack of the path from its flop to the next one on the final
layout, taken from a timing session in the router on the final database (func mode, SS, with its 5% on-chip
variation and clock uncertainty). It therefore already takes off the clock to output, the inverter and wire to the
next flop, its setup time, the skew between the two and the uncertainty. The check compares these slacks with
the sign-off run's own timing facts of the same layout when they are at hand. For example, the capture bit with
the least time in its first stage (bit 27 of lane IB) is launched on the falling edge at 416.7 ps plus 263.0 ps
of insertion. Its clock to output is 98.6 ps, because the stitch also hangs a scan-in wire on its output, and
the inverter and wire to the second flop take 42.4 ps. The second flop captures at 833.3 ps plus 224.5 ps, with
16.3 ps of pessimism removed, 24.7 ps of uncertainty and 22.4 ps of setup, which leaves 205.9 ps. The falling
edge reaches the capture flops about 40 ps later than the rising edge, so the half-period stage loses that much
as well.

The rates are bounds for each first stage:

- Each Gray counter bit changes at most once per adc_clk cycle, so a capture bit sees at most 1.2 x 10^9 edges
  per second, and the 180 bits 2.16 x 10^11. The earlier figure of 60 counters moving 7 times per sample
  counted the steps of a counter within a sample, but the converter launches only the value at the sample edge.
- The FIFO takes at most one word every second adc_clk cycle (600 x 10^6 per second), and the reader takes them
  at the same mean rate. Bits 0 to 3 of a 4-bit Gray pointer move at 1/2, 1/4, 1/8 and 1/8 of its steps.
- The bridge's ``req`` and ``ack`` each rise and fall once per access. An access takes at least 8 axi_clk
  cycles, because each of its four handshake edges must pass a synchronizer and be seen before the next one can
  follow. That gives 1.25 x 10^8 edges per second.
- Flags that move only in a reset sequence are counted at two edges per reset, and the reset flops at one, with
  1,000 resets per second. scan_en is held low in functional operation and is not counted.

===================== ================ ========== ======== ======== ================== ============ ==================
Synchronizer          First cell       tau_C (ps) T_W (ps) Clock    Rate per bit (1/s) t_res (ps)   MTBU
===================== ================ ========== ======== ======== ================== ============ ==================
Counter capture       SDFLx1 SLVT      11.1, 11.2 2.9, 0.6 adc_clk  1.2 x 10^9         206 + 659    6.9 x 10^20 years
FIFO write pointer    SDFHx1 SLVT      11.2, 11.2 2.1, 1.9 dsp_clk  up to 3 x 10^8     863          3.4 x 10^20 years
FIFO read pointer     SDFHx1 SLVT      11.2, 11.2 2.1, 1.9 adc_clk  up to 3 x 10^8     710          1.7 x 10^14 years
FIFO reset handshake  SDFHx1 SLVT      11.2, 11.2 2.1, 1.9 adc, dsp 2,000              716          5.0 x 10^19 years
Bridge req            SDFHx1 SLVT      11.2, 11.2 2.1, 1.9 adc_clk  1.25 x 10^8        711          5.1 x 10^14 years
Bridge ack            SDFHx1 SLVT      11.2, 11.2 2.1, 1.9 axi_clk  1.25 x 10^8        1,841        1.2 x 10^59 years
Bridge phase flags    SDFHx1 SLVT      11.2, 11.2 2.1, 1.9 adc, axi 2,000              720          7.1 x 10^19 years
Reset release         DFFASRHQNx1 SLVT 13.6       30       each     1,000              725          1.2 x 10^14 years
Reset assertion       SDFHx1 SLVT      11.2, 11.2 2.1, 1.9 each     1,000              715          8.8 x 10^19 years
Whole block                                                                                         6.2 x 10^13 years
===================== ================ ========== ======== ======== ================== ============ ==================

t_res is that of the worst bit (for the capture, the worst of each stage), and the MTBU is that of the whole
group. For scale, ten years needs a group's UR below 3.2 x 10^-9 per second.

Every group holds more than 10^13 years, and the block as a whole 6.2 x 10^13 years. A synchronizer on adc_clk
leaves its first flop about 710 ps, and the capture's half-period stage at least 206 ps, which is 63 and 18
tau_C of an SLVT scan flop. A counter bit that still resolves late moves its Gray count by one step, so the code
is off by one count and never by more.

The check ``make metastability`` (one of the own checks of ``make signoff``) repeats this analysis on the final
layout and fails when the whole block or any group holds less than 400 years between upsets. A chip places four
blocks (``integration.rst``), so 400 years for each block keeps the chip above 100 years, which is ten times a
ten-year product life. The limit applies to the whole block as well as to each group, since the chip sees the
sum of all the rates.

Resets
------

The three resets are asynchronous, active low, one per domain. ``reset_sync`` gives each domain a reset that is
asserted at once and released on the domain's clock after two asynchronous flops (used only by the gate
enables), and two more plain flops give the reset that every register uses. The plain flops matter: an
asynchronously asserted reset that feeds registers as synchronous data can reach some bits of a write address
in one cycle and the rest in the next, so that a table word is written to a wrong entry. With both edges synchronous, every register leaves and enters
reset on the same edge. No ASAP7 scan flop has an asynchronous reset, so datapath registers use the
synchronous reset anyway.

Each crossing is reset as a whole. A reset on either side is synchronized into the other side. The reading end
enters reset first, the writing end clears its pointer or handshake only after it has seen the reader in reset,
the reader is released only after it has seen the writer in reset and its own cause has gone, and the writer is
released last. No pointer or handshake flop therefore changes while the other end is looking at it.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both crossings run their reset sequences from latched state: the bridge holds its freeze and flag handshake
until every step has been acknowledged, and the FIFO latches the writer's request and keeps the reader in reset
for a guard time. Neither relies on the pin staying low, so a pin only has to set the asynchronous flops of its
synchronizer. Their minimum pulse width at the slow corner is 52 ps to 63 ps at input slews up to 40 ps. We ask
for one period of the domain's clock, to stay clear of slow slews and glitch filtering. The gate enables take
the reset too, so the gated logic is clocked on every edge at which the ungated logic sees its reset.

============= ============== ====================== =========================================================
Pin           Low at least   Recovery (short pulse) What must run
============= ============== ====================== =========================================================
``adc_rst_n`` 1 ns           about 32 ns            adc_clk and axi_clk (bridge), adc_clk and dsp_clk (FIFO)
``dsp_rst_n`` 1 ns           about 20 ns            dsp_clk and adc_clk (FIFO)
``axi_rst_n`` 2 ns           about 26 ns            axi_clk and adc_clk (bridge)
============= ============== ====================== =========================================================

Recovery counts three destination cycles for each synchronizer and one for the register that reacts. For
example, an adc reset of the bridge runs: the adc end freezes (1 adc cycle), the freeze reaches the axi end (4
axi cycles), the axi flag comes back (4 adc), the adc flag reaches the axi end, which clears its request (4 axi),
the axi flag falls and releases the adc end (4 adc), and the adc flag falls and releases the axi end (4 axi):
12 axi and 9 adc cycles, about 32 ns. During recovery every access to 0x100 and above completes with SLVERR.

Modes
-----

=========== ============ ========== ========================= ========== =======================
Mode        scan_mode    scan_en    adc and dsp domains       axi domain Between domains
=========== ============ ========== ========================= ========== =======================
func        0            0          functional clocks         axi_clk    crossings bounded
shift       1            1          scan_clk                  scan_clk   chains never cross
capture     1            0          two pulses at full rate   scan_clk   not captured
=========== ============ ========== ========================= ========== =======================

Area and outline
----------------

HB1_TAPS is the sizing parameter: every accepted length from 23 to 47 taps meets HB1's stopband with margin
(99 dB to 110 dB against 80 dB), so the length trades only area. The first synthesis gave 41,083 cells with 31
taps and 44,593 with 47, both below the planned 48,000, so HB1_TAPS is 47. With the third capture stage the
block has 45,039 cells (run 03):

============================ ========== ============================ ==========
Unit                         Cells      Unit                         Cells
============================ ========== ============================ ==========
``u_halfband_decimator_2``   12,911     ``u_cic_decimator``          1,506
``u_halfband_decimator_1``   11,400     ``u_sample_fifo``            1,183
``u_tuning_correction_*``    4 x 1,490  ``u_split_pair_*``           2 x 851
``u_code_statistics_*``      4 x 1,270  ``u_adc_registers``          886
``u_front_end_*``            4 x 295    rest                         about 3,200
============================ ========== ============================ ==========

HB2 is the largest unit, since at 47 taps (the shortest length that reaches 70 dB between 0.3 and 0.5 of its
input rate) it has as many products as HB1.

The core is sized from the measured area after the scan swap: standard cells and the eight memories (2,247 um2)
make 52% of it, and the core is 1.3 times as tall as wide. In run 03 that gave a die of 126.4 um by 164.2 um with
a 2.16 um margin for the supply ring. Each lane band is then about 40 um tall, which holds a 33.6 um memory with
room for the halo.

Floorplan
---------

The lanes occupy four horizontal bands, from north to south IA, IB, QA and QB, so that each pair's average sits
at the boundary between its two bands. The counter inputs of each lane enter on the west edge inside its band,
and the dither and tap pins sit at mid-height. The eight memories form one column at about 40% of the width
from the west edge. In each band the table memory has its pins facing west toward its correction logic, and
the statistics memory stands beside it, mirrored, with its pins facing east toward the statistics logic.
Signals cross the column on M6, which the memories leave free. East of the column lie the CIC at mid-height and
the sample FIFO at the boundary of the two fast domains, then HB1, HB2 and the stream port along the east edge,
with the register port and the bridge's axi end beside them. The stream, AXI and dsp clock pins are on the east
edge, scan on the south edge.

Signals route on M2 to M7 (M1 holds the rails) and power on M8 and M9. The rails reach M9 straps through via
stacks, one VDD and VSS pair at most 20 um apart, with a pair centred on each memory so that the stacks land on
its M4 supply pins. M8 carries only a ring round the core: straps across the rows on M8 left the rails of the
other net unconnected within half a micron of each strap. The static drop at the workload's power is 0.78%
(run 02), well inside 3%.

Timing budgets
--------------

Converter capture
~~~~~~~~~~~~~~~~~

The converter and the gain-control ports are timed from the adc_clk pin, because the converter launches and
captures on its own copy of adc_clk and our insertion delay is not hidden from it. With a rising-edge capture,
hold at the fast corner would need the data, which may change 40 ps after the pin edge, to arrive after a
capture clock at about 180 ps, so about 150 ps of delay cells on every one of 180 bits. The first capture flop
therefore runs on the falling edge. Setup at the slow corner then has 417 ps + insertion - 330 ps - about 50 ps
of flop and uncertainty, positive for any insertion, and hold has half a period of margin.

Output ports and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cnv_dither_*`` and ``agc_*`` must be valid 375 ps before the next pin edge, so with 25 ps of uncertainty the
clock arrival at an output flop plus its clock-to-port delay must stay within 833 - 375 - 25 = 433 ps at the
slow corner, late derate included. In LVT the pin buffer, clock switch, pulse gate and root gate alone take
about 160 ps and four tree levels another 150 ps, so the whole adc_clk and dsp_clk paths from the pin to the
leaf buffers are SLVT. The output flops and their port buffers are SLVT too and sit at their pins.

We first budgeted 270 ps of insertion in func (130 ps from the pin to the root gate output, 140 ps for the
tree), assuming about 107 ps from an output flop's clock pin to its port. On the routed layout the clock-to-port
delay is at most 114 ps at SS, so the budget for the output flops follows from it: 433 - 114 = 319 ps. Those flops
see the clock at 265 ps to 267 ps at SS, and sign-off shows 51 ps of setup slack at the worst port
(``cnv_dither_b[1]``, run 07). The latest clock pin of the adc domain is a statistics memory's read clock at
285 ps, which drives no port, so the 270 ps figure now stands only as the tree target of the flow. Hold at the
fast corner puts no lower bound on insertion, since the flop-to-port delay alone is about 48 ps against the 0 ps
minimum.

The limit for skew is 80 ps and for insertion 350 ps in every mode, controller and gates included. Both are
measured on the routed layout with extracted parasitics, in every mode at SS and FF, by ``make clock-report``.

Stages
~~~~~~

At the slow corner with 5% OCV an adc_clk stage has 833 - 25 - about 80 (clock to output) - about 30 (setup),
about 700 ps, for logic and wires. The table and statistics loops, the front end's adder tree and the CIC
integrators are the longest.

Power
-----

The idle figure (both fast clocks running, both domains stopped) must stay below 15% of the standard-cell power
of the sustained workload. We measure idle twice, from reset with nothing loaded and between two bursts (tables
loaded, ADAPT and STATS_ENABLE as the burst left them), and judge the higher figure. Idle, only the ungated branches toggle: reset synchronizers, run control, the
crossing endpoints and synchronizers, the adc registers and the stream port, a few hundred flops against the
tens of thousands behind the root gates. The memories' own power is not standard-cell power. For the grid the
limits file holds 3 mW for each memory (the table memories' figure, since both kinds are one master), and M9
straps of each net no more than 30 um apart keep the static drop under 3%.

Test
----

Every flop is a scan flop except the reset synchronizers' asynchronous flops, the clock controllers' state and
the memories. Sixteen chains each stay inside one clock domain, with the falling-edge flops first in a chain.
Scan flops are swapped in by script after the floorplan and stitched by location after global placement.

Release 1.1
-----------

Release 1.1 adds ``agc_valid``, which tells the gain control whether ``agc_i`` and ``agc_q`` carry a valid
average. Its flop (``agc_valid_out``) sits at the stage of the agc output registers and takes the same reset and
the two pairs' valid bits, so it falls on the same edge as the averages are zeroed. The change is an ECO on the
routed layout of release 1.0, which stays buildable as it is: the RTL, model and bench changes are patches in
``eco/`` that make applies to a copy, and the level ``rancagua_adc_eco1`` (top module still ``rancagua_adc``) is
signed off with the block's limits and a ``[frozen]`` table against the 1.0 layout.

The ECO stage (``flow/agc_valid_eco.tcl``) works on the 1.0 final database in this order:

#. The port goes on a free M4 track among the agc pins, the one nearest the agc output flops, at least four
   tracks from every other pin of the west edge. No pin moves.
#. The new register's fan-in and fan-out are copied from the patched synthesis. Registers keep their names,
   and the copied gates and nets take the prefix ``eco1_``. The flop becomes its SLVT scan twin, and the port
   gets the buffer kind of the other agc pins.
#. The flop joins the scan chain between two agc output flops that share a clock leaf, N1 and N2, the pair
   nearest the pin. It takes N2's clock leaf, so the new link to N2 sees no added skew, and one chain grows by
   one flop with no scan port changed.
#. Fill and decap leave a window of three rows beside N2, grown until it frees 1.5 times the new cells'
   width. The new cells are legalized into it with every other cell locked, and fill goes back afterwards.
#. Hold is repaired only at the three new timing ends (the flop's D and SI, and N2's SI), then the changed nets
   lose their wires and are routed again incrementally.

Budget. The agc output flops see the clock about 267 ps after the pin at SS, so with about 65 ps of clock to
output and 42 ps of port buffer the new output needs 1.05 x 374 = 393 ps of the 433 ps left by the 375 ps
budget and 25 ps of uncertainty. That leaves about 40 ps for the wire from flop to pin, so the flop and its port
buffer go into the window next to the pin.

The goals of the level follow from the change: at most nine cells added (the flop, four gates of its cone, the
port buffer and one hold buffer for each of the three new timing ends), none moved or removed, and at most 15
nets rerouted (the six existing nets that gain or lose a pin, the port's net, and at most eight new nets).

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 for the faster converter: adc_clk at 714.2 ps (1.4 GHz) in func
and capture, every port as in 1.1 in every cycle, the same pins, outline (126.36 x 164.16 um), memories, modes
and scan ports. dsp_clk, axi_clk, scan_clk and every port budget stay as they are, and the converter's budgets
stay absolute, so the data window of the falling-edge capture shrinks from 543 ps to 424 ps. The level is
``rancagua_adc_1g4`` (top module ``rancagua_adc``). Its sources are ``rtl/`` with the 1.1 patches and the grade's
own RTL patch ``grade_1g4/rtl.patch``, applied to a copy under ``build/grade_1g4/``, and the bench is 1.1's,
unchanged. It has its own synthesis at 714.2 ps and a full layout of its own, whose outline and signal pins are
read from 1.1's final DEF (``scripts/def_floorplan.py``). The constraints take the period from
``ADC_CLK_PERIOD``, which the grade's sign-off modes and its make rules set to 714.2.

Measured first
~~~~~~~~~~~~~~

Release 1.1's final layout timed at 714.2 ps (``make grade-measure-first``) misses setup at SS in func and
capture on 420 endpoints in 20 classes, and meets hold everywhere. The worst are the front end's code sum
(-100.8 ps, 12 cells deep), the write-back adders of the table and statistics loops (-98.5 ps and -92.5 ps),
the split error and the correction's ``y_full`` (-87.7 ps and -86.5 ps), the CIC (-81.3 ps) and the LMS step
(-74.4 ps). Every converter-side output misses too, by 50 ps to 67 ps: with 714.2 - 375 - 25 = 314 ps from
the pin, an output flop that sees the clock at 265 ps has too little left for its 87 ps to the pin. The table
with counts, depths and causes is in run 11.

Front end
~~~~~~~~~

A wrap cannot be recovered from a sum of counts, so the increments stay ahead of the m + 3 register. Stage
m + 3 now also holds the first three carry-save levels of their sum, column by column: the 45 increment bits
of a lane become 16 (column heights 1, 4, 4, 4 and 3), and stage m + 4 adds those into the code. In the
synthesized netlist at SS the path into the code register drops from 609.9 ps to 454.7 ps (155.2 ps less, 96 ps
were needed), and the path into the new m + 3 register takes 570.0 ps with 87.0 ps of slack. Latency, codes
and valid bits are those of 1.1, and each lane has 29 flops fewer.

The other datapath classes close without a change of structure once the grade is synthesized at its own
period: synthesis picks faster adders and SLVT cells on those cones, and the layout's repair does the rest. The
table and statistics loops keep one cycle and their distance.

Converter-side port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 180 falling-edge capture flops and the 41 output flops hang on a branch of their own from the adc root
gate. Before the tree is built they leave the root gate's net. After it, the output flops take two leaf
buffers behind a branch buffer, and the capture flops six stronger leaves behind a buffer of their own, since
the falling edge reaches them later than the rising edge reaches the output flops. The capture flops and
their input buffers (SLVT) are fenced at their lane's counter pins, 4 um deep, which keeps the input path
short, and the output flops and their port buffers stay fenced at the mid-height pins as in 1.0.

Sign-off holds the converter-side port registers within 5% of the period (35.7 ps) of the domain's mean
clock arrival, not of their own mean, so the rest of the adc tree must come early too. The pulse and root
gates of both fast domains therefore hang straight on the net ahead of them after the tree is built (the
tree builder had put each behind a leaf buffer of the net that also feeds the ungated registers), and the adc
root gate takes the largest ICG, which drives the tree's top and both branches. In shift, scan_clk reaches the
dsp clock switch straight from its root buffer as well. That keeps the mean arrival that the outputs' shift
hold counts from low.

Power grid
~~~~~~~~~~

At 1.4 GHz the block draws more current through the same supply pins, and the chip's share of the 3% grows
with it (see the integration notes). The grade's own drop must stay within 3% - 0.64% x (power / 111.8 mW) on
each rail, a goal of its sign-off configuration computed from the run's own figures. The M9 pairs of 1.1 keep
their places, a further pair stands between each two of them, and a pair stands against each side of the
memory column, where the rows beside the column had the longest way to a stack and the tree's leaf buffers
gather.

Release 1.3
-----------

Release 1.3 is release 1.1 with its standard-cell power cut by at least 15%, from 34.98 mW to at most 29.7 mW
on the sign-off workload at TT, and nothing else changed: every port behaves as in 1.1 in every cycle, adc_clk
stays at 1.2 GHz, and the pins, outline, memories, modes and scan ports are 1.1's. The memories' 76.84 mW is
an estimate that no change of the logic can move, so the goal counts ``power_mw - macro_power_mw``. The level
is ``rancagua_adc_lp`` (top module ``rancagua_adc``). Its sources are ``rtl/`` with the 1.1 patches and its
own RTL patch ``lp/rtl.patch``, applied to a copy under ``build/lp/``, and its design file ``lp/design.json``
names that copy, so the bench, coverage, mutants and the rtl check judge the gated RTL. The bench, its
plusargs and the workload are 1.1's. The level has its own synthesis and layout, in the outline and with the
pins read from 1.1's final DEF.

Measured first
~~~~~~~~~~~~~~

We split 1.1's sign-off power report by instance (``scripts/power_classes.py``) and counted each register
group's load edges over the power window of the workload in the RTL (``make lp-load-duty``, a monitor bound
into the locked bench). Of the 34.98 mW, the registers take 20.49 mW, the clock buffers 7.37 mW, the
combinational cells 6.54 mW, the hold buffers 0.49 mW and leakage 0.06 mW. A flop that never toggles still
costs 1.21 uW at 1 GHz (1.45 uW on adc_clk), so a register group that holds on most cycles spends most of its
power on the clock. The two half-bands hold 6,138 flops and 8.0 mW. Their delay lines, pair sums and outputs
load on 29.7% (HB1) and 14.8% (HB2) of dsp_clk cycles, and their adder-tree stages load on every cycle in 1.1,
though only the values that carry a valid bit are read. A gate at each group's load duty is expected to save
(1 - duty) of the group's clock-only power and of its share of the leaf buffers: 7.9 mW in the half-bands,
0.56 mW in the FIFO words, 0.40 mW in the adc register file and under 0.25 mW in each other group. The lane
pipelines (tuning correction and statistics, 3,352 flops) load on 99.4% of adc_clk cycles and gain nothing.
The table per group is in run 13.

Group gates
~~~~~~~~~~~

The half-bands alone reach the goal with room (about 27.1 mW expected), and every gate there sits on dsp_clk,
away from the converter-side outputs that bind adc_clk's tree. We therefore gate the half-bands only. Each
unit has seven gates: the odd and the even delay line, the pair sums with the center tap, each of the three
registered adder-tree stages, and the outputs. The enables are the conditions on which the groups loaded in
1.1, so the hold muxes go (42,010 cells at synthesis against 44,871). A tree stage is gated on the valid bit of the
stage below it, so it holds in the cycles whose values 1.1 never read, and each stage's contents in the cycles
that carry its valid bit are 1.1's. The gates are instances of ``group_clock_gate`` (ICGx2 SLVT, smaller than
the root gates' ICGx4), with ``scan_en`` as test enable, and the delay lines' gates are open while the dsp
domain is in reset, as the root gates are. The enables come from dsp registers through a few gates
(``fifo_valid``, ``dsp_accept`` and the phase flop for HB1, ``hb1_valid`` for HB2). The tree registers became
one register per node in the RTL, because a single array written on three gated clocks reads as a memory in
the rtl check. The FIFO words and the adc register file would save about 1 mW more, but would put gates into
adc_clk's tree; they are left for a later release.

Tree and port windows
~~~~~~~~~~~~~~~~~~~~~

The tree builder treats each gate as a sink of the dsp root gate's tree and builds a subtree below it, which
it balances with the ungated sinks. A gate's clock pin sees the clock about 100 ps before its flops, so its
enable loses that time, which dsp_clk's 1,000 ps easily covers. adc_clk has no gate, so the converter-side
port registers keep 1.1's tree and arrival, and the converter outputs keep their slack. Sign-off holds every
port's registers within 5% of their clock's period of their mean: 41.7 ps on the converter side, 50 ps at the
stream port (the stream head, its valid, the drop count and the dsp reset flop that qualifies
``m_axis_tvalid``) and 100 ps at the register port. Skew stays within 80 ps and insertion within 350 ps per
fast domain in every mode. ``make lp-trial-tree`` shows these figures, the gated subtrees and the converter
output slack on the tree with placement parasitics, before the layout is routed.

The register port's chain keeps 1.1's order (``scripts/scan_order.py``), since its flops and their places
are 1.1's. A capture leaves the axi domain as the shift left it, and the bench checks the AXI4-Lite handshake
from the first axi_clk edge after ``scan_mode`` falls, before any reset. With the chain stitched by location
in the new layout, 25 shift edges left BVALID and RVALID at 1 and the gate-level capture run failed; with
1.1's order they come out of the shift as in 1.1. Every scan port also keeps 1.1's chain length, so a tester's program sees
the same chains: the stitch takes the lengths by port from 1.1's netlist and gives each chain the length of the
port that its place selects.

Release 1.4
-----------

Every release so far changed the base layers, so a fix found after a tape-out would need a full mask set.
Release 1.4 is release 1.3 with clusters of spare cells placed through the standard-cell area, so that a
later change of function or a timing fix can be made in the metal layers alone. Nothing else changes: the
RTL and synthesis are 1.3's, every port behaves as in 1.3 in every cycle, adc_clk stays at 1.2 GHz, and the
pins, outline, memories, modes, scan ports and chain lengths are 1.1's. The level is ``rancagua_adc_spare``
(top module ``rancagua_adc``). Its design file, power window, crossings and extra bench are 1.3's, and its
``files.synth`` is 1.3's netlist. The layout is a full layout of that netlist with 1.3's settings
(``flow/settings_spare.tcl`` reads ``flow/settings_lp.tcl`` first), not an ECO on 1.3's routed database.

Spare stage
~~~~~~~~~~~

A stage of its own, ``4s_spares`` (``flow/spares.tcl``), runs between global placement and the scan stitch.
It places every cluster on free sites of three adjacent rows, clear of taps, macros and the converter-side
fence, and gives each spare, tie cell and tie net a fixed status and the do-not-touch flag at creation. Timing
and design repair remove idle buffers and resize cells, and a fixed status alone stops only moves, so the flag
keeps the clusters whole. The stage records its spare count in the database. The stitch, the tree, hold repair,
routing and fill all see the spares, and the stitch and every later stage compare the count with the record
and stop on a missing, moved or unflagged spare. Layouts without spares skip the stage (``STITCH_START``) and
rebuild to their earlier final DEFs.

Mix
~~~

Each cluster holds one of each spare type and its own tie-high and tie-low cell, 14 cells in all, in RVT like
three quarters of 1.3's cells. The planning mix was a scan flop, two NAND2, two NOR2, two inverters, an AOI22,
an OAI22, an XOR2 and two buffers. The cell histogram of 1.3's final netlist (48,126 cells) confirms most of it:

- Scan flops: rising-edge SDFH for 12,071 of its 12,251 flops, so the spare flop is an SDFHx1.
- Inverters: 11,972; NOR2: 2,245; OAI22: 753; XOR2: 675 (and 241 XNOR2); buffers: 3,788. These types stay.
- NAND2: only 168, against 1,135 AND2. Synthesis maps to non-inverting gates here, so one NAND2 becomes an
  AND2x2. One NAND2 stays as the universal gate.
- AOI22: only 32. The AO32 (3,561 uses) is the synthesis's select and hold gate, the gate that a change of a
  load condition or a select most likely needs, so the AOI22 becomes an AO32x1.
- The strong buffer is a BUFx12f, which drives across the block; the other is a BUFx2.

Ties
~~~~

Every spare gate input is tied through its cluster's tie cells, never to a rail, so a fix frees an input by
cutting one wire. The flop's D, scan input and scan enable sit on tie-low, so that it loads a constant and
stays out of scan. The gates' inputs are shared out between the two ties (11 on tie-high, 15 on tie-low).
Outputs are left open.

Reach and grid
~~~~~~~~~~~~~~

Every standard cell must lie within 20 um (Manhattan, centre to centre) of a complete cluster. A cluster sits
at the centre of a tile, so the farthest point of a tile lies half its width plus half its height away, and the
stage requires that sum plus a 2 um margin for the cluster's snap to rows and sites to stay within 20 um. The
macro column stands at 41.1 to 60.9 um, not in the middle of the core, so the strips beside it are 38.9 um
(west) and 63.3 um (east) wide. The plan's estimate was 49 and 53 um.

- West strip: 3 x 8 tiles of 13.0 x 20.0 um (16.5 um to the farthest point). The eight rows put two cluster
  rows on each lane's band of 40 um.
- East strip: 4 x 9 tiles of 15.8 x 17.8 um (16.8 um). The CIC, the FIFO, the half-bands and both ports hold
  2.9 cells a square micron there, against 2.4 in the west, so this strip takes the ninth row. That brings its
  clusters from about 900 to about 800 cells each.
- Macro column: the five runs of full-width rows between and beyond the memories hold 1,150 cells at global
  placement. Without clusters of their own, 312 cells of the final layout would lie beyond 20 um of every
  strip cluster, the farthest 24.3 um. Each run therefore takes a cluster of its own.

That makes 65 clusters and 910 cells, against about 54 and 800 planned. The difference is the column's cells
and the uneven strips.

Spare flops
~~~~~~~~~~~

A flop with a tied clock is an unclocked register, which the sign-off's constraints check does not allow. Each
spare flop therefore hangs on the ungated net after its region's root gate before the tree is built:
``u_adc_root_gate`` for adc_clk, ``u_dsp_root_gate`` for dsp_clk, and the axi clock mux's output for axi_clk.
The tree balances it like any ungated sink. A cluster takes the domain that clocks the most flops within reach
of its centre. The register port lies among the stream port's dsp_clk logic, so axi_clk would get no cluster
that way. A domain left without a cluster therefore takes the cluster where its share of the flops in reach is
largest. The result is 30 clusters on adc_clk, 34 on dsp_clk and one, beside the register port, on axi_clk.
A later fix uses a spare flop without adding a sink to any tree.

Scan
~~~~

One shared setting, ``spare_pattern`` (``^spare_``) in ``flow/settings.tcl``, keeps spare flops out of the
stitch and out of the floorplan and scan check. The 16 chains keep 1.1's length at every scan port and hold
all 12,251 functional scan flops.

Names
~~~~~

Spares are named ``spare_<cluster>_<type>`` (for example ``spare_c07_nand2``), and their tie nets
``spare_<cluster>_high`` and ``spare_<cluster>_low``. One pattern then names them all, in sign-off exceptions
and in a later ``[frozen]`` except.

Sign-off
~~~~~~~~

The sign-off command was probed at the first stitched database with spares: structure, equiv and rtl on the
stitched DEF, the constraints by the early sign-off, and CI's placed check (run 15). The structure check
accepts the spares without an ``[[allow]]`` entry. It reports no constant output or unread input for them,
since their outputs connect to no net. An entry naming ``spare_*`` would match nothing and fail, so the
configuration has none.

Spare inventory
~~~~~~~~~~~~~~~

``make spare-inventory`` (``scripts/spare_inventory.py``, with flags that ``scripts/spare_flags.tcl`` reads from
the final database) checks the final DEF and netlist:

- every cluster's count and mix, against the count that the spare stage recorded;
- the reach from every standard cell to a complete cluster;
- every spare input on its own cluster's tie, and no spare output loaded;
- each spare flop's clock from its cluster's root through buffers only, and no chain through a spare;
- fixed status and do-not-touch.

``make spare-inventory-broken`` runs it on three bad copies (a corner cluster removed, a spare input left
floating, a spare output loaded), and each must fail its own item. The spare list that the hand-off carries
comes from the same script.

Release 1.5
-----------

Release 1.5 adds one control bit, ADC_CONTROL[3] DITHER_OFF, and clears the table and statistics staging
registers with the adc reset, as the register map gives. It is made in the metal layers alone on release 1.4's
routed layout with 1.4's spare cells. With the bit 0, and with word 0 written before word 1 after every adc
reset, the block is 1.4 in every cycle at every port; the pins, outline, memories, modes and scan ports are
1.4's, and adc_clk stays at 1.2 GHz. The level is
``rancagua_adc_eco2`` (top module ``rancagua_adc``). Its sources are 1.3's patched copy with the level's own
RTL, model and bench patches in ``eco2/``, so the bench, coverage, mutants and the rtl check judge the new RTL,
and ``files.synth`` is the synthesis of that RTL. Power, crossings and the extra bench are 1.4's.

RTL and netlist change
~~~~~~~~~~~~~~~~~~~~~~

The RTL patch puts the bit into the adc register file beside RUN, ADAPT and STATS_ENABLE, on the ungated
``adc_ctrl_clk`` with their synchronous reset, and gates the D inputs of the eight dither port registers with
it. The synthesized patch changes three register cones against 1.3's netlist: the new bit, the eight port
registers and bit 3 of the register file's read data. We mapped each onto spares by hand (``eco2/spare_map.tsv``).

- The bit. Every adc spare flop hangs on a leaf of the gated tree, below ``u_adc_root_gate``, which is closed
  while the domain is stopped, so a write made while stopped would be lost there. The flop is
  ``spare_c62_flop``, in the macro column's cluster that stands inside the ungated leaf
  ``clknet_leaf_4__1669_`` (adc_ctrl_clk); its clock pin moves from its gated leaf to that leaf by a wire. Its
  D takes the register file's own select and hold function on the cluster's AO32: the write strobe and reset
  term ``_0742_`` with not-reset and write data bit 3 (through the cluster's inverter from the request
  register's QN), or the held value with the strobe's complement.
- The port registers. The flop's QN is ~DITHER_OFF, buffered by the cluster's BUFx12f towards the west edge
  (about 45 um). Each port register's D takes its old function ANDed with it. Two clusters lie within reach of
  the port registers, ``c09`` for the A port and ``c12`` for the B port, each with one AND2 and one AO32, so
  each also builds one AND from its NAND2 and an inverter and one from a NOR2 on inverted inputs (the old
  function through the second inverter, and DITHER_OFF itself). Every gate lies within 7 um of its register.
  The old D nets keep feeding the LFSR bits they also feed, so the LFSRs step as before.
- The read data. Bit 3 of ADC_CONTROL's read used to be 0, and the register file selects STEP[3] for address
  0x108 in one AND term of an AO332 (``_0825_``) with the read strobe. The term's address and data inputs now
  both take a new net from cluster ``c11``'s AO32, (address 0x108 and STEP[3]) or (address 0x100 and
  DITHER_OFF), with address 0x100 decoded by the cluster's AND2 and DITHER_OFF by its inverter.
- The staging registers. The RTL patch adds both staging registers to the access engine's reset branch.
  Each staging bit is an AO32 whose two arms take the write data under a load select and the bit's own value
  under the inverse select. Synthesis and repair built the selects of each register as a small tree of
  inverters from one AND2, four nets for the tables (``_0651_``, ``_0652_``, ``net2090``, ``net2091``) and three
  for the statistics (``_0685_``, ``net2092``, ``_0686_``). The trees stay as they were and ungated, every
  inverter taking its input from the tree, and each of the seven nets now reaches its AO32 pins through one
  spare AND with a leaf of the adc reset's inverse (``net3904``, ``net3909``, ``net3920``), so both arms of every
  bit are 0 while the reset is asserted. Cluster ``c62`` among the staging registers has one AND2 left after
  DITHER_OFF, which takes the 32-load statistics select. The other six come from the two nearest clusters:
  ``c14`` (AND2, AO32, and a NAND2 with an inverter) for three selects in the west half, and ``c40`` (the same)
  for three in the east half. The farthest
  load of a new AND lies 26.5 um from it. The worst setup slack into the staging registers is +126.8 ps at SS
  in the stage report, and their hold slack at FF stays +40.5 ps.
- 29 spares in six clusters are used. ``c40`` belongs to dsp_clk, but only its gates are used, for adc_clk
  logic. Equivalence and the rtl check compare the final netlist with the synthesized and the written RTL.

Scan
~~~~

The flop joins chain 6, the adc_clk chain that passes through its cluster, between
``u_adc_registers.access_wdata[55]`` and ``u_adc_registers.table_stage[23]``, both rising-edge flops on the same
ungated leaf: SE on that chain's scan enable net, SI from the first one's QN, and its QN to the second one's
SI. Chain 6 grows from 814 to 815 flops; no scan port changes.

Edit and routing
~~~~~~~~~~~~~~~~

The ECO is one scripted stage on 1.4's final database (``make eco2-layout``):

1. The edit (``flow/dither_off_eco.tcl``) lifts do-not-touch on the 29 used spares and the nine tie nets it
   cuts, makes the connections and sets the flag again; the database refuses to connect a pin of a flagged
   instance or net. It cuts 62 spare inputs from their ties; each tie cell keeps driving its cluster's other
   inputs. It checks the spares and cut pins against the table, and that no cell moved.
2. Nets whose wiring stays on M2 to M5 lose their wiring and are routed again (66 nets). Two nets with wiring
   on M6 and M7 only lose a pin: the gated clock leaf of the flop, and STEP[3]'s net to the AO332. Their wiring
   to that pin is trimmed on the DEF (``scripts/eco_wiring.py trim``), cut below any via to M6 so that no mask
   above M5 changes, and the rest kept.
3. A scratch run reads the edited DEF, makes every other net special with its wiring as special wires,
   and routes the 66 nets on M2 to M5 alone (``flow/dither_off_route.tcl``). The router cannot move a held
   wire, so nothing else changes.
4. The routed nets' wiring is spliced into the edited DEF (``scripts/eco_wiring.py splice``), which fails on a
   wire or via outside M2 to M5. The final stage reads the result as the level's database and writes its views.

``[frozen]`` starts from 1.4's final DEF and keeps ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline``, with ``layers`` M1 and V5 to M9; ``clock_tree`` excepts the moved flop. The mask list from the GDS
gives the masks to order.

Timing
~~~~~~

The register file's bound on the request fields from the axi side (one adc_clk period, ``crossings.sdc``)
names the registers of ``u_adc_registers``, and the flop lies outside it after the ECO. The level's modes
therefore read ``eco2/dither_off.sdc`` after their own SDC, which gives the flop the same bound. A metal-only
fix cannot add a hold buffer, so every new path was timed at SS and FF before the level's sign-off; the stage
report lists them (``reports/dither_off_timing.rpt``).

Tests
~~~~~

The locked bench writes 0xFFFFFFF8 to ADC_CONTROL in its register run and expects 0 back, since bit 3 was
reserved. The level's bench patch changes that one case to the new map and adds the DITHER_OFF cases; every
other case of the locked bench is unchanged and runs with the bit 0. The patch also starts the
``reset_tables`` run with the staging cases, for the tables and the statistics: word 1 alone after power-up,
after a dsp and an axi reset, and after adc resets with the bridge idle or with a word 0 write caught in it.
The power-up case can only fail where flops start unknown or random, as in the four-state run and the
sign-off's gate-level runs.

Own checks
~~~~~~~~~~

1.4's set on the patched layout, against 1.4's layout (``make eco2-checks``): the floorplan and scan check with
chain 6 one longer, the clock report with the moved flop on the ungated branch, the spare inventory with the
used spares (``--used eco2/spare_map.tsv``), and the mask list (``make eco2-mask-list``), a flat XOR of every
GDS layer of 1.4 and 1.5 that fails on a change outside M2 to M5 and V1 to V4. ``make eco2-mask-list-broken``
and ``make eco2-inventory-broken`` show each failing on bad copies.
