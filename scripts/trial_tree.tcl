# Trial tree: the clock tree after its stage, before routing, with placement parasitics
source flow/settings.tcl
source flow/common.tcl

set mode [setting TRIAL_MODE func]
set corner [setting TRIAL_CORNER slow]
set stage [setting TRIAL_STAGE 6_cts]
set out_file [setting TRIAL_OUT [stage_report trial_tree.$mode.$corner_tag($corner).txt]]

define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $result_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_parasitics_setup
estimate_parasitics -placement

set out [open $out_file w]
puts $out "trial tree of $stage, $mode at $corner_tag($corner), placement parasitics"

# Arrival of the active edge at a register's clock pin, in ps from the clock's rising edge at
# its port; a falling-edge register counts from the falling edge
proc pin_arrival {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[is_falling_master $master]} {
    set clock [lindex [get_property $pin clocks] 0]
    set arrival [get_property $pin arrival_max_fall]
    if {$clock ne "" && $arrival ne ""} {
      set arrival [expr {$arrival - [get_property $clock period] / 2.0}]
    }
  } else {
    set arrival [get_property $pin arrival_max_rise]
  }
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || abs($arrival) > 1e5} {
    return ""
  }
  return $arrival
}

proc spread {label pins period_ps limit_fraction} {
  set values {}
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend values [list $arrival [get_full_name $pin]]
    }
  }
  if {[llength $values] == 0} {
    return [format "%-28s no clocked pins" $label]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set mean [expr {$sum / [llength $values]}]
  set sorted [lsort -real -index 0 $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set deviation [expr {max($mean - [lindex $low 0], [lindex $high 0] - $mean)}]
  set line [format "%-28s %5d pins  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f  off mean %5.1f" \
    $label [llength $values] [lindex $low 0] [lindex $high 0] $mean \
    [expr {[lindex $high 0] - [lindex $low 0]}] $deviation]
  if {$limit_fraction > 0} {
    append line [format "  window %5.1f" [expr {$limit_fraction * $period_ps}]]
  }
  return $line
}

# Domains
foreach clock_name $fast_domains {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  set pins [get_pins -quiet [all_registers -clock $clock_name -clock_pins]]
  puts $out [spread "$clock_name registers" $pins $period 0]
}

# Registers on port paths, within 5% of the period of their mean at sign-off
foreach {label clock_name patterns} {
  "converter side" adc_clk {cnv_* agc_*}
  "stream port" dsp_clk {m_axis_*}
  "register port" axi_clk {s_axil_*}
} {
  set period [get_property [get_clocks $clock_name] period]
  set registers {}
  foreach pattern $patterns {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      set registers [concat $registers [get_fanout -from $inputs -endpoints_only -only_cells]]
    }
    if {[llength $outputs]} {
      set registers [concat $registers [get_fanin -to $outputs -startpoints_only -only_cells]]
    }
  }
  set pins {}
  foreach cell $registers {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      lappend pins $pin
    }
  }
  puts $out [spread "$label ($clock_name)" [lsort -unique $pins] $period 0.05]
}

# Gated subtrees: every clock gate and the registers behind it
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set gate_name [get_full_name $gate]
  set output_net [get_nets -of_objects [get_pins $gate_name/GCLK]]
  set sinks [get_fanout -from [get_pins $gate_name/GCLK] -endpoints_only]
  set pins {}
  foreach pin $sinks {
    if {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  set gate_arrival [pin_arrival [get_pins $gate_name/CLK]]
  puts $out "[spread "gate $gate_name" $pins 1000 0]  gate CLK [format %.1f $gate_arrival]"
}

# Converter-side outputs and the worst paths of the mode
foreach group {{cnv_dither_*} {agc_*}} {
  set ports [get_ports $group -filter "direction == output"]
  set path [lindex [find_timing_paths -to $ports -path_delay max -group_path_count 1] 0]
  if {$path ne ""} {
    puts $out [format "output setup %-16s slack %6.1f at %s" $group [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach clock_name [concat $fast_domains axi_clk] {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks $clock_name]] 0]
  if {$path ne ""} {
    puts $out [format "setup %-10s worst slack %6.1f at %s" $clock_name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach clock_name $fast_domains {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -to [get_clocks $clock_name]] 0]
  if {$path ne ""} {
    puts $out [format "hold  %-10s worst slack %6.1f at %s" $clock_name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
set in [open $out_file]
puts [read $in]
close $in
