# Clocks and port environment shared by every mode (times in ps, loads in fF)

# adc_clk period in ps: 833.3 for the 1.2 GHz releases. The 1.4 GHz grade gives ADC_CLK_PERIOD
# as a variable of its sign-off modes, or in the environment of synthesis and layout.
if {[info exists ::ADC_CLK_PERIOD]} {
    set adc_clk_period $::ADC_CLK_PERIOD
} elseif {[info exists ::env(ADC_CLK_PERIOD)]} {
    set adc_clk_period $::env(ADC_CLK_PERIOD)
} else {
    set adc_clk_period 833.3
}
# Bounds of one adc_clk period (resets, crossings), in whole ps
set adc_clk_bound [expr {int($adc_clk_period)}]

# Clocks
create_clock -name adc_clk -period $adc_clk_period [get_ports adc_clk]
create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [get_clocks adc_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {adc_clk dsp_clk axi_clk scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so it is derated twice as far
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
