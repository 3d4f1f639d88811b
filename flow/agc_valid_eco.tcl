# Release 1.1 ECO: agc_valid on the routed release 1.0 layout
source flow/settings.tcl
source flow/common.tcl

set start_db   [setting ECO_START_DB build/rancagua_adc/9_final.odb]
set cone_file  [setting ECO_CONE build/eco/cone.tcl]
set new_port   agc_valid
set port_group {agc_*}
set neighbour_flops {^u_split_pair_[iq]\.agc_out}
set name_prefix eco1_
source $cone_file

read_libraries
read_db $start_db
set dbu [[block] getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set report [open [stage_report agc_valid_eco.rpt] w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Start state of every cell, to prove afterwards that none moved
array set start_place {}
foreach inst [[block] getInsts] {
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
read_parasitics_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# New port
# A free M4 track among the agc pins, nearest the agc output flops. A track counts as free
# when it keeps at least min_pin_distance from every pin on the edge.
set min_pin_distance [expr {round(0.192 * $dbu)}]
set group_pins {}
set edge_pins {}
set template_box ""
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] > [[[block] getDieArea] xMin]} {
        continue
      }
      lappend edge_pins [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match $port_group [$bterm getName]]} {
        lappend group_pins [expr {([$box yMin] + [$box yMax]) / 2}]
        set template_box $box
        set template_status [$bpin getPlacementStatus]
      }
    }
  }
}
set pin_layer [$template_box getTechLayer]
if {[$pin_layer getName] ne $pin_layer_horizontal} {
  error "agc pins are on [$pin_layer getName], not $pin_layer_horizontal"
}

set flop_ys {}
foreach inst [[block] getInsts] {
  if {[regexp $neighbour_flops [$inst getName]]} {
    lappend flop_ys [expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2}]
  }
}
set flop_y [expr {round(([tcl::mathop::+ {*}$flop_ys]) / double([llength $flop_ys]))}]

set grid [[block] findTrackGrid $pin_layer]
set group_low  [tcl::mathfunc::min {*}$group_pins]
set group_high [tcl::mathfunc::max {*}$group_pins]
set pin_y ""
foreach track [$grid getGridY] {
  if {$track < $group_low || $track > $group_high} {
    continue
  }
  set clear 1
  foreach y $edge_pins {
    if {abs($track - $y) < $min_pin_distance} {
      set clear 0
      break
    }
  }
  if {$clear && ($pin_y eq "" || abs($track - $flop_y) < abs($pin_y - $flop_y))} {
    set pin_y $track
  }
}
if {$pin_y eq ""} {
  error "no free $pin_layer_horizontal track among the $port_group pins"
}

set port_net [odb::dbNet_create [block] $new_port]
set port [odb::dbBTerm_create $port_net $new_port]
$port setIoType OUTPUT
$port setSigType SIGNAL
set pin [odb::dbBPin_create $port]
set half_height [expr {([$template_box yMax] - [$template_box yMin]) / 2}]
odb::dbBox_create $pin $pin_layer [$template_box xMin] [expr {$pin_y - $half_height}] \
  [$template_box xMax] [expr {$pin_y + $half_height}]
$pin setPlacementStatus $template_status
note "port $new_port on [$pin_layer getName] at x [microns [$template_box xMin]]-[microns [$template_box xMax]], y [microns $pin_y]; agc flops centred at y [microns $flop_y]"

# Scan neighbours
# The new flop joins the chain between two agc output flops that share a clock leaf, N1 and N2.
# Of those pairs, N2 is the one nearest the new pin. The net that fed N2's scan input
# (through any hold buffers behind N1) now feeds the new flop, and the new flop feeds N2.
proc scan_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_scan_flop [[$inst getMaster] getName]]} {
        return $inst
      }
      set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      return [scan_source [$input getNet]]
    }
  }
  return NULL
}

set successor ""
foreach inst [[block] getInsts] {
  if {![regexp $neighbour_flops [$inst getName]]} {
    continue
  }
  set predecessor [scan_source [[$inst findITerm SI] getNet]]
  if {$predecessor eq "NULL" || ![regexp $neighbour_flops [$predecessor getName]]} {
    continue
  }
  if {[[$predecessor findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($y - $pin_y) + abs($x - [$template_box xMax])}]
  if {$successor eq "" || $distance < $best_distance} {
    set successor $inst
    set best_distance $distance
    set chain_predecessor $predecessor
  }
}
if {$successor eq ""} {
  error "no two agc output flops follow each other on one clock leaf"
}
set leaf_net [[$successor findITerm CLK] getNet]
set scan_net [[$successor findITerm SI] getNet]
set enable_net [[$successor findITerm SE] getNet]
note "scan: between [$chain_predecessor getName] and [$successor getName], clock leaf [$leaf_net getName]"

# Cells of the cone
# Registers keep their names, gates and nets take the prefix. The cone's flop becomes its SLVT
# scan twin, as the other output flops did in the scan swap.
array set net_map {}
foreach leaf $cone_leaves {
  lassign $leaf cone_net inst_name pin_name
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "register $inst_name of the cone is not in the start design"
  }
  set net_map($cone_net) [[$inst findITerm $pin_name] getNet]
}
set net_map($new_port) $port_net

set new_cells {}
set new_nets {}
foreach cell $cone_cells {
  lassign $cell cell_name master_name connections
  if {$cell_name in $cone_registers} {
    lassign [scan_twin $master_name] twin_name inverted
    if {$inverted} {
      error "$master_name has Q; its twin would need an inverter"
    }
    set master_name [with_flavor $twin_name SL]
    set inst_name $cell_name
  } else {
    set inst_name $name_prefix$cell_name
  }
  if {[[block] findInst $inst_name] ne "NULL"} {
    error "instance $inst_name exists already"
  }
  set inst [odb::dbInst_create [block] [find_master $master_name] $inst_name]
  lappend new_cells $inst
  foreach {pin_name cone_net} $connections {
    if {![info exists net_map($cone_net)]} {
      set net_map($cone_net) [odb::dbNet_create [block] $name_prefix$cone_net]
      lappend new_nets $net_map($cone_net)
    }
    [$inst findITerm $pin_name] connect $net_map($cone_net)
  }
}

set flop [[block] findInst [lindex $cone_registers 0]]
[$flop findITerm CLK] connect $leaf_net
[$flop findITerm SE] connect $enable_net
[$successor findITerm SI] disconnect
[$flop findITerm SI] connect $scan_net
[$successor findITerm SI] connect [[$flop findITerm QN] getNet]

# Output buffer, of the kind that drives the agc pins
array set buffer_count {}
foreach bterm [[block] getBTerms] {
  if {[string match $port_group [$bterm getName]] && [$bterm getName] ne $new_port} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        incr buffer_count([[[$iterm getInst] getMaster] getName])
      }
    }
  }
}
set buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get buffer_count]] 0]
set port_driver_net [odb::dbNet_create [block] ${name_prefix}${new_port}_buffered]
lappend new_nets $port_driver_net
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver_iterm $iterm
  }
}
$driver_iterm disconnect
$driver_iterm connect $port_driver_net
set output_buffer [odb::dbInst_create [block] [find_master $buffer_master] ${name_prefix}output_$new_port]
[$output_buffer findITerm A] connect $port_driver_net
[$output_buffer findITerm Y] connect $port_net
lappend new_cells $output_buffer
global_connect

# Window
# Fill and decap go only inside a window of whole rows beside the successor, grown on the
# port side until it frees 1.5 times the new cells' width.
set needed 0
foreach inst $new_cells {
  incr needed [[$inst getMaster] getWidth]
}
set needed [expr {round(1.5 * $needed)}]
set core [[block] getCoreArea]
lassign [$successor getLocation] successor_x successor_y
set row_height [[$successor getMaster] getHeight]
set fill_masters [lmap name $fill_cells {find_master $name}]

proc window_fill {x_low y_low x_high y_high} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
      lappend found $inst
    }
  }
  return $found
}

set y_low  [expr {$successor_y - $row_height}]
set y_high [expr {$successor_y + 2 * $row_height}]
set x_low  [$core xMin]
set width  [expr {round(2.0 * $dbu)}]
while 1 {
  set x_high [expr {min([$core xMax], $successor_x + $width)}]
  set freed 0
  set window_cells [window_fill $x_low $y_low $x_high $y_high]
  foreach inst $window_cells {
    incr freed [[$inst getMaster] getWidth]
  }
  if {$freed >= $needed} {
    break
  }
  if {$x_high >= [$core xMax]} {
    error "no room for the new cells beside [$successor getName]"
  }
  incr width [expr {round(1.0 * $dbu)}]
}
set removed_fill {}
foreach inst $window_cells {
  lappend removed_fill "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
note "window x [microns $x_low]-[microns $x_high], y [microns $y_low]-[microns $y_high]: removed [llength $removed_fill] fill and decap cells, [microns $freed] um of row for [microns $needed] um needed"
foreach line $removed_fill {
  puts $report "removed $line"
}

# Placement of the new cells
# Every other cell is locked, so that legalization moves only the new ones into the window.
set region [[block] findRegion port_cells]
set group [[block] findGroup port_cells]
set held {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set centre_x [expr {($x_low + $x_high) / 2}]
set centre_y [expr {$successor_y}]
foreach inst $new_cells {
  $inst setLocation $centre_x $centre_y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  set box [$inst getBBox]
  if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} {
    error "[$inst getName] was placed outside the window at [microns [$box xMin]] [microns [$box yMin]]"
  }
  note [format "placed %-36s %-24s at %s %s" [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}

# Timing
read_constraints 1
estimate_parasitics -placement

# Hold on the new nets only
# Each endpoint of the edit whose hold slack at the fast corner falls below the flow's margin
# gets a buffer in front of it, of the kind that the flow's own hold repair used most.
array set hold_count {}
foreach inst [[block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count([[$inst getMaster] getName])
  }
}
set hold_buffer_master [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get hold_count]] 0]
set hold_pins [list [$flop findITerm D] [$flop findITerm SI] [$successor findITerm SI]]
set hold_index 0
foreach iterm $hold_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set sta_pin [get_pins $pin_name]
  set path [find_timing_paths -path_delay min -to $sta_pin -corner fast]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "INF"}]
  note "hold at $pin_name before repair: $slack ps"
  while {$slack ne "INF" && $slack < $hold_margin && $hold_index < 8} {
    insert_buffer -buffer_cell $hold_buffer_master -load_pins $sta_pin \
      -buffer_name ${name_prefix}hold$hold_index -net_name ${name_prefix}hold_net$hold_index
    set buffer ""
    foreach inst [[block] getInsts] {
      if {![info exists start_place([$inst getName])] && [lsearch -exact $new_cells $inst] < 0} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      error "no hold buffer was inserted at $pin_name"
    }
    set driver_net [[$buffer findITerm Y] getNet]
    lappend new_nets $driver_net
    incr hold_index
    lappend new_cells $buffer
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    foreach inst $held {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    estimate_parasitics -placement
    set path [find_timing_paths -path_delay min -to $sta_pin -corner fast]
    set slack [get_property [lindex $path 0] slack]
    note "hold at $pin_name after [$buffer getName]: $slack ps"
  }
}

# Nothing else moved
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)]} {
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $start_place($name)} {
      error "$name moved or changed from $start_place($name)"
    }
  }
}

# Routing of the changed nets
# Existing nets that gained or lost a pin lose their wires and are routed again with the new ones.
set changed_nets [list $leaf_net $scan_net $enable_net $port_net]
foreach leaf $cone_leaves {
  lappend changed_nets $net_map([lindex $leaf 0])
}
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net [lsort -unique $changed_nets] {
  note "rerouted [$net getName]"
}
foreach net $new_nets {
  note "new net [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc [stage_report agc_valid_eco_drc.rpt] -droute_end_iter 64 -verbose 0

# Fill again, only where the window left gaps
filler_placement -prefix ${name_prefix}FILLER_ $fill_cells
global_connect
check_placement
foreach inst [[block] getInsts] {
  if {![info exists start_place([$inst getName])]} {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
}

# Checks and views, as in the final stage of release 1.0
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file [stage_report final_antenna.rpt]
report_design_area > [stage_report final.rpt]
save_stage 9_final
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $result_dir/$design_name.v
write_sdc $result_dir/$design_name.sdc
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/$design_name.spef
# Timing reads the estimate until the extracted parasitics are loaded into each corner
foreach corner $corners {
  read_spef -corner $corner $result_dir/$design_name.spef
}

foreach iterm [list [$flop findITerm D] [$flop findITerm SI] [$successor findITerm SI]] {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set path [find_timing_paths -path_delay min -to [get_pins $pin_name] -corner fast]
  note "hold at $pin_name, extracted: [get_property [lindex $path 0] slack] ps"
}
foreach corner {slow fast} {
  set path [find_timing_paths -path_delay max -to [get_ports $new_port] -corner $corner]
  note "setup at $new_port, extracted, $corner: [get_property [lindex $path 0] slack] ps"
}

# Scan chain report
# Release 1.0's report with the chain that now holds the new flop one longer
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
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [scan_next [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set step [list flop $flop]
set walked 0
while {[lindex $step 0] eq "flop" && $walked < 100000} {
  set step [scan_next [[[lindex $step 1] findITerm QN] getNet]]
  incr walked
}
if {[lindex $step 0] ne "port"} {
  error "the chain through [$flop getName] reaches no scan_out port"
}
set grown_chain [lindex $step 1]
set start_report [open [file dirname $start_db]/reports/scan_chains.rpt]
set chain_report [open [stage_report scan_chains.rpt] w]
foreach line [split [string trimright [read $start_report] "\n"] "\n"] {
  if {[regexp {^([0-9]+)(\s+\S+\s+)([0-9]+)(.*)$} $line -> chain middle flops rest] && $chain == $grown_chain} {
    set line "$chain$middle[expr {$flops + 1}]$rest"
  }
  puts $chain_report $line
}
close $start_report
close $chain_report
note "scan: chain $grown_chain grows by one flop, $walked flops from the new one to scan_out\[$grown_chain\]"
close $report
