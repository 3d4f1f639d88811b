# Stage-to-stage paths of every synchronizer on the final layout, func mode, slow corner
source flow/settings.tcl
source flow/common.tcl

set meta_dir [setting META_DIR build/metastability]
set pairs_file $meta_dir/pairs.tsv
set paths_file $meta_dir/paths.json
set odb_file $result_dir/9_final.odb
set spef_file $result_dir/$design_name.spef
foreach file [list $pairs_file $odb_file $spef_file] {
  if {![file exists $file]} {
    puts "FAIL resolve paths: missing $file"
    exit 1
  }
}

define_corners slow
foreach file [corner_libraries slow] {
  read_liberty -corner slow $file
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Periods of these constraints in ps, which the summary holds against the level's
set clocks_file [open $meta_dir/clocks.tsv w]
foreach clock [all_clocks] {
  puts $clocks_file "[get_name $clock]\t[get_property $clock period]"
}
close $clocks_file

# One JSON report per pair, appended in the order of pairs.tsv
file delete -force $paths_file
set pairs [open $pairs_file]
set count 0
set missing 0
while {[gets $pairs line] >= 0} {
  lassign [split $line \t] launch capture
  set launch_cell [get_cells -quiet $launch]
  set capture_pin [get_pins -quiet $capture/D]
  if {[llength $launch_cell] != 1 || [llength $capture_pin] != 1} {
    puts "missing $launch -> $capture"
    incr missing
    continue
  }
  report_checks -from $launch_cell -to $capture_pin -path_delay max -format json >> $paths_file
  incr count
}
close $pairs

if {$missing > 0} {
  puts "FAIL resolve paths: $missing pairs not found in $odb_file"
  exit 1
}
puts "reported $count pairs into $paths_file"
