# Clock tree: SLVT buffers, wire values of M5, then repair against the propagated clocks
source flow/settings.tcl
source flow/common.tcl

open_stage 5_stitch

# Tree
# The platform's clock wire value (51 ohm/um) is well above M5's 19, so the tree is
# estimated on M5, where its trunks run.
set_wire_rc -clock -layer $clock_wire_layer
set cts_arguments [setting CTS_ARGS ""]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}$cts_arguments
set_propagated_clock [all_clocks]

# Port budgets count from the propagated clocks now
read_constraints 1
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1 > [stage_report cts_latency_before_repair.rpt]

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set report [stage_report cts_timing.rpt]
report_clock_latency -corner slow -digits 1 > $report
report_clock_skew -corner slow -digits 1 >> $report
foreach clock [concat $scan_domains scan_clk] {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format end >> $report
  report_checks -path_delay min -corner fast -to [get_clocks $clock] -format end >> $report
}
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_design_area >> $report

save_stage 6_cts
