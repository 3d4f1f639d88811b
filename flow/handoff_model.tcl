# Hand-off: Liberty timing model of the block in functional mode at one corner
source flow/settings.tcl
source flow/common.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set work_dir [setting HANDOFF_WORK build/handoff-work]
set corner [setting HANDOFF_CORNER slow]
set tag $corner_tag($corner)

# Only this corner is loaded. With both, the fast model takes the slow clock-to-output.
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $result_dir/9_final.odb
read_spef $handoff_dir/${design_name}_$tag.spef
read_sdc $work_dir/func_model.sdc

set model $handoff_dir/${design_name}_func_$tag.lib
write_timing_model -library_name ${design_name}_func_$tag $model
puts "wrote $model"
