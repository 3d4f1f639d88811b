# Constraints, macros and supplies of the placed and stitched design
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

set placed_db [setting PLACED_DB $result_dir/5_stitch.odb]
if {![file exists $placed_db]} {
  puts "FAIL files: $placed_db is missing"
  exit 1
}
if {![file exists $sdc_file]} {
  puts "FAIL files: $sdc_file is missing"
  exit 1
}

read_libraries
read_db $placed_db
read_parasitics_setup
set dbu [[block] getDbUnitsPerMicron]

# SDC object queries
# The timer only warns when a pattern matches nothing, and says nothing at all under
# -quiet, so every query written in the SDC is repeated one pattern at a time and
# counted. Queries that the timer makes on its own behalf are told apart by the
# command text of the calling frame.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set query_count 0
set empty_queries {}

proc checked_query {command arguments frame} {
  set result [::sdc_$command {*}$arguments]
  if {![dict exists $frame cmd] || ![regexp "^\\s*$command\\M" [dict get $frame cmd]]} {
    return $result
  }
  incr ::query_count
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      if {$word ne "-quiet"} {
        lappend options $word
      }
    } else {
      lappend patterns {*}$word
    }
  }
  if {$patterns eq {} && [llength $result] == 0} {
    lappend ::empty_queries "$command $arguments"
  }
  foreach pattern $patterns {
    if {[llength [::sdc_$command -quiet {*}$options [list $pattern]]] == 0} {
      lappend ::empty_queries [join [concat $command $options [list $pattern]]]
    }
  }
  return $result
}

foreach command $query_commands {
  rename ::$command ::sdc_$command
  proc ::$command {args} "checked_query $command \$args \[info frame -1\]"
}
set sdc_error [catch {read_constraints} message]
foreach command $query_commands {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

verdict sdc_read [expr {!$sdc_error}] "$sdc_file [expr {$sdc_error ? $message : {read}}]"
verdict sdc_objects [expr {$query_count > 0 && [llength $empty_queries] == 0}] \
  "[llength $empty_queries] of $query_count queries match nothing: [join [lrange $empty_queries 0 9] {; }]"

# Unconstrained endpoints
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
set endpoints {}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_report -> unconstrained]} {
  foreach line [split $setup_report \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend endpoints $pin
    }
  }
}
verdict unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained [lrange $endpoints 0 9]"

# Macros
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [[block] getCoreArea]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]

set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macros_found [expr {[llength $macros] > 0}] "[llength $macros] macros"

set unplaced {}
set outside {}
set off_grid {}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced "$name ([$macro getPlacementStatus])"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      lappend off_grid $name
      break
    }
  }
}
verdict macro_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] not placed [lrange $unplaced 0 4]"
verdict macro_in_core [expr {[llength $outside] == 0}] "[llength $outside] outside the core [lrange $outside 0 4]"
verdict macro_grid [expr {[llength $off_grid] == 0}] \
  "[llength $off_grid] off the [expr {double($grid) / $dbu}] um manufacturing grid [lrange $off_grid 0 4]"

# Signal pins of a macro within the given distance of one of its edges
proc pins_near_edge {macro edge distance} {
  set box [$macro getBBox]
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    switch $edge {
      west  { set near [expr {[$pin xMin] - [$box xMin] < $distance}] }
      east  { set near [expr {[$box xMax] - [$pin xMax] < $distance}] }
      south { set near [expr {[$pin yMin] - [$box yMin] < $distance}] }
      north { set near [expr {[$box yMax] - [$pin yMax] < $distance}] }
    }
    incr count $near
  }
  return $count
}

# Two macros may abut, back to back, or stand a full halo apart. Abutment is allowed
# only where neither has a signal pin within a halo of the shared edge, because those
# pins could not be reached.
set clashes {}
set abutted 0
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [lindex $macros $i]
  set box_a [$a getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [lindex $macros $j]
    set box_b [$b getBBox]
    set gap_x [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]
    set gap_y [expr {max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax])}]
    set pair "[$a getName] and [$b getName]"
    if {$gap_x >= $halo_x || $gap_y >= $halo_y} {
      continue
    }
    if {$gap_x < 0 && $gap_y < 0} {
      lappend clashes "$pair overlap"
    } elseif {$gap_x == 0 && $gap_y < 0} {
      set west_of [expr {[$box_a xMax] == [$box_b xMin]}]
      set pins [expr {[pins_near_edge $a [expr {$west_of ? "east" : "west"}] $halo_x] +
                      [pins_near_edge $b [expr {$west_of ? "west" : "east"}] $halo_x]}]
      if {$pins > 0} {
        lappend clashes "$pair abut with $pins signal pins at the shared edge"
      } else {
        incr abutted
      }
    } elseif {$gap_y == 0 && $gap_x < 0} {
      set south_of [expr {[$box_a yMax] == [$box_b yMin]}]
      set pins [expr {[pins_near_edge $a [expr {$south_of ? "north" : "south"}] $halo_y] +
                      [pins_near_edge $b [expr {$south_of ? "south" : "north"}] $halo_y]}]
      if {$pins > 0} {
        lappend clashes "$pair abut with $pins signal pins at the shared edge"
      } else {
        incr abutted
      }
    } else {
      lappend clashes [format "%s within the %.2f x %.2f um halo" $pair $macro_halo_x $macro_halo_y]
    }
  }
}
verdict macro_spacing [expr {[llength $clashes] == 0}] \
  "[llength $clashes] clashes, $abutted pairs abutted back to back [lrange $clashes 0 4]"

# Supplies
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
set nets_ok 1
foreach {type name} {POWER VDD GROUND VSS} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    verdict supply_net_$name 0 "no net $name"
    set nets_ok 0
    continue
  }
  verdict supply_net_$name [expr {[$net isSpecial] && [$net getSigType] eq $type && [llength [$net getSWires]] > 0}] \
    "special [$net isSpecial], type [$net getSigType], [llength [$net getSWires]] special wires"
}

set open_pins {}
set supply_pins 0
set without_supply {}
foreach inst [[block] getInsts] {
  set types {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    lappend types $type
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply_net($type)} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {"POWER" ni $types || "GROUND" ni $types} {
    lappend without_supply "[$inst getName] ([[$inst getMaster] getName])"
  }
}
verdict supply_pins [expr {[llength $open_pins] == 0 && $supply_pins > 0}] \
  "[llength $open_pins] of $supply_pins supply pins not on VDD or VSS [lrange $open_pins 0 9]"
verdict supply_masters [expr {[llength $without_supply] == 0}] \
  "[llength $without_supply] instances without both a power and a ground pin [lrange $without_supply 0 4]"

# The grid must reach every placed cell and macro pin, not only name them
if {$nets_ok} {
  foreach name {VDD VSS} {
    set grid_error [catch {check_power_grid -net $name} message]
    verdict power_grid_$name [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
  }
}

if {$failures > 0} {
  puts "FAIL placed check: $failures failed"
  exit 1
}
puts "PASS placed check"
exit 0
