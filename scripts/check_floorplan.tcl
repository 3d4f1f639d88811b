# Floorplan and scan targets of the placed design and the layout settings
source flow/settings.tcl
source flow/common.tcl

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

foreach file {3_scan.def 5_stitch.odb} {
  if {![file exists $result_dir/$file]} {
    puts "FAIL files: $result_dir/$file is missing"
    exit 1
  }
}

# Utilization right after the scan swap, from that stage's DEF
read_libraries
read_db $result_dir/5_stitch.odb
set dbu [[block] getDbUnitsPerMicron]
set used 0.0
set definition [open $result_dir/3_scan.def]
set in_components 0
while {[gets $definition line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [find_master $master_name]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE}} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $definition
set core [[block] getCoreArea]
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.4f after the scan swap, target %.2f +/- %.2f" $utilization $target_utilization $utilization_tolerance]

# Placed design
set die [[block] getDieArea]
set core [[block] getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict aspect [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, height over width %.3f, target %.2f +/- %.2f" \
    [microns [$die dx]] [microns [$die dy]] $aspect $aspect_ratio $aspect_tolerance]

set unplaced 0
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances without a place"

# Macros: column, bands, orientation and pin faces
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 2 * [llength $lanes]}] "[llength $macros] macros"

proc pin_face {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {abs([$pin_box xMin] - [$box xMin]) < abs([$box xMax] - [$pin_box xMax])} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  }
  if {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

set band_height [expr {double([$core dy]) / [llength $lanes]}]
set column_target [expr {[$core xMin] + $macro_column_at * [$core dx]}]
set band 0
foreach lane $lanes {
  set band_top [expr {[$core yMax] - $band * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  foreach {kind pattern face orientation} [list table $table_macro_pattern west $table_orientation \
      statistics $statistics_macro_pattern east $statistics_orientation] {
    set regex "^[format $pattern $lane]"
    set found {}
    foreach inst $macros {
      if {[regexp -- $regex [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      verdict "macro_$kind\_$lane" 0 "[llength $found] macros match $regex"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set in_band [expr {$centre_y > $band_bottom && $centre_y < $band_top}]
    set at_column [expr {abs(($kind eq "table" ? [$box xMax] : [$box xMin]) - $column_target) <= 0.05 * [$core dx]}]
    set actual_face [pin_face $inst]
    verdict "macro_$kind\_$lane" [expr {$in_band && $at_column && $actual_face eq $face && [$inst getOrient] eq $orientation}] \
      [format "%s at (%.2f, %.2f) %s, pins face %s (want %s, %s, band %d, column at %.1f um)" [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $actual_face $face $orientation $band [microns $column_target]]
  }
  incr band
}

# Keep-outs: no cell and no row within the halo of a macro
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu) + 1}]
  set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu) - 1}]
  set y0 [expr {[$box yMin] - round($macro_halo_y * $dbu) + 1}]
  set y1 [expr {[$box yMax] + round($macro_halo_y * $dbu) - 1}]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      lappend intruders [$row getName]
    }
  }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells or rows within ${macro_halo_x} x ${macro_halo_y} um of a macro [lrange $intruders 0 4]"

# Pin sides and spans
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die [[block] getDieArea]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side {}
  set best 1e18
  foreach {name distance} $distances {
    if {$distance < $best} {
      set best $distance
      set side $name
    }
  }
  return $side
}

set rules {
  cnv_* west  adc_clk west  adc_rst_n west  agc_* west
  m_axis_* east  s_axil_* east  dsp_clk east  dsp_rst_n east  axi_clk east  axi_rst_n east
  scan_* south
}
set wrong {}
set layers_above {}
set mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  set want {}
  foreach {pattern side} $rules {
    if {[string match $pattern $port]} {
      set want $side
      break
    }
  }
  set side [port_side $bterm]
  set centre_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0}]
  if {$want eq {} || $side ne $want} {
    lappend wrong "$port ($side)"
  } elseif {[regexp {^cnv_count_([a-z]+)} $port -> lane]} {
    set band [lsearch -exact $lanes $lane]
    set band_top [expr {[$core yMax] - $band * $band_height}]
    if {$centre_y > $band_top || $centre_y < $band_top - $band_height} {
      lappend wrong "$port (outside band $lane)"
    }
  } elseif {[string match cnv_dither_* $port] || [string match agc_* $port] || $port in {adc_clk adc_rst_n}} {
    if {abs($centre_y - $mid_y) > $mid_group_height / 2 * $dbu + 1} {
      lappend wrong "$port (not at mid-height)"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $max_signal_layer] getRoutingLevel]} {
        lappend layers_above $port
      }
    }
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge or span [lrange $wrong 0 5]"

# Routing layers
set tech [[ord::get_db] getTech]
set settings_ok [expr {$max_signal_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7" && $supply_layers eq {M8 M9}}]
verdict layer_settings $settings_ok "signals $signal_layers, clocks $clock_layers, top signal $max_signal_layer, supply $supply_layers"
verdict pin_layers [expr {[llength $layers_above] == 0}] "[llength $layers_above] ports above $max_signal_layer"

set strap_layers {}
set wide_gaps {}
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  set m9_centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getWireShapeType] eq "FOLLOWPIN" || $layer in {M1 M2}} {
        if {$layer ni {M1 M2}} {
          lappend strap_layers $layer
        }
        continue
      }
      # Stacks leave small landing pads on the layers between
      set length [expr {max([$box dx], [$box dy])}]
      if {$layer ni $supply_layers && $length > $macro_strap_width * $dbu} {
        lappend strap_layers $layer
      }
      if {$layer eq "M9" && [$box dy] > [$core dy] / 2} {
        lappend m9_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set m9_centres [lsort -integer -unique $m9_centres]
  set previous [$core xMin]
  foreach centre [concat $m9_centres [$core xMax]] {
    if {$centre - $previous > $max_strap_spacing * $dbu} {
      lappend wide_gaps [format "%s %.1f um" $net_name [microns [expr {$centre - $previous}]]]
    }
    set previous $centre
  }
}
verdict supply_layers [expr {[llength $strap_layers] == 0}] "supply wires other than rails and via stacks on: [lsort -unique $strap_layers]"
verdict m9_spacing [expr {[llength $wide_gaps] == 0}] "M9 straps of one net more than $max_strap_spacing um apart: [lrange $wide_gaps 0 3]"

# Scan chains
proc scan_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Follows a net forward through buffers and inverters to the scan input it feeds
proc next_scan_flop {net} {
  set frontier [list $net]
  set found {}
  for {set depth 0} {$depth < 8 && $frontier ne {}} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      lappend found {*}[scan_input_loads $current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer_or_inverter [[$inst getMaster] getName]]} {
          lappend next_frontier [[output_iterm $inst] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  if {[llength $found] > 1} {
    error "net [$net getName] feeds [llength $found] scan inputs"
  }
  return [expr {$found eq {} ? "NULL" : [lindex $found 0]}]
}

proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && $frontier ne {}} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer_or_inverter [[$inst getMaster] getName]]} {
          lappend next_frontier [[output_iterm $inst] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  return 0
}

set scan_total 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set chained 0
set problems {}
array set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [[block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing or open"
    continue
  }
  if {[catch {next_scan_flop [$bterm getNet]} flop]} {
    lappend problems $flop
    set flop NULL
  }
  set domains {}
  set seen_rising 0
  set order_ok 1
  set length 0
  set last NULL
  while {$flop ne "NULL" && $length <= $scan_total} {
    lassign [flop_clocking $flop] domain falling
    lappend domains $domain
    if {$falling && $seen_rising} {
      set order_ok 0
    }
    if {!$falling} {
      set seen_rising 1
    }
    incr length
    set last $flop
    if {[catch {next_scan_flop [[$flop findITerm QN] getNet]} flop]} {
      lappend problems $flop
      set flop NULL
    }
  }
  set domains [lsort -unique $domains]
  if {$last eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend problems "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[llength $domains] != 1} {
    lappend problems "chain $chain spans domains {$domains}"
  }
  if {!$order_ok} {
    lappend problems "chain $chain has a falling-edge flop after a rising-edge one"
  }
  if {$last ne "NULL" && [llength $domains] == 1} {
    set data_net [[$last findITerm D] getNet]
    set driver [net_driver $data_net]
    while {$driver ne "NULL" && ![string match "*dbBTerm*" $driver] && [is_buffer_or_inverter [[[$driver getInst] getMaster] getName]]} {
      set driver [net_driver [[lindex [input_iterms [$driver getInst]] 0] getNet]]
    }
    if {$driver ne "NULL" && ![string match "*dbBTerm*" $driver] && [is_scan_flop [[[$driver getInst] getMaster] getName]]} {
      set source [flop_clocking [$driver getInst]]
      if {$source ne {} && [lindex $source 0] ne [lindex $domains 0]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  lappend lengths([lindex $domains 0]) $length
  incr chained $length
  puts [format "chain %2d: %-8s %5d flops" $chain [lindex $domains 0] $length]
}
foreach domain [array names lengths] {
  set sorted [lsort -integer $lengths($domain)]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    lappend problems "chains of $domain range from [lindex $sorted 0] to [lindex $sorted end] flops"
  }
}
if {$chained != $scan_total} {
  lappend problems "$chained of $scan_total scan flops on a chain"
}
verdict scan_chains [expr {[llength $problems] == 0}] \
  "$scan_chain_count chains, $chained of $scan_total scan flops; [join [lrange $problems 0 5] {; }]"

set plain {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]] && ![instance_matches $name $scan_excluded_instances]} {
    lappend plain $name
  }
}
verdict scan_coverage [expr {[llength $plain] == 0}] "[llength $plain] plain flops outside the clock controllers [lrange $plain 0 3]"

if {$failures > 0} {
  puts "FAIL floorplan check: $failures failed"
  exit 1
}
puts "PASS floorplan check"
exit 0
