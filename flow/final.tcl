# Final: fill, supply connections, checks and the hand-off views
source flow/settings.tcl
source flow/common.tcl

open_stage 8_eco 1

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Checks
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file [stage_report final_antenna.rpt]
set report [stage_report final.rpt]
report_design_area > $report

# Views
# The database and DEF are written before extraction, which drops the router's patches.
check_spares 9_final
save_stage 9_final
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $result_dir/$design_name.v
write_sdc $result_dir/$design_name.sdc
# ASAP7 has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/$design_name.spef
