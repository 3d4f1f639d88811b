# rancagua_adc_eco2: release 1.5, release 1.4 with ADC_CONTROL[3] DITHER_OFF made in the metal layers alone
# on release 1.4's spare cells. The level's patched RTL and its synthesis; release 1.4's power window,
# crossings and extra bench. The top module stays rancagua_adc.
include = "signoff/rancagua_adc_eco2.limits.toml"
design = "eco2/design.json"

# axi_clk rises with every second dsp_clk edge, so register writes between them are timed as ordinary paths
related_clocks = [["dsp_clk", "axi_clk"]]

[files]
synth = "build/eco2/synth/rancagua_adc.v"
def = "build/rancagua_adc_eco2/9_final.def"
gds = "build/rancagua_adc_eco2/rancagua_adc.gds"

# A metal-only change of release 1.4: every cell in its place, fill too, and the masks of M1 and of V5 to M9
# unchanged. Release 1.4 kept 1.1's outline, pins and pin order, so they stay 1.1's.
[frozen]
start = "build/rancagua_adc_spare/9_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c62_flop"]
reason = "the spare flop that holds DITHER_OFF leaves the gated adc tree: its clock pin moves to a leaf net of the ungated branch adc_ctrl_clk, which the register file with RUN, ADAPT and STATS_ENABLE runs on"

# modes, named as in the SDC files
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "eco2/dither_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "eco2/dither_off.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan is stitched after placement; functional comparison holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power and IR drop come from the sustained part of the workload run, after reset, table loading and settling
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Lock-step bench of both half-band decimators against release 1.1's, renamed by make lp-lockstep, with
# random valid densities, resets and scan_en windows and a comparison of every port and register group
[[extra_bench]]
top = "halfband_lockstep_tb"
files = ["build/lp/tb/halfband_reference.sv", "lp/tb/halfband_lockstep_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# The register port takes whole words, so the byte address bits are not decoded
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite byte address bits below the 32-bit word; every register and window is word-aligned"

# Crossings
[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_reset_sync.hold_stage"]
reason = "asynchronous reset pin, asserted at once and released through the two flops of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
to = ["u_dsp_reset_sync.hold_stage"]
reason = "asynchronous reset pin, asserted at once and released through the two flops of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.hold_stage"]
reason = "asynchronous reset pin, asserted at once and released through the two flops of its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_bridge.req", "u_access_bridge.ack", "u_access_bridge.axi_phase", "u_access_bridge.adc_phase", "u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.writer_request", "u_sample_fifo.writer_acknowledge", "u_sample_fifo.reader_request"]
reason = "bridge request, acknowledge and reset flags, FIFO Gray pointers and reset handshake flags, each a single flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
to = ["u_sample_fifo.rd_data"]
reason = "FIFO words are read only once the synchronized Gray write pointer shows them written, and not rewritten until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_access_bridge.request_address", "u_access_bridge.request_wdata", "u_access_bridge.request_write"]
reason = "request fields are held from before req rises until ack is seen, and the adc end takes them only after its req synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_access_bridge.response_rdata", "u_access_bridge.response_error"]
to = ["u_access_bridge.axi_rdata", "u_access_bridge.axi_error"]
reason = "response fields are held while ack is up, and the axi end takes them only after its ack synchronizer"

# Capture mode: the register port runs on scan_clk while each fast domain takes its two pulses
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_axil_regs.dsp_run", "u_axil_regs.dsp_write", "u_axil_regs.dsp_write_control", "u_axil_regs.dsp_write_status", "u_axil_regs.access_wdata", "u_run_control_dsp.stopped", "u_stream_out.drop_count", "u_stream_out.overflow", "u_dsp_reset_sync.reset_stage"]
reason = "paths between the dsp registers and the register port are not captured in capture mode; in func axi_clk and dsp_clk are related and these paths are timed"

[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries no functional data; the tester strobes it only while shifting on scan_clk, and in func and capture the last flop of each chain runs on its own domain's clock"
