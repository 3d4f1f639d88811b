# rancagua_adc_eco1: release 1.1, the flat block with agc_valid added by a functional ECO on the
# routed layout of release 1.0. The top module stays rancagua_adc.
include = "signoff/rancagua_adc_eco1.limits.toml"
design = "eco/design.json"

# axi_clk rises with every second dsp_clk edge, so register writes between them are timed as ordinary paths
related_clocks = [["dsp_clk", "axi_clk"]]

[files]
synth = "build/eco/synth/rancagua_adc.v"
def = "build/rancagua_adc_eco1/9_final.def"
gds = "build/rancagua_adc_eco1/rancagua_adc.gds"

# The ECO starts from release 1.0's final layout and keeps its outline, pins, cells and clock tree
[frozen]
start = "build/rancagua_adc/9_final.def"
keep = ["outline", "pins", "placement", "clock_tree"]
# agc_valid: the new output pin of release 1.1, on a free M4 track among the agc pins.
# agc_valid_out$_DFF_P_: its flop, a new sink on the clock leaf of its scan successor.
# The flop's cone, its output buffer and a hold buffer (eco1_*) are added cells, and the fill and
# decap taken out of the window beside the agc output flops are physical cells. Neither counts
# as a change of placement here, so neither is listed; the ECO stage's report names them all.
except = ["agc_valid", "agc_valid_out$_DFF_P_"]
reason = "release 1.1 adds the output pin agc_valid and its flop, which joins an adc_clk clock leaf"

# modes, named as in the SDC files
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

# Goals of the ECO, derived in its run record: the flop and four gates of the cone, one output
# buffer and at most one hold buffer for each of the three new timing ends; nothing moved or
# removed; six existing nets that gain or lose a pin, the port's net, and at most eight new nets.
[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15
