# Domain crossings, for the modes in which the fast clocks run
# Every bound names the crossing's own launch and capture registers, so any other path between
# these clocks is timed as an ordinary path and fails.

# Sample FIFO between adc_clk and dsp_clk
set fifo_flags_to_dsp [get_cells {u_sample_fifo.write_gray* u_sample_fifo.writer_request* u_sample_fifo.writer_acknowledge*}]
set fifo_synchronizers_dsp [get_cells {u_sample_fifo.g_pointer_sync*u_write_pointer_sync.stage* u_sample_fifo.u_writer_request_sync.stage* u_sample_fifo.u_writer_acknowledge_sync.stage*}]
# Each Gray pointer bit and each reset handshake flag leaves a single flop for the first flop of its
# synchronizer. The paths are held to one adc_clk period so that pointer bits arrive in order, and
# hold is not checked.
set_max_delay $adc_clk_bound -ignore_clock_latency -from $fifo_flags_to_dsp -to $fifo_synchronizers_dsp
set_false_path -hold -from $fifo_flags_to_dsp -to $fifo_synchronizers_dsp

set fifo_flags_to_adc [get_cells {u_sample_fifo.read_gray* u_sample_fifo.reader_request*}]
set fifo_synchronizers_adc [get_cells {u_sample_fifo.g_pointer_sync*u_read_pointer_sync.stage* u_sample_fifo.u_reader_request_sync.stage*}]
# The same bound for the read pointer and the reader's reset flag on their way to adc_clk.
set_max_delay $adc_clk_bound -ignore_clock_latency -from $fifo_flags_to_adc -to $fifo_synchronizers_adc
set_false_path -hold -from $fifo_flags_to_adc -to $fifo_synchronizers_adc

set fifo_storage [get_cells u_sample_fifo.storage*]
set fifo_read_data [get_cells u_sample_fifo.rd_data*]
# A stored word is read only after the synchronized write pointer shows it written, and is not
# written again before the synchronized read pointer frees it, so it is stable for at least two
# dsp_clk cycles when the read register takes it.
set_max_delay $adc_clk_bound -ignore_clock_latency -from $fifo_storage -to $fifo_read_data
set_false_path -hold -from $fifo_storage -to $fifo_read_data

# Access bridge between the register clock and adc_clk
set bridge_flags_to_adc [get_cells {u_access_bridge.req$* u_access_bridge.axi_phase*}]
set bridge_synchronizers_adc [get_cells {u_access_bridge.u_req_sync.stage* u_access_bridge.u_axi_flag_sync.stage*}]
# The request and reset phase flags each enter the first flop of a synchronizer at the adc end.
set_max_delay $adc_clk_bound -ignore_clock_latency -from $bridge_flags_to_adc -to $bridge_synchronizers_adc
set_false_path -hold -from $bridge_flags_to_adc -to $bridge_synchronizers_adc

set bridge_flags_to_register_clock [get_cells {u_access_bridge.ack$* u_access_bridge.adc_phase*}]
set bridge_synchronizers_register_clock [get_cells {u_access_bridge.u_ack_sync.stage* u_access_bridge.u_adc_cause_sync.stage* u_access_bridge.u_adc_flag_sync.stage*}]
# The acknowledge and the adc reset phase flags each enter the first flop of a synchronizer at the
# register end.
set_max_delay $adc_clk_bound -ignore_clock_latency -from $bridge_flags_to_register_clock -to $bridge_synchronizers_register_clock
set_false_path -hold -from $bridge_flags_to_register_clock -to $bridge_synchronizers_register_clock

set bridge_request_fields [get_cells {u_access_bridge.request_address* u_access_bridge.request_wdata* u_access_bridge.request_write*}]
set adc_register_file [get_cells u_adc_registers.*$*]
# The request fields are held from before req rises until ack is seen, and the adc registers take
# them only after the req synchronizer, so these paths only need to settle within one adc_clk period.
set_max_delay $adc_clk_bound -ignore_clock_latency -from $bridge_request_fields -to $adc_register_file
set_false_path -hold -from $bridge_request_fields -to $adc_register_file

set bridge_response_fields [get_cells {u_access_bridge.response_rdata* u_access_bridge.response_error*}]
set bridge_response_registers [get_cells {u_access_bridge.axi_rdata* u_access_bridge.axi_error*}]
# The response fields are held while ack is up, and the register end takes them only after its ack
# synchronizer.
set_max_delay $adc_clk_bound -ignore_clock_latency -from $bridge_response_fields -to $bridge_response_registers
set_false_path -hold -from $bridge_response_fields -to $bridge_response_registers
