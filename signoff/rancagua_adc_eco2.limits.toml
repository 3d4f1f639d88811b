# rancagua_adc_eco2: release 1.4 with DITHER_OFF made in the metal layers alone; the block's limits, release 1.3's goal on standard-cell power, and no cell added, removed, moved or resized
kind = "block"
kit = "asap7"

# about 48,000 cells planned; a ceiling of twice that, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# both table and statistics memories are fakeregfile_128x64, so the table figure of 3 mW stands for all eight
[power]
macro_mw.fakeregfile_128x64 = 3.0

# clocks, each with its own entry in every mode, so that no clock is held to another's period
[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "shift", "capture"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# converter side: the converter launches and captures on its own copy of adc_clk, so budgets count from the pin
[[timing.port]]
name = ["cnv_*"]
modes = ["func", "capture"]
input_ns = [0.040, 0.330]
output_ns = [0.0, 0.375]
against = "pin"

# averaged-sample tap for the receiver's fast gain control, held to the converter-side output budget
[[timing.port]]
name = ["agc_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.375]
against = "pin"

# AXI4-Stream output on dsp_clk
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# AXI4-Lite register port on axi_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# scan ports from the tester
[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"

# every other port in shift is on the tester's scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one complex stream sample per 8 adc_clk cycles, from the bench's sustained workload
[[goal]]
figure = "bench_adc_cycles_per_output"
max = 8.0

# converter pins to the averaged sample on agc_*, in adc_clk cycles
[[goal]]
figure = "bench_agc_latency_cycles"
max = 12

# outline at RTL freeze: 52% starting utilization of cells and memories, 1.3 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 20800

# standard-cell power on the sign-off workload at TT (the memories' figure is an estimate and not a target):
# at most 85% of release 1.1's 34.98 mW, as for release 1.3
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 29.7

# a metal-only change against release 1.4's final layout: every cell stays as it is, spares included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
