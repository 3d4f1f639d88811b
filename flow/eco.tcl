# ECO on the routed design: repair against extracted parasitics, then an incremental route
source flow/settings.tcl
source flow/common.tcl

open_stage 7_route 1

# Timing from the routed wires
extract_parasitics -ext_model_file $extraction_rules
report_worst_slack -max -digits 1 > [stage_report eco_before.rpt]
report_worst_slack -min -digits 1 >> [stage_report eco_before.rpt]

# Repair
# Unchanged cells are locked, so that only new and resized cells move in legalization.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc [stage_report eco_drc.rpt] -droute_end_iter 64 -verbose 0
global_connect

extract_parasitics -ext_model_file $extraction_rules
report_worst_slack -max -digits 1 > [stage_report eco_after.rpt]
report_worst_slack -min -digits 1 >> [stage_report eco_after.rpt]

check_spares 8_eco
save_stage 8_eco
