# shift: scan shift, every register on scan_clk

# Shift holds both test inputs high, so the clock switches and the axi mux pass scan_clk to every register
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]
source /opt/signoff/sdc.tcl

# scan_clk: scan ports, against the scan_clk pin
set_input_delay -clock scan_clk -max 4000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# scan_clk: every other port, against the mean clock arrival
set tester_clock [at_mean_arrival scan_clk]
set clock_ports [get_ports {adc_clk dsp_clk axi_clk scan_clk}]
set test_ports [get_ports {scan_mode scan_en scan_in*}]
set other_inputs [delete_from_list [all_inputs] [concat $clock_ports $test_ports]]
set other_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$tester_clock -max 4000 $other_inputs
set_input_delay {*}$tester_clock -min 0 $other_inputs
set_output_delay {*}$tester_clock -max 4000 $other_outputs
set_output_delay {*}$tester_clock -min 0 $other_outputs
