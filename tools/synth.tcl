# Synthesis of rancagua_adc (or of one module as a trial top) at the slow corner
#   gatesyn tools/synth.tcl [TOP] [OUTPUT_DIR] [THREADS] [SDC]

set top [expr {[llength $argv] > 0 ? [lindex $argv 0] : "rancagua_adc"}]
set output_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
set threads [expr {[llength $argv] > 2 ? [lindex $argv 2] : 4}]
set constraints [expr {[llength $argv] > 3 ? [lindex $argv 3] : "constraints/synthesis.sdc"}]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $output_dir
set_thread_count $threads

# Slow corner cells in three thresholds, register file last
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend cell_libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty {*}$cell_libraries
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates are placed by the flow or the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Registers stay one to one with the RTL for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the cell names so that they can be counted
set_keep_hierarchy -all -across

set sources [list rtl/halfband_coefficients_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
read_rtl -top $top {*}$sources

# Functional mode constraints; the other modes are judged after layout
read_sdc -read_dir /opt/signoff $constraints

synthesize -effort high -stages $output_dir/stages

write_netlist -flat -paths $output_dir/$top.v
report_results > $output_dir/results.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_cell_usage -flat > $output_dir/cell_usage.txt
write_register_record -flat $output_dir/registers.tsv

# Cells per unit, by the first level of the instance path
array set unit_cells {}
array set unit_slvt {}
set slvt_cells 0
set all_cells 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name "./"] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    incr unit_cells($unit)
    incr all_cells
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt_cells
    }
}
set report [open $output_dir/cells_by_unit.txt w]
puts $report [format "%-36s %8s" unit cells]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-36s %8d" $unit $unit_cells($unit)]
}
puts $report [format "%-36s %8d" total $all_cells]
puts $report [format "%-36s %7.1f%%" "SLVT share" [expr {100.0 * $slvt_cells / $all_cells}]]
close $report
