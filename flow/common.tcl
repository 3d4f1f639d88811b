# Procedures shared by the stage scripts

proc corner_libraries {corner} {
  set tag $::corner_tag($corner)
  set files {}
  foreach flavor $::threshold_flavors {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release
    }
  }
  lappend files $::macro_lib
  return $files
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_parasitics_setup {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_wire_rc -clock -layer $::clock_wire_layer
}

# The SDC reads clock_tree_built to switch its port budgets from ideal to propagated clocks
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc open_stage {name {tree_built 0}} {
  read_libraries
  read_db $::result_dir/$name.odb
  read_constraints $tree_built
  read_parasitics_setup
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  file mkdir $::result_dir
  write_db $::result_dir/$name.odb
  write_def $::result_dir/$name.def
  puts "saved $name"
}

proc stage_report {name} {
  file mkdir $::report_dir
  return $::report_dir/$name
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc instance_matches {name patterns} {
  foreach pattern $patterns {
    if {[regexp -- $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Scan twins
# DFFHQx4 and DFFLQx4 give Q, every scan flop gives QN only, so their twin gets an
# inverter on D and keeps the output polarity.
proc scan_twin {master_name} {
  if {![regexp {^(DFFH|DFFL)(QN|Q)x([0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> kind output drive flavor]} {
    return {}
  }
  set edge [expr {$kind eq "DFFH" ? "SDFH" : "SDFL"}]
  set drive [expr {$drive > 4 ? 4 : $drive}]
  return [list ${edge}x${drive}_ASAP7_75t_$flavor [expr {$output eq "Q"}]]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]_ASAP7} $master_name]
}

proc is_falling_master {master_name} {
  return [regexp {^S?DF+L} $master_name]
}

proc scan_candidate {inst} {
  set name [$inst getName]
  if {[instance_matches $name $::scan_excluded_instances]} {
    return 0
  }
  return [expr {[scan_twin [[$inst getMaster] getName]] ne {}}]
}

proc swapped_master {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavor
  return [list $base $flavor]
}

proc with_flavor {master_name flavor} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$flavor" renamed
  return $renamed
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_inverting {master_name} {
  return [regexp {^(INV|NAND|NOR)} $master_name]
}

proc is_buffer_or_inverter {master_name} {
  return [regexp {^(BUF|INV|HB[0-9])} $master_name]
}

# Clock domain of a net
# Walks back from the net through the gates of the clock network to a clock port.
# Clock gates are followed on CLK only. scan_clk and control ports end a branch.
# Gives {port inverted} or {} when no functional clock port is reached.
proc clock_source {net} {
  set key [$net getName]
  if {[info exists ::clock_source_cache($key)]} {
    return $::clock_source_cache($key)
  }
  set ::clock_source_cache($key) {}
  set driver [net_driver $net]
  set found {}
  if {$driver eq "NULL"} {
  } elseif {[string match "*dbBTerm*" $driver]} {
    set port [$driver getName]
    if {[lsearch -exact $::scan_domains $port] >= 0} {
      set found [list $port 0]
    }
  } else {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set inverting [is_inverting $master_name]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      set inputs [list $clock_pin]
    } else {
      set inputs [input_iterms $inst]
    }
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL"} {
        continue
      }
      set source [clock_source $input_net]
      if {$source eq {}} {
        continue
      }
      set source [list [lindex $source 0] [expr {[lindex $source 1] ^ $inverting}]]
      if {$found ne {} && $found ne $source} {
        error "clock net $key is reached from [lindex $found 0] and [lindex $source 0]"
      }
      set found $source
    }
  }
  set ::clock_source_cache($key) $found
  return $found
}

# Domain and active edge of a flop: {port falling} or {}
proc flop_clocking {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return {}
  }
  set source [clock_source [$clock_pin getNet]]
  if {$source eq {}} {
    return {}
  }
  set falling [expr {[is_falling_master [[$inst getMaster] getName]] ^ [lindex $source 1]}]
  return [list [lindex $source 0] $falling]
}

# Flops that drive the given output ports through buffers and inverters only
proc port_flops {port_patterns} {
  set flops {}
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $port_patterns {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        break
      }
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^S?DF} $master_name]} {
        lappend flops $inst
        break
      }
      if {![is_buffer_or_inverter $master_name]} {
        break
      }
      set net [[lindex [input_iterms $inst] 0] getNet]
    }
  }
  return [lsort -unique $flops]
}

# Spares
# The count of spare cells that the spare stage recorded must stand after each later stage, every
# one of them fixed and do-not-touch, with its tie nets do-not-touch. A layout without spares has no
# record and no spare.
proc check_spares {stage} {
  set record [odb::dbIntProperty_find [block] spare_count]
  set recorded [expr {$record eq "NULL" || $record eq "" ? 0 : [$record getValue]}]
  set found 0
  set loose {}
  foreach inst [[block] getInsts] {
    if {[regexp -- $::spare_pattern [$inst getName]]} {
      incr found
      if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
      }
    }
  }
  foreach net [[block] getNets] {
    if {[regexp -- $::spare_pattern [$net getName]] && ![$net isDoNotTouch]} {
      lappend loose [$net getName]
    }
  }
  if {$found != $recorded || [llength $loose] > 0} {
    error "spares after $stage: $found of $recorded, [llength $loose] not fixed or not do-not-touch [lrange $loose 0 4]"
  }
  puts "spares after $stage: $found of $recorded, all fixed and do-not-touch"
}
