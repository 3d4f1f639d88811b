# rancagua_adc: sign-off configuration of the flat block
include = "signoff/rancagua_adc.limits.toml"
design = "design.json"

# axi_clk rises with every second dsp_clk edge, so register writes between them are timed as ordinary paths
related_clocks = [["dsp_clk", "axi_clk"]]

[files]
synth = "build/synth/rancagua_adc.v"
def = "build/rancagua_adc/9_final.def"
gds = "build/rancagua_adc/rancagua_adc.gds"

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

[power]
mode = "func"
workload = "test=workload"
