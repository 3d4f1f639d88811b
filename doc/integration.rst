Integration notes
=================

These notes are for the chip team that places four copies of rancagua_adc, one per antenna path. The ports and
registers are specified in ``interface.rst``.

Views
-----

``make gds`` builds the layout, and the hand-off views come from the same run:

======================== ==========================================================
View                     File under ``build/rancagua_adc/``
======================== ==========================================================
GDS                      ``rancagua_adc.gds`` (memories as references to the kit's ``fakeregfile_128x64``)
DEF                      ``9_final.def``
Netlist                  ``rancagua_adc.v`` (fill and tap cells removed)
SPEF                     ``rancagua_adc.spef`` (one RC corner, the only set of rules ASAP7 has)
SDC                      ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc`` in the repository
======================== ==========================================================

The LEF abstract and the Liberty timing views of the block are not built yet.

Floorplan and pins
------------------

The block is a rectangle 1.3 times as tall as wide, about 126 um by 164 um in the current layout. The converter
ports, ``adc_clk``, ``adc_rst_n``, ``cnv_dither_*`` and ``agc_*`` are on the west edge, with each lane's
``cnv_count_*`` inside its band (IA at the top, QB at the bottom) and the dither and tap pins at mid-height. The
stream, AXI4-Lite, ``dsp_clk``, ``axi_clk`` and their resets are on the east edge, and the scan ports on the
south edge. Pins are on M4 and M5. Signals inside the block use M1 to M7. The block's supply mesh is on M9 with
straps of each net at most 20 um apart and a ring on M8, so the chip's grid connects on M9 and may route over
the block on layers above M9 only.

Clocks
------

``adc_clk`` comes from the converter, which launches the counters on its own copy of the clock, 40 ps to 330 ps
after the edge at our pin, and expects ``cnv_dither_*`` 375 ps before the next edge. Our insertion delay is
therefore not hidden from the converter: it is about 240 ps at the slow corner and must not be balanced away by
the chip's clock tree. ``dsp_clk`` and ``axi_clk`` come from the chip PLL with every ``axi_clk`` rising edge
aligned with a ``dsp_clk`` rising edge. The stream and register ports are timed from the mean clock arrival
inside the block, so the chip must balance ``dsp_clk`` and ``axi_clk`` to it.

Resets
------

The three resets are asynchronous and active low, one per domain. Any low pulse that reaches the reset
synchronizer starts the full reset sequence of both crossings. The clocks of a domain must run while its reset
is low and for a short time after it, because release and the crossing sequences advance on clock edges.

Power
-----

The supply is one VDD and one VSS. The standard-cell power of the sustained workload is about 9.7 mW at the
typical corner, plus 3 mW that the limits assume for each of the eight memories. The static drop inside the
block, fed at its M9 pins, is 0.78% (run 02). The chip's own drop adds to it.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain. The scan flops of
ASAP7 have only an inverted output, so a chain inverts at every flop, and the tester's patterns must allow for
it. ``scan_mode`` and ``scan_en`` may change only while every clock is quiet. In capture each fast domain gives
exactly two pulses of its own clock after ``scan_en`` falls, so ``adc_clk`` and ``dsp_clk`` must keep running
while ``scan_en`` is high, for the controller's synchronizer to arm.
