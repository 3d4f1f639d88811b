# Settings and flags of the spare cells in the final database, for scripts/spare_inventory.py:
# the planned mix, ties, reach and clock roots, the count that the spare stage recorded, and the
# placement status and do-not-touch flag of every spare and tie net, which a DEF does not carry
source flow/settings.tcl
source flow/common.tcl

read_db $result_dir/[setting SPARE_STAGE 9_final].odb
set output [open [setting SPARE_FLAGS $result_dir/reports/spare_flags.txt] w]
puts $output "# written by scripts/spare_flags.tcl from $result_dir/[setting SPARE_STAGE 9_final].odb"
puts $output "reach $spare_reach"
set record [odb::dbIntProperty_find [block] spare_count]
puts $output "recorded [expr {$record eq "NULL" || $record eq "" ? 0 : [$record getValue]}]"
foreach {type master tie} $spare_cells {
  puts $output "cell $type $master $tie"
}
foreach {tie master} $spare_tie_cells {
  puts $output "tie $tie $master"
}
foreach {domain root} $spare_clock_roots {
  puts $output "root $domain [lindex $root 0] [lindex $root 1]"
}
foreach inst [[block] getInsts] {
  if {[regexp -- $spare_pattern [$inst getName]]} {
    puts $output "inst [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
  }
}
foreach net [[block] getNets] {
  if {[regexp -- $spare_pattern [$net getName]]} {
    puts $output "net [$net getName] [$net isDoNotTouch]"
  }
}
close $output
