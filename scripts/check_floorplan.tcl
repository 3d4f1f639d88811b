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

# Level
# An ECO level patches the routed database of an earlier release (CHECK_BASE_DIR) and has no scan
# swap or stitch of its own. Its final database is judged, and utilization is that of the release.
# A level laid out by the stages in the outline of an earlier layout (CHECK_REFERENCE_DIR) is judged
# like release 1.0, and its final DEF keeps the outline and every pin of that layout. An ECO level
# keeps those of its release.
set base_dir [setting CHECK_BASE_DIR ""]
set reference_dir [setting CHECK_REFERENCE_DIR $base_dir]
set new_ports [setting CHECK_NEW_PORTS ""]
set new_flops [setting CHECK_NEW_FLOPS ""]
if {$base_dir eq ""} {
  set layout_db $result_dir/5_stitch.odb
  set scan_def $result_dir/3_scan.def
  set utilization_stage "after the scan swap"
  set required [list $scan_def $layout_db]
  if {$reference_dir ne ""} {
    lappend required $result_dir/9_final.def $reference_dir/9_final.def
  }
} else {
  set layout_db $result_dir/9_final.odb
  set scan_def $base_dir/3_scan.def
  set utilization_stage "after the scan swap of $base_dir"
  set base_def $base_dir/9_final.def
  set base_chain_report $base_dir/reports/scan_chains.rpt
  set required [list $scan_def $layout_db $result_dir/9_final.def $base_def $base_chain_report]
}
foreach file $required {
  if {![file exists $file]} {
    puts "FAIL files: $file is missing"
    exit 1
  }
}

# Utilization right after the scan swap, from that stage's DEF
read_libraries
read_db $layout_db
set dbu [[block] getDbUnitsPerMicron]
set used 0.0
set definition [open $scan_def]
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
# A level laid out anew in an earlier outline did not size that outline, so only its upper bound
# holds: fewer cells in the same core only leave more room. So does an ECO on such a level
# (CHECK_INHERITED_OUTLINE).
if {($base_dir eq "" && $reference_dir ne "") || [setting CHECK_INHERITED_OUTLINE 0]} {
  verdict utilization [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
    [format "%.4f %s in the outline of %s, at most %.2f" $utilization $utilization_stage $reference_dir \
      [expr {$target_utilization + $utilization_tolerance}]]
} else {
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.4f %s, target %.2f +/- %.2f" $utilization $utilization_stage $target_utilization $utilization_tolerance]
}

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

# Hold repair on the routed database strings a dozen buffers or more onto some scan paths
set buffer_depth 64

# Follows a net forward through buffers and inverters to the scan input it feeds
proc next_scan_flop {net} {
  set frontier [list $net]
  set found {}
  for {set depth 0} {$depth < $::buffer_depth && $frontier ne {}} {incr depth} {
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
  for {set depth 0} {$depth < $::buffer_depth && $frontier ne {}} {incr depth} {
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

# Spare flops are in no chain (spare_pattern, shared with the stitch), unless a metal-only fix has
# used one and taken its scan enable off the cluster's tie
proc is_tied_spare {inst} {
  if {![regexp -- $::spare_pattern [$inst getName]]} {
    return 0
  }
  set enable [[$inst findITerm SE] getNet]
  return [expr {$enable eq "NULL" || $enable eq "" || [regexp -- $::spare_pattern [$enable getName]]}]
}
set scan_total 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && ![is_tied_spare $inst]} {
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
  set members {}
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
    lappend members [$flop getName]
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
  set chain_members($chain) $members
  set chain_domain($chain) [lindex $domains 0]
  incr chained $length
  puts [format "chain %2d: %-8s %5d flops" $chain [lindex $domains 0] $length]
}
# An ECO level's chains are judged against its release's below (scan_growth)
foreach domain [expr {$base_dir eq "" ? [array names lengths] : {}}] {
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

# A level that takes an earlier layout's place keeps its chain length at every scan port
if {$base_dir eq "" && $reference_dir ne "" && [setting CHECK_CHAIN_LENGTHS 0]} {
  set length_report $reference_dir/reports/scan_chains.rpt
  set differ {}
  set read_lengths 0
  if {[catch {open $length_report} stream]} {
    lappend differ "no report $length_report"
  } else {
    while {[gets $stream line] >= 0} {
      if {[regexp {^(\d+)\s+\S+\s+(\d+)\s+\d+\s+\S+$} $line -> chain length]} {
        incr read_lengths
        set own [expr {[info exists chain_members($chain)] ? [llength $chain_members($chain)] : "none"}]
        if {$own ne $length} {
          lappend differ "chain $chain: $own, $length in the reference"
        }
      } elseif {[string trim $line] ne "" && ![regexp {^chain\s+domain} $line]} {
        lappend differ "unparsed line in $length_report: $line"
      }
    }
    close $stream
  }
  verdict chain_lengths [expr {$read_lengths == $scan_chain_count && [llength $differ] == 0}] \
    "$read_lengths chains in $length_report, [llength $differ] differ [lrange $differ 0 3]"
}

set plain {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]] && ![instance_matches $name $scan_excluded_instances]} {
    lappend plain $name
  }
}
verdict scan_coverage [expr {[llength $plain] == 0}] "[llength $plain] plain flops outside the clock controllers [lrange $plain 0 3]"

# Against an earlier layout
# Ports, outline, chains and wiring are compared with the files that its final stage wrote.
proc def_pins {file} {
  set stream [open $file]
  set units 0
  set in_pins 0
  set statement {}
  set pins {}
  while {[gets $stream line] >= 0} {
    if {!$in_pins} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      set in_pins [regexp {^PINS } $line]
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    append statement " " [string trim $line]
    if {![string match "*;" $statement]} {
      continue
    }
    set text $statement
    set statement {}
    if {[regexp {\+ USE (POWER|GROUND)} $text]} {
      continue
    }
    set number {(-?\d+)}
    if {$units == 0 || [regexp -all {\+ LAYER } $text] != 1 || ![regexp "^ - (\\S+) .*\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\).*\\+ (?:PLACED|FIXED) \\( $number $number \\) N ;\$" \
        $text -> name layer x0 y0 x1 y1 x y]} {
      close $stream
      error "unparsed pin in $file: [string range $text 0 160]"
    }
    set scale [expr {double([[block] getDbUnitsPerMicron]) / $units}]
    dict set pins $name [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
      expr {round($value * $scale)}
    }]]
  }
  close $stream
  if {!$in_pins} {
    error "no PINS section in $file"
  }
  return $pins
}

proc port_shape {bterm} {
  set shape {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shape
}

# Layers of the regular nets' wiring, with the number of segments on each
proc def_wire_layers {file} {
  set stream [open $file]
  set in_nets 0
  set layers {}
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\w+)} $line] {
      dict incr layers $layer
    }
  }
  close $stream
  return $layers
}

# Instances of a register: its name, alone or followed by a bit index or the cell suffix
proc register_instances {names register} {
  set quoted [regsub -all {[][\\$.*+?(){}^|]} $register {\\&}]
  return [lsearch -all -inline -regexp $names "^$quoted\(\\$|\\\\?\\\[|\$\)"]
}

proc def_die {file} {
  set stream [open $file]
  set units 0
  set die {}
  while {[gets $stream line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      break
    }
  }
  close $stream
  if {$units == 0 || $die eq {}} {
    error "no units or rectangular die area in $file"
  }
  set scale [expr {double([[block] getDbUnitsPerMicron]) / $units}]
  return [lmap value $die { expr {round($value * $scale)} }]
}

set scan_changed {}
set base_pins {}
if {$reference_dir ne ""} {
  set reference_def $reference_dir/9_final.def

  # Ports: those of an ECO level's database, or of the final DEF of a level laid out anew
  set ports_now {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set ports_now [$bterm getName] [port_shape $bterm]
    }
  }
  if {[catch {
    set base_pins [def_pins $reference_def]
    if {$base_dir eq ""} {
      set ports_now [def_pins $result_dir/9_final.def]
    }
  } problem]} {
    verdict ports_added 0 $problem
    set base_pins {}
  } else {
    set added {}
    set removed {}
    set changed {}
    dict for {port shape} $base_pins {
      if {![dict exists $ports_now $port]} {
        lappend removed $port
      } elseif {[dict get $ports_now $port] ne $shape} {
        if {[string match scan_* $port]} {
          lappend scan_changed "$port ([dict get $ports_now $port] in place of $shape)"
        } else {
          lappend changed "$port ([dict get $ports_now $port] in place of $shape)"
        }
      }
    }
    foreach port [dict keys $ports_now] {
      if {![dict exists $base_pins $port]} {
        lappend added $port
      }
    }
    verdict ports_added [expr {[lsort $added] eq [lsort $new_ports] && [llength $removed] == 0}] \
      "added {[lsort $added]}, expected {[lsort $new_ports]}, [llength $removed] ports of $reference_dir gone [lrange $removed 0 4]"
    verdict ports_kept [expr {[llength $changed] == 0}] \
      "[llength $changed] of [dict size $base_pins] ports of $reference_dir moved or on another layer [lrange $changed 0 2]"
  }

  # Outline
  set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[catch {def_die $reference_def} die_before]} {
    verdict outline 0 $die_before
  } else {
    verdict outline [expr {$die_now eq $die_before}] [format "die %s um, %s um in %s" \
      [join [lmap value $die_now { format %.3f [microns $value] }] " "] \
      [join [lmap value $die_before { format %.3f [microns $value] }] " "] $reference_dir]
  }
}

if {$base_dir ne ""} {
  # New ports: edge, layer and place among the release's ports of the same rule
  foreach port $new_ports {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
      verdict new_port_$port 0 "no port $port"
      continue
    }
    set pattern {}
    set want {}
    foreach {rule side} $rules {
      if {[string match $rule $port]} {
        set pattern $rule
        set want $side
        break
      }
    }
    set side [port_side $bterm]
    set along [expr {$want in {west east} ? "y" : "x"}]
    set want_layer [expr {$want in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set shape [port_shape $bterm]
    set layers [lsort -unique [lmap {layer x0 y0 x1 y1} $shape { set layer }]]
    set box [$bterm getBBox]
    set centre [expr {$along eq "y" ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]

    set neighbours {}
    dict for {other other_shape} $base_pins {
      if {$pattern ne {} && [string match $pattern $other]} {
        lassign $other_shape - x0 y0 x1 y1
        lappend neighbours [expr {$along eq "y" ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
      }
    }
    set neighbours [lsort -real $neighbours]
    set among 0
    set span "no release port matches $pattern"
    if {[llength $neighbours] > 1} {
      set low [lindex $neighbours 0]
      set high [lindex $neighbours end]
      set pitch [expr {($high - $low) / ([llength $neighbours] - 1)}]
      set among [expr {$centre >= $low - $pitch && $centre <= $high + $pitch}]
      set span [format "%s pins of the release from %.3f to %.3f um, pitch %.3f um" $pattern \
        [microns $low] [microns $high] [microns $pitch]]
    }

    # A pin may not overlap or touch another one on its layer
    set touching {}
    foreach other [[block] getBTerms] {
      if {$other eq $bterm || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      foreach {layer x0 y0 x1 y1} [port_shape $other] {
        foreach {own_layer own_x0 own_y0 own_x1 own_y1} $shape {
          if {$layer eq $own_layer && $x0 <= $own_x1 && $x1 >= $own_x0 && $y0 <= $own_y1 && $y1 >= $own_y0} {
            lappend touching [$other getName]
          }
        }
      }
    }
    set ok [expr {$want ne {} && $side eq $want && $layers eq [list $want_layer] && $among && [llength $touching] == 0}]
    verdict new_port_$port $ok [format "%s edge on %s at %s %.3f um (want %s on %s), %s, %d pins touching %s" \
      $side [join $layers ,] $along [microns $centre] [expr {$want eq {} ? "a rule" : $want}] $want_layer $span \
      [llength $touching] [lrange $touching 0 3]]
  }
}

# Wiring stays on the earlier layout's layers and below the top signal layer
if {$reference_dir ne ""} {
  set top_level [[[[ord::get_db] getTech] findLayer $max_signal_layer] getRoutingLevel]
  set level_layers [def_wire_layers $result_dir/9_final.def]
  set base_layers [def_wire_layers $reference_def]
  set foreign {}
  foreach layer [dict keys $level_layers] {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    if {![dict exists $base_layers $layer] || $tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
      lappend foreign $layer
    }
  }
  verdict routed_layers [expr {[dict size $level_layers] > 0 && [llength $foreign] == 0}] \
    "signal wiring on [lsort [dict keys $level_layers]], $reference_dir on [lsort [dict keys $base_layers]], top signal $max_signal_layer, other layers: $foreign"
}

if {$base_dir ne ""} {
  # Chains against the release's stitch report
  set report_problems {}
  set stream [open $base_chain_report]
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq "" || [regexp {^chain\s+domain} $line]} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)$} $line -> chain domain length falling last_name]} {
      lappend report_problems "unparsed line in $base_chain_report: $line"
      continue
    }
    set base_length($chain) $length
    set base_last($chain) $last_name
  }
  close $stream

  set flop_names {}
  foreach inst [[block] getInsts] {
    lappend flop_names [$inst getName]
  }
  set added_flops {}
  foreach register $new_flops {
    set found [register_instances $flop_names $register]
    if {$found eq {}} {
      lappend report_problems "no instance of $register"
    }
    lappend added_flops {*}$found
  }

  set grown {}
  set ends {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {![info exists base_length($chain)]} {
      lappend report_problems "chain $chain is not in $base_chain_report"
      continue
    }
    if {![info exists chain_members($chain)]} {
      lappend report_problems "chain $chain was not traced"
      continue
    }
    set members $chain_members($chain)
    if {[llength $members] != $base_length($chain)} {
      lappend grown $chain
    }
    if {[lindex $members end] ne $base_last($chain)} {
      lappend ends "chain $chain ends on [lindex $members end], in the release on $base_last($chain)"
    }
  }
  set growth_ok [expr {[llength $report_problems] == 0}]
  set detail {}
  if {[llength $added_flops] == 0} {
    set growth_ok [expr {$growth_ok && [llength $grown] == 0}]
    set detail "no new flop named, [llength $grown] chains of another length [lrange $grown 0 3]"
  } elseif {[llength $grown] != 1} {
    set growth_ok 0
    set detail "[llength $grown] chains of another length than in the release {[lmap chain $grown {
      string cat $chain: [llength $chain_members($chain)]/$base_length($chain)
    }]}"
  } else {
    set chain [lindex $grown 0]
    set members $chain_members($chain)
    set growth [expr {[llength $members] - $base_length($chain)}]
    set places {}
    foreach flop $added_flops {
      set index [lsearch -exact $members $flop]
      if {$index <= 0 || $index >= [llength $members] - 1} {
        set growth_ok 0
      }
      lappend places "$flop at [expr {$index < 0 ? {none} : $index + 1}]"
    }
    if {$growth != [llength $added_flops]} {
      set growth_ok 0
    }
    set detail "chain $chain ($chain_domain($chain)) holds [llength $members] flops against $base_length($chain) in the release,\
      [llength $added_flops] new: [join $places {, }]; the others unchanged"
  }
  verdict scan_growth $growth_ok "$detail [join [lrange $report_problems 0 3] {; }]"
  verdict scan_ports [expr {[llength $scan_changed] == 0 && [llength $ends] == 0 && [dict size $base_pins] > 0}] \
    "[llength $scan_changed] scan ports moved [lrange $scan_changed 0 1], [llength $ends] chains end elsewhere [lrange $ends 0 1]"
} elseif {$reference_dir ne ""} {
  verdict scan_ports [expr {[llength $scan_changed] == 0 && [dict size $base_pins] > 0}] \
    "[llength $scan_changed] scan ports moved against $reference_dir [lrange $scan_changed 0 1]"
}

if {$failures > 0} {
  puts "FAIL floorplan check: $failures failed"
  exit 1
}
puts "PASS floorplan check"
exit 0
