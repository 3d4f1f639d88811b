# Floorplan: outline from the netlist's area, macro column, pins, taps
source flow/settings.tcl
source flow/common.tcl

read_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $netlist_file
link_design $design_name
read_constraints
read_parasitics_setup

# Area after the scan swap
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[scan_candidate $inst]} {
    set twin [find_master [lindex [scan_twin [$master getName]] 0]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    incr swapped
  }
  set cell_area [expr {$cell_area + $area}]
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area * 1e6 / ($dbu * $dbu)}]
set macro_area [expr {$macro_area * 1e6 / ($dbu * $dbu)}]

# Outline
# The die is 1.3 times as tall as wide. The core sits a fixed margin inside it and
# holds the cells and macros at the target utilization.
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {$floorplan_start ne ""} {
  # A grade keeps the outline and pins of the release it follows, read from that release's DEF
  source $floorplan_start
  lassign $start_die die_x0 die_y0 die_width die_height
  lassign $start_core core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
} else {
  set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
  set m $core_margin
  set a $aspect_ratio
  set die_width [expr {(2*$m*($a + 1) + sqrt(4*$m*$m*($a + 1)*($a + 1) - 4*$a*(4*$m*$m - $core_target))) / (2*$a)}]
  set core_width  [expr {round(($die_width - 2*$m) / $site_width) * $site_width}]
  set core_height [expr {round(($a*$die_width - 2*$m) / $row_height) * $row_height}]
  set margin_x [expr {round($m / $site_width) * $site_width}]
  set margin_y [expr {round($m / $row_height) * $row_height}]
  set die_width  [expr {$core_width + 2*$margin_x}]
  set die_height [expr {$core_height + 2*$margin_y}]
  set core_x0 $margin_x
  set core_y0 $margin_y
  set core_x1 [expr {$margin_x + $core_width}]
  set core_y1 [expr {$margin_y + $core_height}]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2 after the swap of %d flops, macros %.1f um2" $cell_area $swapped $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $core_width $core_height $die_width $die_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro column
# Each band holds one lane. The table macro faces west toward its correction logic,
# the statistics macro stands against it, mirrored, and faces east.
set band_height [expr {$core_height / [llength $lanes]}]
set macro_master_db [find_master $macro_master]
set macro_width  [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set column_x [expr {$core_x0 + round($macro_column_at * $core_width / $site_width) * $site_width}]

proc find_lane_macro {pattern lane} {
  set regex "^[format $pattern $lane]"
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $regex [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $regex, found [llength $found]"
  }
  return [lindex $found 0]
}

set band 0
foreach lane $lanes {
  set band_top [expr {$core_y1 - $band * $band_height}]
  set macro_y [expr {$band_top - $band_height / 2 - $macro_height / 2}]
  set macro_y [expr {$core_y0 + round(($macro_y - $core_y0) / $row_height) * $row_height}]
  set table [find_lane_macro $table_macro_pattern $lane]
  set statistics [find_lane_macro $statistics_macro_pattern $lane]
  place_macro -macro_name [$table getName] -orientation $table_orientation \
    -location [list [expr {$column_x - $macro_width}] $macro_y]
  place_macro -macro_name [$statistics getName] -orientation $statistics_orientation \
    -location [list $column_x $macro_y]
  $table setPlacementStatus FIRM
  $statistics setPlacementStatus FIRM
  set band_bottom($lane) [expr {$band_top - $band_height}]
  set band_top_of($lane) $band_top
  incr band
}

# Pins
proc track_position {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc ports_matching {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
  return $ports
}

# Spreads ports evenly over one span of an edge, in the given order
proc spread_pins {ports edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west - east {
        set y [track_position $position 0.012 0.048]
        set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
        place_pin -pin_name $port -layer $::pin_layer_horizontal -location [list $x $y] \
          -pin_size {0.240 0.024} -force_to_die_boundary
      }
      south - north {
        set x [track_position $position 0.012 0.048]
        set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
        place_pin -pin_name $port -layer $::pin_layer_vertical -location [list $x $y] \
          -pin_size {0.024 0.240} -force_to_die_boundary
      }
    }
    incr index
  }
}

if {$floorplan_start ne ""} {
  set tech [[ord::get_db] getTech]
  foreach pin $start_pins {
    lassign $pin port layer x0 y0 x1 y1
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "port $port of the start DEF is not in the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
  puts "floorplan: [llength $start_pins] pins from $floorplan_start"
} else {
  # Converter and tap pins, west
  set mid_y [expr {($core_y0 + $core_y1) / 2}]
  set mid_low  [expr {$mid_y - $mid_group_height / 2}]
  set mid_high [expr {$mid_y + $mid_group_height / 2}]
  foreach lane $lanes {
    set from [expr {max($band_bottom($lane), $core_y0) + $pin_edge_margin}]
    set to   [expr {min($band_top_of($lane), $core_y1) - $pin_edge_margin}]
    if {$from < $mid_high && $to > $mid_high} {
      set from $mid_high
    }
    if {$to > $mid_low && $from < $mid_low} {
      set to $mid_low
    }
    spread_pins [ports_matching [list "cnv_count_${lane}*"]] west $from $to
  }
  set west_upper [ports_matching {cnv_dither_a* agc_i*}]
  set west_lower [ports_matching {cnv_dither_b* agc_q*}]
  spread_pins [concat $west_upper adc_clk adc_rst_n [lreverse $west_lower]] west $mid_low $mid_high

  # Stream, register port and their clocks, east
  set stream_ports [concat [ports_matching {m_axis_tdata*}] dsp_clk dsp_rst_n m_axis_tvalid m_axis_tready]
  set register_ports [ports_matching {s_axil_aw* s_axil_w* s_axil_b*}]
  lappend register_ports axi_clk axi_rst_n
  lappend register_ports {*}[ports_matching {s_axil_ar* s_axil_r*}]
  set east_split [expr {$core_y0 + 0.35 * $core_height}]
  spread_pins $stream_ports east [expr {$core_y0 + $pin_edge_margin}] $east_split
  spread_pins $register_ports east [expr {$east_split + $pin_edge_margin}] [expr {$core_y1 - $pin_edge_margin}]

  # Test pins, south
  set scan_ports {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == $scan_chain_count / 2 - 1} {
      lappend scan_ports scan_clk scan_mode scan_en
    }
  }
  spread_pins $scan_ports south [expr {$core_x0 + $pin_edge_margin}] [expr {$core_x1 - $pin_edge_margin}]
}

# Every port must have a place above
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

# Taps and keep-outs
# Rows are cut a halo away from the macros, which keeps cells off their pin faces.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 1_floorplan
