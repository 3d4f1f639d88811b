# Functional port budgets, for the modes in which the fast clocks run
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
