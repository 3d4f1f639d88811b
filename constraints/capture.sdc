# capture: at-speed capture, two pulses per fast domain

# Capture holds scan_mode high and scan_en low, so the controllers pass their two pulses and the axi mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]

set register_clock scan_clk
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

# Register bits between dsp_clk and scan_clk
set dsp_status_registers [get_cells {u_dsp_reset_sync.reset_stage* u_axil_regs.dsp_run* u_run_control_dsp.stopped* u_stream_out.drop_count* u_stream_out.overflow*}]
set register_port_readers [get_cells {u_axil_regs.s_axil_rdata* u_axil_regs.s_axil_bresp* u_axil_regs.s_axil_rresp* u_axil_regs.dsp_write$* u_axil_regs.dsp_write_control* u_axil_regs.dsp_write_status*}]
# The dsp registers of the register port are written and read synchronously in operation, but
# here the register port runs on scan_clk. No pattern captures across the two, so the paths are
# only bounded.
set_max_delay 833 -ignore_clock_latency -from $dsp_status_registers -to $register_port_readers
set_false_path -hold -from $dsp_status_registers -to $register_port_readers

set register_port_writers [get_cells {u_axil_regs.dsp_write$* u_axil_regs.dsp_write_control* u_axil_regs.dsp_write_status* u_axil_regs.access_wdata*}]
set dsp_control_registers [get_cells {u_axil_regs.dsp_run* u_axil_regs.clear_overflow* u_axil_regs.dsp_write_seen*}]
# The same bound from the register port's write strobes and data to the dsp control bits.
set_max_delay 833 -ignore_clock_latency -from $register_port_writers -to $dsp_control_registers
set_false_path -hold -from $register_port_writers -to $dsp_control_registers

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
