# Functional port budgets and domain crossings, for the modes in which the fast clocks run
# Expects register_clock: the clock of the AXI4-Lite registers (axi_clk, or scan_clk behind the axi mux)

source /opt/signoff/sdc.tcl

# adc_clk: converter and gain-control tap, against the adc_clk pin
set converter_inputs [get_ports cnv_count_*]
set_input_delay -clock adc_clk -max 330 $converter_inputs
set_input_delay -clock adc_clk -min 40 $converter_inputs

set converter_outputs [get_ports {cnv_dither_* agc_*}]
set_output_delay -clock adc_clk -max 375 $converter_outputs
set_output_delay -clock adc_clk -min 0 $converter_outputs

# dsp_clk: AXI4-Stream, against the mean clock arrival
set stream_clock [at_mean_arrival dsp_clk]
set_input_delay {*}$stream_clock -max 500 [get_ports m_axis_tready]
set_input_delay {*}$stream_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$stream_clock -max 450 [get_ports {m_axis_tdata* m_axis_tvalid}]
set_output_delay {*}$stream_clock -min 0 [get_ports {m_axis_tdata* m_axis_tvalid}]

# AXI4-Lite register port, against the mean clock arrival
set register_port_clock [at_mean_arrival $register_clock]
set register_inputs [get_ports s_axil_* -filter "direction == input"]
set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$register_port_clock -max 1100 $register_inputs
set_input_delay {*}$register_port_clock -min 0 $register_inputs
set_output_delay {*}$register_port_clock -max 1100 $register_outputs
set_output_delay {*}$register_port_clock -min 0 $register_outputs

# Sample FIFO between adc_clk and dsp_clk
# Gray pointers, the joint reset flags and the stored words cross between unrelated clocks. Each
# path is held to one adc_clk period so that pointer bits arrive in order, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks dsp_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks adc_clk]

# Access bridge between the register clock and adc_clk
# The request fields are held while the synchronized request is up, and the response fields while
# the acknowledge is up, so these paths only need to settle within one adc_clk period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks $register_clock] -to [get_clocks adc_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks $register_clock]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks $register_clock]
