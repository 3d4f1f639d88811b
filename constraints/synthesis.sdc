# Synthesis: functional operation, with the crossings bounded by clock pair

# Synthesis keeps each unit as a level of hierarchy, so the crossing registers do not yet carry
# the flat names that crossings.sdc selects. Here every path between the unrelated clocks gets the
# one-period bound that crossings.sdc gives the crossing registers after layout.

# Functional operation holds both test inputs low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]

set register_clock axi_clk
source [file join $constraints_dir functional.sdc]

# Sample FIFO and access bridge, by clock pair
# Only the synchronizer and qualified-data paths of crossings.sdc join these clocks, and each
# gets one adc_clk period without a hold check.
foreach {launch capture} [list adc_clk dsp_clk dsp_clk adc_clk $register_clock adc_clk adc_clk $register_clock] {
    set_max_delay $adc_clk_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Resets, each bounded to one period of its synchronizer's clock
set_max_delay $adc_clk_bound -ignore_clock_latency -from [get_ports adc_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports dsp_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
