# Spare cells for metal-only fixes
# Clusters of spare cells, each with its own tie-high and tie-low cell, placed after global placement
# at the centres of a grid of tiles and fixed before detailed placement, so that the stitch, the tree,
# hold repair, routing and fill all see them. Every spare, tie cell and tie net is fixed and
# do-not-touch from its creation; the later stages count them (check_spares).
source flow/settings.tcl
source flow/common.tcl

if {$spare_cells eq {}} {
  error "spares: this layout has no spare cells (spare_cells is empty)"
}

open_stage 4_place

set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Rows
# Each row as {y orientation xmin xmax}. Rows that stop at the macro column form the west and east
# strips; rows across the whole core run between the macros.
set site_width 0
set row_height 0
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set rows [lsort -integer -index 0 $rows]
set core_left  [$core xMin]
set core_right [$core xMax]
set column_left  $core_right
set column_right $core_left
foreach row $rows {
  lassign $row y orient left right
  if {$left == $core_left && $right < $core_right} {
    set column_left [expr {min($column_left, $right)}]
  }
  if {$left > $core_left && $right == $core_right} {
    set column_right [expr {max($column_right, $left)}]
  }
}
if {$column_left >= $column_right} {
  error "spares: no macro column found among the rows"
}
puts [format "spares: west strip to %.3f um, east strip from %.3f um" \
  [expr {$column_left / double($dbu)}] [expr {$column_right / double($dbu)}]]

# Blocked stretches of each row: fixed cells (taps, macros) and fenced regions
set blocked_boxes {}
foreach inst [[block] getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Row segments and blocked stretches, by row
foreach row $rows {
  lassign $row y orient left right
  lappend segments($y) [list $left $right]
  set orients($y) $orient
  if {![info exists blocked($y)]} {
    set blocked($y) {}
  }
}
proc block_rows {x0 y0 x1 y1} {
  foreach y [array names ::segments] {
    if {$y < $y1 && $y + $::row_height > $y0} {
      lappend ::blocked($y) [list $x0 $x1]
    }
  }
}
foreach box $blocked_boxes {
  block_rows {*}$box
}

proc run_free {y left right} {
  if {![info exists ::segments($y)]} {
    return 0
  }
  set inside 0
  foreach segment $::segments($y) {
    if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach stretch $::blocked($y) {
    if {$left < [lindex $stretch 1] && $right > [lindex $stretch 0]} {
      return 0
    }
  }
  return 1
}

proc row_orient {y} {
  return $::orients($y)
}

# Tiles
# Cluster targets as {name x y}: a grid over each strip, then one for each run of full-width rows.
set targets {}
set strip_box(west) [list $core_left [$core yMin] $column_left [$core yMax]]
set strip_box(east) [list $column_right [$core yMin] $core_right [$core yMax]]
set cluster 0
foreach {strip columns tile_rows} $spare_grids {
  lassign $strip_box($strip) x0 y0 x1 y1
  set tile_width  [expr {double($x1 - $x0) / $columns}]
  set tile_height [expr {double($y1 - $y0) / $tile_rows}]
  set farthest [expr {($tile_width + $tile_height) / 2.0 / $dbu}]
  if {$farthest + $spare_margin > $spare_reach} {
    error [format "spares: %s tiles of %.2f x %.2f um leave %.2f um, over %.1f with the margin" $strip \
      [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $farthest $spare_reach]
  }
  puts [format "spares: %s strip, %d x %d tiles of %.2f x %.2f um, farthest cell %.2f um from the tile centre" \
    $strip $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $farthest]
  for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [format "c%02d" $cluster] $strip \
        [expr {round($x0 + ($column + 0.5) * $tile_width)}] [expr {round($y0 + ($row + 0.5) * $tile_height)}]]
      incr cluster
    }
  }
}
set run_start -1
set previous -1
foreach row [concat $rows [list {-1 N 0 0}]] {
  lassign $row y orient left right
  set full [expr {$left == $core_left && $right == $core_right}]
  if {$full && $run_start < 0} {
    set run_start $y
  }
  if {(!$full || $y < 0) && $run_start >= 0} {
    lappend targets [list [format "c%02d" $cluster] column [expr {($column_left + $column_right) / 2}] \
      [expr {($run_start + $previous + $row_height) / 2}]]
    incr cluster
    set run_start -1
  }
  if {$full} {
    set previous $y
  }
}

# Cluster shape
# The cells of a cluster go into spare_cluster_rows rows, the widest first into the shortest row.
set members {}
foreach {type master tie} $spare_cells {
  lappend members [list $type [find_master $master] $tie]
}
foreach {tie master} $spare_tie_cells {
  lappend members [list tie$tie [find_master $master] {}]
}
set members [lsort -decreasing -command [list apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}] $members]
for {set index 0} {$index < $spare_cluster_rows} {incr index} {
  set shape_row($index) {}
  set shape_width($index) 0
}
foreach member $members {
  set shortest 0
  for {set index 1} {$index < $spare_cluster_rows} {incr index} {
    if {$shape_width($index) < $shape_width($shortest)} {
      set shortest $index
    }
  }
  lappend shape_row($shortest) $member
  incr shape_width($shortest) [[lindex $member 1] getWidth]
}
set cluster_width 0
for {set index 0} {$index < $spare_cluster_rows} {incr index} {
  set cluster_width [expr {max($cluster_width, $shape_width($index))}]
}

# Place of a cluster
# The lowest row and left edge, on the row and site grid, nearest to the target where every row of
# the cluster is free
set row_ys [lsort -unique -integer [lmap row $rows {lindex $row 0}]]
proc cluster_place {x y} {
  set wanted_base [expr {$y - $::spare_cluster_rows * $::row_height / 2}]
  set wanted_left [expr {$x - $::cluster_width / 2}]
  set candidates {}
  foreach row_y $::row_ys {
    lappend candidates [list [expr {abs($row_y - $wanted_base)}] $row_y]
  }
  set best {}
  set best_cost 1e18
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate row_cost row_y
    if {$row_cost >= $best_cost || $row_cost > [um 6.0]} {
      break
    }
    set index [lsearch -exact -integer $::row_ys $row_y]
    if {$index + $::spare_cluster_rows > [llength $::row_ys]} {
      continue
    }
    for {set step 0} {$step <= [um 8.0] / $::site_width} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set left [expr {$::core_left + (round(double($wanted_left - $::core_left) / $::site_width) + $sign * $step) * $::site_width}]
        set cost [expr {abs($left - $wanted_left) + $row_cost}]
        if {$cost >= $best_cost} {
          continue
        }
        set free 1
        for {set part 0} {$part < $::spare_cluster_rows} {incr part} {
          set part_y [lindex $::row_ys [expr {$index + $part}]]
          if {![run_free $part_y $left [expr {$left + $::shape_width($part)}]]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $left $index]
          set best_cost $cost
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# Domains
# A cluster's flop takes the domain that clocks most of the flops within reach of its target
set flop_places {}
foreach inst [[block] getInsts] {
  if {![regexp {^S?DF} [[$inst getMaster] getName]]} {
    continue
  }
  set clocking [flop_clocking $inst]
  if {$clocking ne {}} {
    set box [$inst getBBox]
    lappend flop_places [list [lindex $clocking 0] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc flops_in_reach {x y} {
  foreach domain [dict keys $::spare_clock_roots] {
    dict set count $domain 0
  }
  set reach [um $::spare_reach]
  foreach entry $::flop_places {
    lassign $entry domain flop_x flop_y
    if {[dict exists $count $domain] && abs($flop_x - $x) + abs($flop_y - $y) <= $reach} {
      dict incr count $domain
    }
  }
  return $count
}
# Each cluster takes the domain with the most flops in reach. A domain that so gets no cluster takes
# the one where its share of the flops in reach is largest: axi_clk, whose register port lies among
# the dsp_clk logic of the stream port, gets its spare flop beside that port.
foreach target $targets {
  lassign $target cluster strip x y
  set counts($cluster) [flops_in_reach $x $y]
  set best {}
  dict for {domain count} $counts($cluster) {
    if {$best eq {} || $count > [dict get $counts($cluster) $best]} {
      set best $domain
    }
  }
  if {[dict get $counts($cluster) $best] == 0} {
    error "spares: no flop within reach of cluster $cluster"
  }
  set cluster_domain($cluster) $best
}
foreach domain [dict keys $spare_clock_roots] {
  if {$domain in [lmap target $targets {set cluster_domain([lindex $target 0])}]} {
    continue
  }
  set best {}
  set best_share 0
  foreach target $targets {
    set cluster [lindex $target 0]
    set total [tcl::mathop::+ {*}[dict values $counts($cluster)]]
    set share [expr {double([dict get $counts($cluster) $domain]) / $total}]
    if {$share > $best_share} {
      set best $cluster
      set best_share $share
    }
  }
  if {$best ne {}} {
    puts [format "spares: %s takes cluster %s, where it clocks %.0f%% of the flops in reach" $domain $best [expr {100 * $best_share}]]
    set cluster_domain($best) $domain
  }
}
foreach {domain root} $spare_clock_roots {
  lassign $root name pin
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "spares: no clock root $name for $domain"
  }
  set root_net($domain) [[$inst findITerm $pin] getNet]
  if {$root_net($domain) eq "NULL"} {
    error "spares: $name/$pin drives no net"
  }
}

# Clusters
set report [open [stage_report spare_plan.rpt] w]
puts $report [format "%-8s %-7s %9s %9s %9s %9s  %-8s %s" cluster strip target_x target_y centre_x centre_y domain "its flops in reach"]
set spare_total 0
foreach target $targets {
  lassign $target cluster strip x y
  set place [cluster_place $x $y]
  if {$place eq {}} {
    error "spares: no free place for cluster $cluster near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
  }
  lassign $place left base_index
  set domain $cluster_domain($cluster)
  set flops_in_reach [dict get $counts($cluster) $domain]

  # Tie cells and their nets
  set prefix spare_${cluster}
  foreach {tie master} $spare_tie_cells {
    set tie_net($tie) [odb::dbNet_create [block] ${prefix}_$tie]
  }

  set sum_x 0
  set sum_y 0
  set count 0
  for {set part 0} {$part < $spare_cluster_rows} {incr part} {
    set part_y [lindex $row_ys [expr {$base_index + $part}]]
    set cell_x $left
    foreach member $shape_row($part) {
      lassign $member type master tie
      set inst [odb::dbInst_create [block] $master ${prefix}_$type]
      if {[string match tie* $type]} {
        [output_iterm $inst] connect $tie_net([string range $type 3 end])
      } else {
        foreach iterm [input_iterms $inst] {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $root_net($domain)
          } else {
            $iterm connect $tie_net($tie)
          }
        }
      }
      $inst setOrient [row_orient $part_y]
      $inst setLocation $cell_x $part_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      lappend blocked($part_y) [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      incr sum_x [expr {$cell_x + [$master getWidth] / 2}]
      incr sum_y [expr {$part_y + $row_height / 2}]
      incr cell_x [$master getWidth]
      incr count
    }
  }
  foreach {tie master} $spare_tie_cells {
    $tie_net($tie) setDoNotTouch 1
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lappend cluster_centres [list $cluster $centre_x $centre_y]
  incr spare_total $count
  puts $report [format "%-8s %-7s %9.3f %9.3f %9.3f %9.3f  %-8s %d" $cluster $strip \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] \
    [expr {$centre_y / double($dbu)}] $domain $flops_in_reach]
}
global_connect

# Reach
# Every point of the rows, sampled every micron along every row, and every standard cell as globally
# placed that lies on a row, within reach of a cluster's centre. Global placement leaves some cells
# over the macro column, where no row runs; legalization moves them onto rows.
proc nearest_cluster {x y} {
  set nearest 1e18
  foreach entry $::cluster_centres {
    lassign $entry cluster centre_x centre_y
    set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  return $nearest
}
set farthest_point 0
set farthest_at {}
set points 0
foreach row $rows {
  lassign $row y orient left right
  set centre_y [expr {$y + $row_height / 2}]
  for {set x $left} {$x <= $right} {incr x [um 1.0]} {
    set distance [nearest_cluster $x $centre_y]
    if {$distance > $farthest_point} {
      set farthest_point $distance
      set farthest_at [format "(%.2f, %.2f) um" [expr {$x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
    }
    incr points
  }
}
set farthest 0
set farthest_cell {}
set cells 0
set off_rows 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master || [regexp -- $spare_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_row 0
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach segment [expr {[info exists segments($row_y)] ? $segments($row_y) : {}}] {
    if {$x >= [lindex $segment 0] && $x <= [lindex $segment 1]} {
      set on_row 1
    }
  }
  if {!$on_row} {
    incr off_rows
    continue
  }
  set nearest [nearest_cluster $x $y]
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
  incr cells
}
puts $report [format "%d clusters, %d spare cells; farthest of %d row points %.2f um from a cluster, at %s" \
  [llength $targets] $spare_total $points [expr {$farthest_point / double($dbu)}] $farthest_at]
puts $report [format "farthest of %d cells on rows %.2f um (%s); %d cells off the rows until legalization" \
  $cells [expr {$farthest / double($dbu)}] $farthest_cell $off_rows]
close $report
if {$farthest_point > [um $spare_reach] || $farthest > [um $spare_reach]} {
  error [format "spares: a row point at %s lies %.2f um and %s lies %.2f um from the nearest cluster, over %.1f um" \
    $farthest_at [expr {$farthest_point / double($dbu)}] $farthest_cell [expr {$farthest / double($dbu)}] $spare_reach]
}

# The count that the later stages check
odb::dbIntProperty_create [block] spare_count $spare_total
puts [format "spares: %d clusters, %d cells, farthest row point %.2f um and farthest cell %.2f um from a cluster" \
  [llength $targets] $spare_total [expr {$farthest_point / double($dbu)}] [expr {$farthest / double($dbu)}]]

save_stage 4s_spares
