# func: functional operation

# Functional operation holds both test inputs low, so the clock switches pass the port clocks
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]

set register_clock axi_clk
source [file join $constraints_dir functional.sdc]
source [file join $constraints_dir crossings.sdc]

# Resets
# Each reset is asynchronous and enters only its own reset synchronizer, which resolves the
# release. The path from the port is bounded to one period of the synchronizer's clock.
set_max_delay $adc_clk_bound -ignore_clock_latency -from [get_ports adc_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports dsp_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]

# scan_clk: scan ports, against the scan_clk pin
set_input_delay -clock scan_clk -max 4000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# The chains are stitched after placement. Until then scan_in is unread and scan_out is tied
# low, so the bounds below are set only once the chains exist.
set chains_stitched [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0}]

if {$chains_stitched} {
    # The chains carry no data in functional operation, and scan_clk reaches no register here. Paths
    # between the scan ports and the functional registers are bounded to one scan_clk period.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {adc_clk dsp_clk axi_clk}]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks {adc_clk dsp_clk axi_clk}] -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {adc_clk dsp_clk axi_clk}]
    set_false_path -hold -from [get_clocks {adc_clk dsp_clk axi_clk}] -to [get_ports scan_out*]
}
