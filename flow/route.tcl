# Global and detailed routing, with timing repair on the global routes
source flow/settings.tcl
source flow/common.tcl

open_stage 6_cts 1

# Global route
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 30 -congestion_report_file [stage_report congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_report congestion_after_repair.rpt]

# Detailed route
detailed_route -output_drc [stage_report route_drc.rpt] -droute_end_iter 64 -verbose 0
check_antennas -report_file [stage_report antenna.rpt]

set report [stage_report route_timing.rpt]
estimate_parasitics -global_routing
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

check_spares 7_route
save_stage 7_route
