rancagua_adc interface specification
====================================

rancagua_adc takes four sub-ADC samples (IA, IB, QA, QB) from the ring-oscillator converter on every adc_clk
cycle, linearizes each one through its tuning-curve table, removes the dither, calibrates the tables in the
background by LMS on the split error of each pair, and averages the two halves of each pair. The averaged
complex sample leaves on ``agc_i`` and ``agc_q`` every cycle, flagged by ``agc_valid``, and is decimated by eight onto a 32-bit
AXI4-Stream. A 32-bit AXI4-Lite port loads the tables and controls the block. This page gives everything that
can be seen at the ports and registers. Internal structure is in ``plan.rst``.

Release 1.1 adds one port, ``agc_valid``, and changes nothing else. Every other port, register and rule on this
page is the same in releases 1.0 and 1.1, and the Release column of the port table gives the release that
brought each port.

Release 1.2 is a speed grade of release 1.1 for the faster converter. Its adc_clk runs at 1.4 GHz (714.2 ps) in
functional operation and in capture, for 175 MS/s at the stream. Every port of release 1.1, ``agc_valid``
included, behaves as in release 1.1 in every adc_clk cycle, with the same latencies and the same pins, so
everything on this page holds for release 1.2 with adc_clk at 1.4 GHz. The converter's budgets stay absolute
(inputs valid from 40 ps to 330 ps after the adc_clk pin's edge, outputs within 375 ps of it), and dsp_clk,
axi_clk and scan_clk keep their periods.

Release 1.3 is release 1.1 with less power in its standard cells. Every port of release 1.1, ``agc_valid``
included, behaves as in release 1.1 in every cycle of every clock, with the same periods, latencies, pins,
registers, modes and scan ports, so everything on this page holds for release 1.3 unchanged. Inside, the
half-band registers run on gated clocks, as given in Clock gating.

Release 1.4 is release 1.3 with spare cells for metal-only fixes; every port and register behaves as in
release 1.3. Release 1.5 is release 1.4 with one control bit more, ADC_CONTROL[3] DITHER_OFF (Dither off and
Registers). With DITHER_OFF left 0, every port behaves as in release 1.4 in every cycle of every clock, with
the same periods, latencies, pins, modes and scan ports.

Ports
-----

.. table:: Ports
   :widths: 22 7 6 14 51

   ===================================== ======= ====== ============== ===============================================
   Port                                  Release Dir    Clock          Function
   ===================================== ======= ====== ============== ===============================================
   ``adc_clk``                           1.0     in                    Sample clock forwarded by the converter, 1.2 GHz (1.4 GHz in 1.2)
   ``adc_rst_n``                         1.0     in     async          adc domain reset, active low
   ``cnv_count_ia[44:0]`` (also ib,      1.0     in     adc_clk        Fifteen 3-bit Gray phase counters per sub-ADC,
   qa, qb)                                                             counter k on bits [3k+2:3k]
   ``cnv_dither_a[3:0]``,                1.0     out    adc_clk        Dither for the A halves (IA, QA) and the B halves
   ``cnv_dither_b[3:0]``                                                 (IB, QB), signed
   ``agc_i[15:0]``, ``agc_q[15:0]``      1.0     out    adc_clk        Averaged I and Q sample for the fast gain control,
                                                                       0 when no valid sample
   ``agc_valid``                         1.1     out    adc_clk        1 when ``agc_i`` and ``agc_q`` carry the average
                                                                       of a valid sample
   ``dsp_clk``                           1.0     in                    Decimator clock, 1.0 GHz, asynchronous to adc_clk
   ``dsp_rst_n``                         1.0     in     async          dsp domain reset, active low
   ``m_axis_tdata[31:0]``                1.0     out    dsp_clk        I in [15:0], Q in [31:16], signed
   ``m_axis_tvalid``, ``m_axis_tready``  1.0     out/in dsp_clk        AXI4-Stream handshake
   ``axi_clk``                           1.0     in                    Register clock, 500 MHz, rising edges aligned with
                                                                       dsp_clk rising edges
   ``axi_rst_n``                         1.0     in     async          axi domain reset, active low
   ``s_axil_*``                          1.0     in/out axi_clk        AXI4-Lite slave: AW (awaddr[13:0]), W (wdata,
                                                                       wstrb), B (bresp), AR (araddr[13:0]), R (rdata,
                                                                       rresp); no PROT signals
   ``scan_clk``                          1.0     in                    Tester clock, 100 MHz
   ``scan_mode``, ``scan_en``            1.0     in     scan_clk       Test mode and shift enable, 0 in operation
   ``scan_in[15:0]``, ``scan_out[15:0]`` 1.0     in/out scan_clk       Sixteen scan chains
   ===================================== ======= ====== ============== ===============================================

The converter launches the counters on its own copy of adc_clk, 40 ps to 330 ps after the rising edge at the
``adc_clk`` pin. The block launches ``cnv_dither_*`` and ``agc_*`` so that they are valid 375 ps before the next
rising edge at the pin.

Sample path
-----------

Counters and code
~~~~~~~~~~~~~~~~~

Each counter is a 3-bit Gray count (g2 g1 g0). Its binary value is b2 = g2, b1 = g2 ^ g1, b0 = g2 ^ g1 ^ g0.
For sample n the increment of counter k is (b_k(n) - b_k(n-1)) mod 8, and the code c(n) is the sum of the
fifteen increments, from 0 to 105. A counter bit that resolves late in the converter moves its Gray count by
one step at most, so such a sample is off by one count and never by more.

Dither
~~~~~~

Two Fibonacci LFSRs make the dither. Each advances four steps on every adc_clk cycle while the adc domain runs,
and holds while it is stopped. An adc reset clocks a stopped domain on edges k+1 and k+2 (Resets), so the ports
then show the next two values of the sequence (0 with DITHER_OFF set) before they read 0.

================ ======= ======================================== ============== =====================
LFSR             Length  One step                                 Value at reset Port
================ ======= ======================================== ============== =====================
A                23      s <= {s[21:0], s[22] ^ s[17]}            23'h000001     ``cnv_dither_a``
B                31      s <= {s[29:0], s[30] ^ s[27]}            31'h00000001   ``cnv_dither_b``
================ ======= ======================================== ============== =====================

On every rising edge the LFSR advances four steps and the port register takes s[3:0] of the state before those
steps, so the port lags the LFSR by one edge. The first edge after reset therefore shows the seed's low bits
(1 on both ports). Both ports are 0 while the adc domain is in reset. The value is a signed
4-bit number d from -8 to 7.

The dither latency L (register DITHER_DELAY, L = 2 + DITHER_DELAY, from 2 to 5) is the number of adc_clk cycles
from the edge that launches d on ``cnv_dither_*`` to the edge at which the converter launches the first sample
whose counter increments contain the effect of d. With L = 2 the converter captures d on the next edge, its
oscillators integrate it for one cycle, and it launches the counters on the edge that samples them. Each
additional register in the converter's output adds one to L. DITHER_DELAY may be changed only while the adc
domain is stopped.

Dither off
~~~~~~~~~~

In release 1.5 the dither can be turned off, for modes that run with calibration settled and ADAPT = 0, where
what the tables leave of the dither is the largest error in band. While DITHER_OFF (ADC_CONTROL[3]) is 1, each
port register takes 0 on every adc_clk edge instead of s[3:0]. The LFSRs advance four steps on every edge as
before, so clearing the bit resumes the sequence where it would have been had the bit never been set. The
correction takes the dither d of each sample from the port registers through its delay line, so with the bit
set it removes exactly the 0 that reached the converter, with the same latency L: a sample launched L cycles
after a port edge that carried 0 is corrected with d = 0.

A write of ADC_CONTROL takes effect in the adc domain on one adc_clk edge, edge w, on which RUN, ADAPT,
STATS_ENABLE and DITHER_OFF all take the written values in the register, whether the domain runs or is
stopped (the register runs on the ungated adc_clk). The port registers see the new DITHER_OFF from the next
edge on:

- set while the adc domain runs: both ports are 0 from edge w + 1 on;
- cleared while it runs: both ports show s[3:0] again from edge w + 1 on, s being the state that the LFSR has
  reached by then;
- set or cleared while the domain is stopped: the port registers hold their last value while the clock is
  gated off, and take the bit's value from the first edge of the next start on. RUN = 1 and DITHER_OFF = 1 in
  one write from stopped therefore give 0 on both ports from the first edge of the run, and the first valid
  sample of the run carries d = 0.

DITHER_OFF may be changed at any time, while the adc domain runs or is stopped, in any combination with RUN,
ADAPT and STATS_ENABLE, and it reads back with them from ADC_CONTROL. It resets to 0 with the adc domain, like
them, so a reset of the adc domain alone turns the dither on again. DITHER_DELAY, ADAPT and the tables keep
their meaning; with the bit set and ADAPT = 1, the split error carries no dither, and the offsets adapt as
before.

Correction, pair and average
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sub-ADC has a table of 128 entries of 64 bits, addressed by its code.

========= ====== ==================================================================
Bits      Field  Format
========= ====== ==================================================================
[63:32]   O      Offset, signed, 16 fraction bits, in output LSBs
[31:16]   ---    Stored and read back, no effect
[15:0]    S      Slope, signed, 4 fraction bits, in output LSBs per dither step
========= ====== ==================================================================

For a sample with code c and dither d (the dither of its own half, applied with latency L):

- y_full = O[c] - S[c] * d * 2^12, exact (34 bits)
- y = clamp(floor(y_full / 2^16), -32768, 32767)

For each pair (I from IA and IB, Q from QA and QB), with the A half's y_full and the B half's y_full of the same
sample:

- e_full = yA_full - yB_full, the split error (35 bits)
- avg = clamp(floor((yA_full + yB_full) / 2^17), -32768, 32767), the averaged sample

``agc_i`` and ``agc_q`` show avg of each valid sample, and 0 in cycles without a valid sample. The latency from
the edge at which the converter launches a sample to the edge that launches its avg on ``agc_*`` is 9 adc_clk
cycles.

In release 1.1, ``agc_valid`` is launched on the same edge as ``agc_i`` and ``agc_q`` and is 1 exactly when
they carry avg of a valid sample, so a valid average of 0 can be told from a cycle without one. It is 0 in every
other cycle: while the adc domain is stopped or in reset, before the first valid sample of a start, and after
the last valid sample of a stop. Its latency is the same 9 cycles. For example, with RUN = 1 and DITHER_DELAY
giving L = 2, the first valid sample is launched two cycles after the first dither of the run, and
``agc_valid`` rises 9 cycles after that, together with its average.

Calibration
~~~~~~~~~~~

While ADAPT is 1, every valid sample updates the offset of the entry that it used in each table of its pair:

- D = clamp(floor(e_full / 2^STEP), -(2^31 - 1), 2^31 - 1)
- A half, entry cA: O <= (O - D) mod 2^32
- B half, entry cB: O <= (O + D) mod 2^32

Only offsets adapt. Slopes keep the values that software loaded, because the known dither amplitude then fixes
the gain of each table. If slopes adapted on the split error as well, the only resting point would be equal
offsets and zero slopes, a constant output for any input.

The update is a delayed LMS with a loop distance of exactly 5 samples. The correction of a sample uses the entry
as it stands after the updates of every valid sample that the converter launched at least 5 cycles earlier, and
of none launched later. The update of each sample is applied to the entry as it stands after every earlier
sample's update, so no update is ever lost, even when consecutive samples use the same entry. The value of STEP
and ADAPT that applies to a sample is the one in the register 5 cycles after its code is formed (an exact edge
only matters while the register is being changed during operation). A sample's code is formed 4 cycles after the
converter launches it. A value written while the adc domain is stopped applies to the first valid sample after
the next start.

Statistics
~~~~~~~~~~

Each sub-ADC also has 128 statistics entries of 64 bits.

========= ========== =============================================================
Bits      Field      Format
========= ========== =============================================================
[63:32]   Occupancy  Unsigned, saturates at 2^32 - 1
[31:0]    Error sum  Signed, saturates at -2^31 and 2^31 - 1
========= ========== =============================================================

While STATS_ENABLE is 1, each valid sample adds 1 to the occupancy of its code's entry, and adds yA - yB (the
16-bit outputs) to the error sum of the A half's entry and yB - yA to that of the B half's entry. A statistics
window is the time between setting and clearing STATS_ENABLE. The value of STATS_ENABLE that applies to a
sample is the one in the register 1 cycle after its code is formed. Software clears entries by writing them.

Decimation and stream
~~~~~~~~~~~~~~~~~~~~~

Only valid samples enter the decimator. With x[n] the averaged samples of one channel (I or Q), numbered from
the adc domain's reset, and x[n] = 0 for n < 0:

- CIC: y[n] = x[n] + 3 x[n-1] + 3 x[n-2] + x[n-3], and z[k] = y[2k + 1] (19 bits, exact). This is a
  third-order CIC by two.
- Half-band stages, each on the output of the one before: with u[n] the input samples numbered from the dsp
  domain's reset (u[n] = 0 for n < 0), and coefficients h[j], j = 0 to N - 1:
  v[k] = clamp(floor((sum over j of h[j] u[2k + 1 - j] + 2^16) / 2^17), -2^18, 2^18 - 1).
- Stream: q = clamp(floor((w + 4) / 8), -32768, 32767) for each HB2 output w, so the DC gain from ``agc_*`` to
  the stream is 1. ``m_axis_tdata`` = {Q, I}.

The coefficients are integers in units of 2^-17, symmetric, with the center tap 2^16, every other tap zero and
a sum of exactly 2^17. HB1 has HB1_TAPS taps (a design parameter, one of 23, 27, ..., 47) and HB2 its own fixed
length. The coefficient values are listed in ``rtl/halfband_coefficients_pkg.sv``, which is generated by
``model/halfband_design.py``. Every length meets these responses with the quantized coefficients:

====== ======================== ========================= ==================
Stage  Passband (input rate)    Stopband (input rate)     Attenuation
====== ======================== ========================= ==================
HB1    0 to 0.1, ripple 0.01 dB 0.4 to 0.5                80 dB or more
HB2    0 to 0.2, ripple 0.01 dB 0.3 to 0.5                70 dB or more
====== ======================== ========================= ==================

At 1.2 GS/s in, one stream sample leaves every 8 adc_clk cycles (150 MS/s). The CIC state is kept across a stop
and a start of the adc domain, and the half-band state across a stop and a start of the dsp domain.

The stream port has a 4-entry buffer. A new sample that finds it full while ``m_axis_tready`` is low is dropped:
DROP_COUNT counts it and STREAM_OVERFLOW is set. Nothing on the converter side ever waits for the stream.

Registers
---------

Byte addresses on ``s_axil_awaddr`` and ``s_axil_araddr``, 32-bit words. Bits [1:0] of an address are ignored.
Reserved bits read 0 and ignore writes.

.. table:: Register map
   :widths: 12 16 8 64

   ======== ============== ====== ====================================================================
   Address  Name           Domain Bits
   ======== ============== ====== ====================================================================
   0x000    DSP_CONTROL    dsp    [0] DSP_RUN, reset 0
   0x004    DSP_STATUS     dsp    [0] DSP_STOPPED (read only). [1] STREAM_OVERFLOW, set on a dropped
                                  stream sample; writing 1 clears it and DROP_COUNT.
                                  [31:16] DROP_COUNT (read only), saturates at 65535
   0x100    ADC_CONTROL    adc    [0] RUN, [1] ADAPT, [2] STATS_ENABLE, [3] DITHER_OFF (release 1.5;
                                  reserved before), all reset 0
   0x104    ADC_STATUS     adc    [0] ADC_STOPPED (read only). [1] STATS_IDLE (read only).
                                  [2] FIFO_OVERFLOW, set when a decimated sample could not enter the
                                  clock-crossing FIFO; writing 1 clears it. It stays 0 while the
                                  clocks run at their rated frequencies, through resets and stops
   0x108    STEP           adc    [4:0] STEP, reset 12
   0x10C    DITHER_DELAY   adc    [1:0] DITHER_DELAY, reset 0 (L = 2)
   0x1000   Tables         adc    Entry e of lane l (0 IA, 1 IB, 2 QA, 3 QB) at 0x1000 + 0x400 l + 8 e:
                                  word 0 is bits [31:0], word 1 (+4) bits [63:32]
   0x2000   Statistics     adc    Same layout from 0x2000: word 0 error sum, word 1 occupancy
   ======== ============== ====== ====================================================================

Every other address completes with SLVERR, reads 0 and changes nothing. A write whose WSTRB is not 4'b1111
completes with SLVERR and changes nothing.

A 64-bit entry is written as two words, word 0 first. The write of word 0 is kept in a staging register (one
for the tables, one for the statistics) and changes no entry. The write of word 1 commits word 1 and the staged
word 0 to the entry that word 1 addresses. Word 0 stays staged after word 1 commits it, so another word 1 commits
it again. A read of either word reads the entry from its memory. The staging registers reset to 0 (from release
1.5 on, as the integration notes say).

Access rules
~~~~~~~~~~~~

============================ ================================================================================
Target                       Completes with OKAY only while
============================ ================================================================================
DSP_CONTROL, DSP_STATUS      the dsp domain is out of reset
ADC registers (0x100-0x10C)  the adc domain and the access bridge are out of reset
Table entry                  ADC_STOPPED is 1 and RUN is 0
Statistics entry             STATS_IDLE is 1
============================ ================================================================================

An access that breaks its rule completes with SLVERR, reads 0 and changes nothing.

Run, stop and drain
~~~~~~~~~~~~~~~~~~~

Each fast domain has a run bit. After reset both are 0 and both domains are stopped (ADC_STOPPED and
DSP_STOPPED are 1), with their clocks gated off.

- adc start: writing RUN = 1 while stopped opens the adc clock. ADC_STOPPED clears at once. The dither restarts
  from where it stopped. The first valid sample is the one that the converter launches L cycles after the first
  dither of the run, so that every valid sample has a previous sample to difference against and carries the
  dither that the converter really applied.
- adc stop: writing RUN = 0 while running marks every following sample invalid at the counter capture. The
  samples already inside finish their table and statistics updates, their CIC steps and their FIFO writes. Then
  the adc clock is gated off and ADC_STOPPED sets. RUN = 1 written during this drain takes effect once the drain
  has completed.
- dsp start and stop work the same way with DSP_RUN. While the dsp domain is stopped, samples that arrive from
  the adc domain are discarded, so the crossing never backs up. A stream sample that is waiting for TREADY when
  the domain stops is still delivered. DSP_STOPPED can read 1 while stream samples still wait for TREADY.
- STATS_IDLE is 1 while STATS_ENABLE is 0 and every statistics update of the window has landed.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================== ===============================================================
Case                                            Outcome
=============================================== ===============================================================
AXI write of a table entry while calibration    SLVERR, no change: tables are reachable only while stopped,
runs                                            so an LMS write-back and an AXI write never meet
AXI access to a table right after RUN = 0       SLVERR until ADC_STOPPED is 1, then OKAY
AXI access to statistics while the window is    SLVERR; after STATS_ENABLE = 0, SLVERR until STATS_IDLE is 1
open or draining
RUN = 0 and an entry in flight in the loop      The entry's write-back lands during the drain, before
                                                ADC_STOPPED is 1, so it never overwrites a word loaded later
AXI read presented while a write address is up  The write is served first, then the read
A second AXI access while one is in progress    Not accepted (AWREADY, WREADY, ARREADY low) until the response
                                                of the first has been taken
Two AXI writes to word 0 without a word 1       The later word 0 replaces the staged one
Word 1 written for another entry than word 0    Committed to the entry of word 1, with the staged word 0
=============================================== ===============================================================

AXI4-Lite handling: AWREADY and WREADY rise together, for one cycle, in the cycle after AWVALID and WVALID are
both seen high with no access in progress. ARREADY rises likewise for a read. BVALID and RVALID stay high until
BREADY and RREADY. All five are registered and are low while the axi domain is in reset. An access is in progress
up to and including the edge on which its response is taken, so a request waiting then is seen on the next edge,
and its READY is high in the cycle after that.

Resets
------

``adc_rst_n``, ``dsp_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each domain synchronizes its
own reset (asserted at once, released on its clock) and synchronizes it once more for its logic, so both edges
of the reset that the logic sees are synchronous. No port accepts a transfer while the logic behind it is in
reset: AWREADY, WREADY, ARREADY, BVALID and RVALID are low while the axi domain is in reset, ``m_axis_tvalid``
is low while the dsp domain is in reset, and samples on the converter ports are ignored while the adc domain is
in reset.

================= ======================================================================================
Reset alone       Effect
================= ======================================================================================
``adc_rst_n``     adc registers to their reset values (RUN = 0, so the adc domain is stopped after it),
                  dither LFSRs reseeded, CIC cleared. Table and statistics memories keep their contents.
                  The clock-crossing FIFO and the access bridge are reset as a whole (both ends). An AXI
                  access that was in the bridge completes as given in Accesses caught by an adc reset.
                  The dsp and axi domains carry on, and the stream resumes after a start.
``dsp_rst_n``     DSP_RUN = 0, half-bands and stream buffer emptied, DSP_STATUS cleared, FIFO reset as a
                  whole. The adc and axi domains carry on.
``axi_rst_n``     The AXI4-Lite port and the access bridge are reset (both ends). The adc and dsp domains
                  carry on with their registers unchanged.
================= ======================================================================================

When ``adc_rst_n`` falls between adc_clk edges k and k+1, the logic sees its reset from edge k+3 on. The
values launched on edges k+1 and k+2 still follow the sample path, and from edge k+3 on ``agc_i`` and ``agc_q``
read 0 (and, in release 1.1, ``agc_valid`` reads 0 on the same edge). A fall less than the setup time of the
first retiming flop before edge k+1 may or may not count that edge, and the edge is then one later. For
``dsp_rst_n`` and ``axi_rst_n``, with edges counted on their own clocks, ``m_axis_tvalid`` or AWREADY, WREADY,
ARREADY, BVALID and RVALID are low from edge k+2 on and the logic resets on edge k+3, and a DSP_CONTROL or
DSP_STATUS access decided on dsp_clk edge k+1 or k+2 of a dsp reset still completes with OKAY.
``dsp_rst_n`` and ``axi_rst_n`` alone leave ``agc_*`` as they were.

Minimum reset lengths are given in ``plan.rst`` together with their derivation.

Leaving reset
~~~~~~~~~~~~~

Edges are counted on the domain's own clock, and edge 1 is the first rising edge after the pin rises. The
release passes the two flops of the synchronizer and then the two flops that retime it for the logic, so the
logic sees its reset for the last time on edge 4 and works normally from edge 5 on. The count is the same at
every phase of the release. Only a release that comes less than the recovery time of the synchronizer's first
flop before an edge may or may not count that edge, and the count is then one higher.

The register port applies the access rules on the axi_clk edge after the address handshake, that is after the
edge on which ARVALID and ARREADY (or AWVALID, AWREADY, WVALID and WREADY) are high. We call it the decision
edge of the access.

.. table:: First transfer after a release
   :widths: 10 24 66

   ============= ========================== ==============================================================
   Pin           Port                       First transfer
   ============= ========================== ==============================================================
   ``axi_rst_n`` AXI4-Lite handshake        A request that is up at the release sees AWREADY and WREADY
                                            (or ARREADY) high in the cycle after axi_clk edge 5, so its
                                            handshake is on edge 6
   ``dsp_rst_n`` DSP_CONTROL, DSP_STATUS    OKAY if the decision edge is dsp_clk edge 5 or later
   ``adc_rst_n`` ADC registers, tables and  OKAY if the decision edge is the fourth axi_clk edge after
                 statistics                 adc_clk edge 5 or later
   ============= ========================== ==============================================================

Because axi_clk edges fall on every second dsp_clk edge, the first dsp register access that passes is decided
on dsp_clk edge 5 or 6, whichever carries an axi_clk edge. For example, with ``dsp_rst_n`` released 0.3 ns
after an axi_clk edge, dsp_clk edge 5 falls between two axi_clk edges and the first access that passes is
decided on edge 6. A release 1.3 ns after the axi_clk edge makes edge 5 itself an axi_clk edge.

The adc logic and the adc end of the access bridge leave reset on adc_clk edge 5. The axi end sees this
through its two-flop synchronizer on the second axi_clk edge after adc_clk edge 5 and opens on the third, so
the fourth is the first decision edge that passes. In time that is 6 ns to 8 ns after adc_clk edge 5,
depending on where adc_clk edge 5 falls between two axi_clk edges. An axi_clk edge less than a setup time
after adc_clk edge 5 may or may not be counted. The rule holds when ``adc_rst_n`` has been low for at least
its recovery time in ``plan.rst``, because the bridge has then finished its reset handshake and waits only
for the adc logic. After a shorter pulse, and after an axi reset, the adc registers return with the recovery
given there.

Both fast domains are stopped after their reset, so neither the stream port nor the converter port moves on
its own. ``m_axis_tvalid`` stays low until the first sample of a start leaves HB2, and the converter port
takes its first valid sample as given in Run, stop and drain, after RUN = 1 has come through the bridge. The
register accesses in the table are therefore the first transfers that show the end of each reset.

Accesses caught by an adc reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to the adc registers, tables or statistics crosses to the adc domain through the access bridge. The
bridge passes a request to the adc end and an acknowledge back, each through a two-flop synchronizer, and the
adc end raises the acknowledge only after the adc register logic has answered. An answer that reaches the axi
end with the acknowledge is therefore the real outcome of the access, and the bridge passes it on even when an
adc reset follows. The adc reset reaches the axi end through a synchronizer of its own, and the outcome
depends on which of the two the axi end sees first.

.. table:: Outcome of an access by order at the axi end
   :widths: 22 44 34

   ================== ============================================ ==================================
   Order              Response on the AXI bus                      Write
   ================== ============================================ ==================================
   Reset first        SLVERR, read data 0                          May or may not have taken effect
   Acknowledge first  The register logic's answer (OKAY with the   Has taken effect if the answer is
                      read data, or SLVERR), also when the reset   OKAY
                      arrives before or while BVALID or RVALID is
                      up
   No access open     None                                         None
   ================== ============================================ ==================================

The acknowledge counts as first only when the axi end sees it on an earlier axi_clk edge than the reset, and
both on the same edge count as the reset first. The axi end sees each of them on the second axi_clk edge after
the adc_clk edge on which the adc end raised the acknowledge or took the reset (edge k+3 in Resets). An
adc_clk edge less than a setup time before an axi_clk edge may or may not be counted there, so close to the
boundary either row can apply.

In the first row the adc end may have finished the access while its acknowledge was still on the way, so a
write answered with SLVERR can have landed. A register write that landed is undone by the reset anyway, but a
table or statistics entry keeps it, so software should read such an entry back after an adc reset. A write
answered with OKAY in the second row landed before the reset, which then returns an adc register (but not a
table or statistics entry) to its reset value.

While the bridge is in reset, an access to the adc side is answered with SLVERR, reads 0 and reaches no
register. Its BVALID or RVALID rises on the axi_clk edge after the decision edge, as for the dsp registers. From the first decision edge that passes (Leaving reset), accesses complete normally.

Clock gating
------------

In release 1.3 each half-band decimator clocks its register groups through clock gates of its own, below the
dsp root gate. A gate passes dsp_clk edges only in the cycles in which its group loaded in release 1.1, and a
stage of the adder tree, which loaded on every cycle there, now loads only when the stage below it holds a
valid value. Every value that release 1.1 reads from these registers is therefore the same, and so is every
output. The enables come from registers of the dsp domain.

.. table:: Group gates of each half-band decimator

   ======================== ======================================== ===============================
   Gate                     Registers                                Open on
   ======================== ======================================== ===============================
   ``u_odd_gate``           Odd delay line                           An odd input sample, or reset
   ``u_even_gate``          Even delay line                          An even input sample, or reset
   ``u_pair_gate``          Pair sums and center tap                 An odd input sample (start)
   ``g_tree_gate[0]``       Adder-tree stage 0                       ``pair_valid``
   ``g_tree_gate[s]``       Adder-tree stage s (1 and 2)             ``tree_valid[s - 1]``
   ``u_out_gate``           ``out_i`` and ``out_q``                  The last ``tree_valid`` bit
   ======================== ======================================== ===============================

Every gate is open while ``scan_en`` is high, so shift clocks every flop and the chains keep their lengths, and
in capture each gate follows its enable at speed. The delay lines clear on ``dsp_rst_n`` as before, since
their gates are open during the dsp domain's reset. The other registers of the block keep the clocks of
release 1.1.

Test modes
----------

========= ============= =========== ==================================================================
Mode      ``scan_mode`` ``scan_en`` Clocks
========= ============= =========== ==================================================================
func      0             0           adc_clk, dsp_clk, axi_clk
shift     1             1           scan_clk everywhere
capture   1             0           Exactly two pulses of adc_clk and of dsp_clk, one functional period
                                    apart, after scan_en falls; axi logic on scan_clk
========= ============= =========== ==================================================================

Each of the sixteen chains stays inside one clock domain. ``scan_mode`` and ``scan_en`` may change only while
``scan_clk`` is low.
