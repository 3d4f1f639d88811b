# Scan swap: every plain flop becomes its scan twin, SE on scan_en, SI left for the stitch
source flow/settings.tcl
source flow/common.tcl

open_stage 2_pdn

set scan_enable_net [[[block] findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create [block] $scan_enable_port]
  [[block] findBTerm $scan_enable_port] connect $scan_enable_net
}

# Output flops of the converter and tap ports are SLVT, since their clock-to-output
# path counts against the port budget from the adc_clk pin. Synchronizer stages are
# SLVT as well (settings).
set port_flop_names {}
foreach inst [port_flops $port_cell_ports] {
  lappend port_flop_names [$inst getName]
}

# Swap
set candidates {}
foreach inst [[block] getInsts] {
  if {[scan_candidate $inst]} {
    lappend candidates $inst
  }
}
set inverter_master [find_master INVx1_ASAP7_75t_R]
array set swap_count {}
foreach inst $candidates {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [scan_twin $master_name] twin_name inverted
  if {[lsearch -exact $port_flop_names $name] >= 0 || [instance_matches $name $synchronizer_flops]} {
    set twin_name [with_flavor $twin_name SL]
  }
  set twin [find_master $twin_name]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm [expr {$inverted ? "Q" : "QN"}]] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create [block] $twin $name]
  if {$inverted} {
    set inverted_net [odb::dbNet_create [block] "${name}_d_n"]
    set inverter [odb::dbInst_create [block] $inverter_master "${name}_d_inv"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
  }
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swap_count($master_name->$twin_name)
}

# Reset release flops in SLVT as well
foreach inst [[block] getInsts] {
  if {[instance_matches [$inst getName] $reset_release_flops]} {
    set master_name [[$inst getMaster] getName]
    set flavored [with_flavor $master_name SL]
    if {$flavored ne $master_name} {
      $inst swapMaster [find_master $flavored]
      incr swap_count($master_name->$flavored)
    }
  }
}
global_connect

# Report
set report [open [stage_report scan_swap.rpt] w]
foreach key [lsort [array names swap_count]] {
  puts $report [format "%-48s %6d" $key $swap_count($key)]
}
set unswapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    puts $report "kept $master_name [$inst getName]"
    incr unswapped
  }
}

set dbu [[block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP" && [$master getType] ne "ENDCAP_PRE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set line [format "swapped %d flops, kept %d; cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.4f" \
  [llength $candidates] $unswapped $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}]]
puts $report $line
puts $line
close $report

save_stage 3_scan
