# Release 1.5 ECO, final: the spliced layout as the level's database and views
source flow/settings.tcl
source flow/common.tcl

set spliced_def [setting ECO_SPLICED_DEF $result_dir/8e_spliced.def]
set base_dir    [setting ECO_BASE_DIR build/rancagua_adc_spare]
set flop        spare_c62_flop
set scan_successor {u_adc_registers.table_stage[23]$_DFFE_PP_}

read_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $spliced_def

# Spare record
# A DEF carries neither the spare count nor do-not-touch, so both come back from the edit stage's
# record and the spare pattern, as the spare stage set them
set count_file [open $result_dir/eco_spare_count.txt]
odb::dbIntProperty_create [block] spare_count [string trim [read $count_file]]
close $count_file
foreach inst [[block] getInsts] {
  if {[regexp -- $spare_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [[block] getNets] {
  if {[regexp -- $spare_pattern [$net getName]]} {
    $net setDoNotTouch 1
  }
}
check_spares 9_final

read_constraints 1
read_sdc [setting ECO_EXTRA_SDC eco2/dither_off.sdc]
read_parasitics_setup
check_placement
check_antennas -report_file [stage_report final_antenna.rpt]
report_design_area > [stage_report final.rpt]

# Views
save_stage 9_final
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $result_dir/$design_name.v
write_sdc $result_dir/$design_name.sdc
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/$design_name.spef
foreach corner $corners {
  read_spef -corner $corner $result_dir/$design_name.spef
}

# New paths, extracted
set report [open [stage_report dither_off_timing.rpt] w]
set endpoints [list $flop/D $flop/SI "$scan_successor/SI" {u_adc_registers.response_rdata[3]$_DFFE_PP_/D}]
foreach side {a b} {
  foreach bit {0 1 2 3} {
    lappend endpoints "u_dither_gen.dither_${side}_out\[$bit\]\$_DFF_P_/D"
  }
}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  foreach {kind corner} {max slow min fast max fast min slow} {
    set path [find_timing_paths -path_delay $kind -to $pin -corner $corner]
    set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    set start [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] startpoint]] : "-"}]
    puts $report [format "%-44s %-5s %-4s %8s ps  from %s" $endpoint [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $start]
  }
}

# From the DITHER_OFF flop itself to each register it reaches through the new gates
puts $report ""
foreach endpoint [lrange $endpoints 3 end] {
  set pin [get_pins $endpoint]
  foreach {kind corner} {max slow min fast max fast min slow} {
    set path [find_timing_paths -path_delay $kind -from [get_pins $flop/CLK] -to $pin -corner $corner]
    set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    puts $report [format "%-44s %-5s %-4s %8s ps  from %s" $endpoint [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $flop]
  }
}

# Staging registers: the worst bit of each, from anywhere and from the adc reset
puts $report ""
set reset_clock [get_pins {u_adc_reset_sync.reset_stage[1]$_DFF_P_/CLK}]
foreach register {table_stage stats_stage} {
  set pins [get_pins "u_adc_registers.${register}\\\[*\\\]\$_DFFE_PP_/D"]
  if {[llength $pins] != 32} {
    error "[llength $pins] D pins of $register, 32 expected"
  }
  foreach {kind corner} {max slow min fast max fast min slow} {
    foreach {from label} [list {} any $reset_clock reset] {
      if {$from eq ""} {
        set path [find_timing_paths -path_delay $kind -to $pins -corner $corner]
      } else {
        set path [find_timing_paths -path_delay $kind -from $from -to $pins -corner $corner]
      }
      set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
      set start [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] startpoint]] : "-"}]
      set end [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] endpoint]] : "-"}]
      puts $report [format "%-44s %-5s %-4s %8s ps  from %s (%s)" "$register\[*\]/D ($label)" \
        [expr {$kind eq "max" ? "setup" : "hold"}] $corner $slack $start $end]
    }
  }
}

# Slew, load and fanout limits of the whole layout
puts $report ""
puts $report [format "limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
close $report

# Scan chain report
# Release 1.4's report with the chain that now holds the DITHER_OFF flop one longer
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      return [list port $chain]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_scan_flop $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|HB)} $master_name] && ![regexp -- $::spare_pattern [$inst getName]]} {
      set found [scan_next [[output_iterm $inst] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set step [list flop [[block] findInst $flop]]
set walked 0
while {[lindex $step 0] eq "flop" && $walked < 100000} {
  set step [scan_next [[[lindex $step 1] findITerm QN] getNet]]
  incr walked
}
if {[lindex $step 0] ne "port"} {
  error "the chain through $flop reaches no scan_out port"
}
set grown_chain [lindex $step 1]
set start_report [open $base_dir/reports/scan_chains.rpt]
set chain_report [open [stage_report scan_chains.rpt] w]
foreach line [split [string trimright [read $start_report] "\n"] "\n"] {
  if {[regexp {^([0-9]+)(\s+\S+\s+)([0-9]+)(.*)$} $line -> chain middle flops rest] && $chain == $grown_chain} {
    set line "$chain$middle[expr {$flops + 1}]$rest"
  }
  puts $chain_report $line
}
close $start_report
close $chain_report
puts "scan: chain $grown_chain grows by one flop, $walked flops from $flop to scan_out\[$grown_chain\]"
