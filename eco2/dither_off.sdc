# Release 1.5: the DITHER_OFF register, read after constraints/func.sdc or capture.sdc
# The metal-only ECO holds DITHER_OFF in the spare flop spare_c62_flop, outside u_adc_registers, so the
# register file's bound on the request fields is given to it as well: the fields are held from before
# req rises until ack is seen, and the flop takes them only on a write that the req synchronizer has let in.
set dither_off_register [get_cells spare_c62_flop]
set dither_off_request_fields [get_cells {u_access_bridge.request_address* u_access_bridge.request_wdata* u_access_bridge.request_write*}]
set dither_off_bound [expr {int([get_property [get_clocks adc_clk] period])}]
set_max_delay $dither_off_bound -ignore_clock_latency -from $dither_off_request_fields -to $dither_off_register
set_false_path -hold -from $dither_off_request_fields -to $dither_off_register
