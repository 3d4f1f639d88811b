# Layout flow: every mode at once, with scan_mode and scan_en left free
# The flow sources this file again after clock tree synthesis, with clock_tree_built set to 1.

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]

# Each clock switch and the axi mux pass either scan_clk or the port clock, never both at once.
# With the test inputs free both reach every register, so they are kept apart here.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {adc_clk dsp_clk axi_clk}]

set register_clock axi_clk
source [file join $constraints_dir functional.sdc]
source [file join $constraints_dir crossings.sdc]

# scan_clk: test ports, against the scan_clk pin
set test_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay -clock scan_clk -max 4000 $test_inputs
set_input_delay -clock scan_clk -min 0 $test_inputs
set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# scan_clk: every other port as in shift, so that shift paths get hold repair
set tester_clock [at_mean_arrival scan_clk]
set clock_ports [get_ports {adc_clk dsp_clk axi_clk scan_clk}]
set other_inputs [delete_from_list [all_inputs] [concat $clock_ports $test_inputs]]
set other_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$tester_clock -max 4000 -add_delay $other_inputs
set_input_delay {*}$tester_clock -min 0 -add_delay $other_inputs
set_output_delay {*}$tester_clock -max 4000 -add_delay $other_outputs
set_output_delay {*}$tester_clock -min 0 -add_delay $other_outputs

# Clock switches
# Their select inputs change only while the tester holds every clock quiet. With the test inputs
# free, the timer would infer a gating check between select and clock on each NAND of a switch and
# ask for hold margins that no repair can give, so those checks are switched off here. Sign-off's
# modes hold the selects constant and see no such check.
set_disable_inferred_clock_gating [get_cells -quiet {*u_clock_switch.u_nand_* *u_axi_clock_mux.u_nand_*}]
