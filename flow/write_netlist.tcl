# Netlist of the stitched design, for the equivalence check
source flow/settings.tcl
source flow/common.tcl

set stage [setting NETLIST_STAGE 5_stitch]
read_libraries
read_db $result_dir/$stage.odb

# Taps carry no logic and have no timing view, so they stay out of the netlist
write_verilog -remove_cells [list $tap_master] $result_dir/$stage.v
puts "wrote $result_dir/$stage.v"
