# Hand-off: parasitics of the final layout at one corner
source flow/settings.tcl
source flow/common.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set corner [setting HANDOFF_CORNER slow]

foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $result_dir/9_final.odb

# ASAP7 has one set of extraction rules, so both corners are extracted alike
extract_parasitics -ext_model_file $extraction_rules
set spef $handoff_dir/${design_name}_$corner_tag($corner).spef
write_spef $spef
puts "wrote $spef"
