# capture: at-speed capture, two pulses per fast domain

# Capture holds scan_mode high and scan_en low, so the controllers pass their two pulses and the axi mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]

set register_clock scan_clk
source [file join $constraints_dir functional.sdc]

# Resets
# Each reset is asynchronous and enters only its own reset synchronizer, which resolves the
# release. The path from the port is bounded to one period of the synchronizer's clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports adc_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports dsp_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]

# scan_clk: scan ports, against the scan_clk pin
set_input_delay -clock scan_clk -max 4000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# Register bits between dsp_clk and scan_clk
# The dsp registers of the register port are written and read synchronously in operation, but
# here the register port runs on scan_clk. No pattern captures across the two, so the paths are
# only bounded.
set_max_delay 833 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks dsp_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks scan_clk]

# The chains are stitched after placement. Until then scan_in is unread and scan_out is tied
# low, so the bounds below are set only once the chains exist.
set chains_stitched [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0}]

if {$chains_stitched} {
    # Chain heads and tails in the fast domains see the tester only during shift. In capture their
    # scan ports are bounded to one scan_clk period, which the port delays count against.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {adc_clk dsp_clk}]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks {adc_clk dsp_clk}] -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {adc_clk dsp_clk}]
    set_false_path -hold -from [get_clocks {adc_clk dsp_clk}] -to [get_ports scan_out*]
}
