# Hand-off: one view read back in a session of its own, as the tool that takes it reads it
source flow/settings.tcl
source flow/common.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set work_dir [setting HANDOFF_WORK build/handoff-work]
set view [setting HANDOFF_VIEW ""]
set corner [setting HANDOFF_CORNER slow]
set tag $corner_tag($corner)

# Ports added at this level, none for release 1.0
source flow/handoff_levels.tcl
set level [setting HANDOFF_LEVEL ""]
if {$level eq ""} {
  set added {}
} elseif {[dict exists $level_ports $level]} {
  set added [dict get $level_ports $level]
} else {
  puts "FAIL level: '$level' is not listed in flow/handoff_levels.tcl"
  exit 1
}
if {![dict exists $level_periods $level]} {
  puts "FAIL level: no adc_clk period for '$level' in flow/handoff_levels.tcl"
  exit 1
}
set level_period [dict get $level_periods $level]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Warnings and errors that a read prints
proc read_quietly {script} {
  set text ""
  set failed [catch {with_output_to_variable text {uplevel 1 $script}} message]
  set messages [lsearch -all -inline -regexp [split $text \n] {\[(WARNING|ERROR)}]
  if {$failed} {
    lappend messages "error: $message"
  }
  return $messages
}

# Ports of the hand-off netlist as the netlist check found them: name direction
proc netlist_ports {} {
  set channel [open $::work_dir/ports.txt]
  set ports [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    dict set ports {*}$line
  }
  close $channel
  return $ports
}

# Position along the given die edge of a box that touches it, in database units, or ""
proc edge_position {master box side} {
  set along_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along_x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -- $side {
    west { set touches [expr {[$box xMin] == 0}]; set at $along_y }
    east { set touches [expr {[$box xMax] == [$master getWidth]}]; set at $along_y }
    south { set touches [expr {[$box yMin] == 0}]; set at $along_x }
    north { set touches [expr {[$box yMax] == [$master getHeight]}]; set at $along_x }
    default { error "no die edge '$side'" }
  }
  return [expr {$touches ? $at : ""}]
}

# An added pin of the abstract: direction, layer, edge, and the pins next to it on that edge
proc added_lef_pin {master port expected} {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    return [list 0 "pin $port missing"]
  }
  set side [dict get $expected side]
  set layers {}
  set position ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      set at [edge_position $master $box $side]
      if {$at ne ""} {
        set position $at
      }
    }
  }
  set layers [lsort -unique $layers]
  set direction [string tolower [$mterm getIoType]]
  set ok [expr {$direction eq [dict get $expected direction] && $layers eq [list [dict get $expected layer]]}]
  set detail "pin $port $direction on [join $layers /]"
  if {!$ok} {
    append detail " ([dict get $expected direction] on [dict get $expected layer] expected)"
  }
  if {$position eq ""} {
    return [list 0 "$detail, off the $side edge"]
  }

  set others {}
  foreach other [$master getMTerms] {
    if {[$other getName] eq $port || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        set at [edge_position $master $box $side]
        if {$at ne ""} {
          lappend others [list $at [$other getName]]
          break
        }
      }
    }
  }
  set below none
  set above none
  foreach other [lsort -integer -index 0 $others] {
    lassign $other at name
    if {$at < $position} {
      set below $name
    } elseif {$at > $position && $above eq "none"} {
      set above $name
    }
  }
  set beside [dict get $expected beside]
  set next_to_group [expr {[string match $beside $below] || [string match $beside $above]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  append detail ", $side edge at [format %.3f [expr {$position / double($dbu)}]] um between $below and $above"
  if {!$next_to_group} {
    append detail ", not beside $beside"
  }
  return [list [expr {$ok && $next_to_group}] $detail]
}

# adc_clk periods that the create_clock lines of a written SDC give
proc written_periods {file} {
  set channel [open $file]
  set periods {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*create_clock\s} $line] && [regexp {\s-name\s+\{?adc_clk\}?\s} $line]
        && [regexp {\s-period\s+(\S+)} $line -> period]} {
      lappend periods $period
    }
  }
  close $channel
  return $periods
}

proc same_period {periods} {
  expr {[llength $periods] > 0 && [llength [lsearch -all -inline -not -regexp $periods {^[0-9.]+$}]] == 0
    && [tcl::mathfunc::max {*}[lmap period $periods { expr {abs($period - $::level_period)} }]] < 1e-3}
}

# Lines of a written SDC that end on a single port
proc port_constraints {text port} {
  set suffix "\[get_ports {$port}\]"
  set lines {}
  foreach line [split $text \n] {
    if {[string range $line end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      lappend lines $line
    }
  }
  return $lines
}

proc read_layout_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
}

switch -- $view {
  netlist {
    # Netlists: both link against the kit, and hold the final layout's cells
    set kind [setting HANDOFF_NETLIST logical]
    set file [expr {$kind eq "physical" ? "$handoff_dir/${design_name}_physical.v" : "$handoff_dir/$design_name.v"}]
    read_layout_libraries
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    set messages [read_quietly {
      read_verilog $file
      set link_error [catch {link_design $design_name} link_message]
    }]
    # Fill, decap and taps have no timing view, which the linker tells for each such cell
    set physical_masters [list {*}$fill_cells $tap_master]
    set messages [lmap message $messages {
      if {[regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $message -> master] && $master in $physical_masters} continue
      set message
    }]
    verdict link [expr {!$link_error && [llength $messages] == 0}] \
      "$file [expr {$link_error ? "not linked: $link_message" : "linked"}], [llength $messages] messages [join $messages]"
    if {$link_error} {
      puts "FAIL netlist: not linked"
      exit 1
    }

    set placed [dict create]
    set channel [open $result_dir/9_final.def]
    while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {}
    while {[gets $channel line] >= 0 && $line ne "END COMPONENTS"} {
      if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        if {$kind eq "physical" || $master ni $physical_masters} {
          dict incr placed $master
        }
      }
    }
    close $channel
    set linked_cells [dict create]
    foreach inst [[block] getInsts] {
      dict incr linked_cells [[$inst getMaster] getName]
    }
    set differing {}
    foreach master [lsort -unique [concat [dict keys $placed] [dict keys $linked_cells]]] {
      set want [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
      set have [expr {[dict exists $linked_cells $master] ? [dict get $linked_cells $master] : 0}]
      if {$want != $have} {
        lappend differing "$master $have/$want"
      }
    }
    set total [tcl::mathop::+ {*}[dict values $linked_cells]]
    verdict cells [expr {[llength $differing] == 0}] "$total instances, by cell as in 9_final.def[expr {[llength $differing] ? ", differing: [join $differing {, }]" : ""}]"

    dict for {port expected} $added {
      set found [get_ports -quiet $port]
      set direction [expr {[llength $found] ? [get_property $found direction] : "missing"}]
      verdict added_$port [expr {$direction eq [dict get $expected direction]}] \
        "port $port [expr {$direction eq "missing" ? "missing" : "is $direction"}], [dict get $expected direction] expected"
    }

    if {$kind eq "logical"} {
      set untimed {}
      foreach master [dict keys $linked_cells] {
        if {[llength [get_lib_cells -quiet */$master]] == 0} {
          lappend untimed $master
        }
      }
      verdict timing_views [expr {[llength $untimed] == 0}] "cells without Liberty: [llength $untimed] [join $untimed]"

      set channel [open $work_dir/ports.txt w]
      set count 0
      foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction in {input output inout}} {
          puts $channel "[list [get_full_name $port]] $direction"
          incr count
        }
      }
      close $channel
      set def_pins 0
      set channel [open $result_dir/9_final.def]
      while {[gets $channel line] >= 0} {
        if {[regexp {^PINS (\d+)} $line -> def_pins]} {
          break
        }
      }
      close $channel
      verdict ports [expr {$count == $def_pins - 2}] "$count signal ports, $def_pins pins in 9_final.def with VDD and VSS"
    }
  }

  lef {
    # Abstract: outline, signal pins on the edge, supplies on the top two layers
    read_lef $tech_lef
    set lef $handoff_dir/$design_name.lef
    set messages [read_quietly { read_lef $lef }]
    verdict read [expr {[llength $messages] == 0}] "$lef, [llength $messages] messages [join $messages]"
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
      verdict macro 0 "$lef has no macro $design_name"
    } else {
      set channel [open $result_dir/9_final.def]
      while {[gets $channel line] >= 0 && ![regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
      }
      close $channel
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set width [expr {[$master getWidth] / double($dbu)}]
      set height [expr {[$master getHeight] / double($dbu)}]
      set die_width [expr {($x1 - $x0) / double($def_units)}]
      set die_height [expr {($y1 - $y0) / double($def_units)}]
      verdict size [expr {abs($width - $die_width) < 1e-6 && abs($height - $die_height) < 1e-6 && [$master getType] eq "BLOCK"}] \
        "[$master getType] $width x $height um, die $die_width x $die_height um"

      set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
      set wrong {}
      set found 0
      dict for {port direction} [netlist_ports] {
        set mterm [$master findMTerm $port]
        if {$mterm eq "NULL"} {
          lappend wrong "$port missing"
          continue
        }
        incr found
        if {[string tolower [$mterm getIoType]] ne $direction} {
          lappend wrong "$port [$mterm getIoType] for $direction"
        }
        set on_edge 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
              lappend wrong "$port on $layer"
            }
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
              set on_edge 1
            }
          }
        }
        if {!$on_edge} {
          lappend wrong "$port off the edge"
        }
      }
      set extra [expr {[llength [$master getMTerms]] - $found - 2}]
      verdict pins [expr {[llength $wrong] == 0 && $extra == 0}] \
        "$found ports of the netlist with their direction on [join $pin_layers /] at the edge, $extra other pins[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 9] {, }]" : ""}]"

      foreach {name type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        set layers {}
        if {$mterm ne "NULL"} {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              lappend layers [[$box getTechLayer] getName]
            }
          }
          set layers [lsort -unique $layers]
        }
        verdict supply_$name [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && $layers eq [lsort $supply_layers]}] \
          "[expr {$mterm eq "NULL" ? "missing" : [$mterm getSigType]}] on [join $layers /]"
      }

      set obstructed {}
      foreach box [$master getObstructions] {
        lappend obstructed [[$box getTechLayer] getName]
      }
      set obstructed [lsort -unique $obstructed]
      set expected {}
      for {set level 1} {$level <= [string range $max_signal_layer 1 end]} {incr level} {
        lappend expected M$level
      }
      verdict obstructions [expr {$obstructed eq $expected}] "on [join $obstructed /]"

      dict for {port expected} $added {
        verdict added_$port {*}[added_lef_pin $master $port $expected]
      }
    }
  }

  liberty {
    # Timing model: the cell with every port, its checks and arcs, and one arc against the slow model
    set lib $handoff_dir/${design_name}_func_$tag.lib
    set messages [read_quietly { read_liberty $lib }]
    verdict read [expr {[llength $messages] == 0}] "$lib, [llength $messages] messages [join $messages]"
    set cell_name ${design_name}_func_$tag/$design_name
    set cell [get_lib_cells -quiet $cell_name]
    verdict cell [expr {[llength $cell] == 1}] $cell_name

    set lib_pins [dict create]
    foreach pin [get_lib_pins -quiet $cell_name/*] {
      dict set lib_pins [get_property $pin name] [get_property $pin direction]
    }
    set wrong {}
    dict for {port direction} [netlist_ports] {
      if {![dict exists $lib_pins $port]} {
        lappend wrong "$port missing"
      } elseif {[dict get $lib_pins $port] ne $direction} {
        lappend wrong "$port [dict get $lib_pins $port] for $direction"
      }
    }
    verdict pins [expr {[llength $wrong] == 0}] "[dict size [netlist_ports]] ports of the netlist[expr {[llength $wrong] ? ", wrong: [join [lrange $wrong 0 9] {, }]" : ""}]"

    set periods [written_periods $work_dir/func_model.sdc]
    verdict period_adc_clk [same_period $periods] \
      "model written from constraints with adc_clk [join $periods /] ps, $level_period ps at this level"

    report_lib_cell $cell_name > $work_dir/lib_cell_$tag.txt
    set channel [open $work_dir/lib_cell_$tag.txt]
    set arcs [dict create]
    set edges [dict create]
    set from ""
    set edge ""
    foreach line [split [read $channel] \n] {
      if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
        set edge [list $from $to]
        continue
      }
      if {$from ne "" && [regexp {^  ([A-Za-z].*)$} $line -> role]} {
        dict incr arcs "$from [string trim $role]"
        dict lappend edges $edge [list role [string trim $role]]
        set from ""
      } elseif {$edge ne "" && [regexp {^  ([\^v]) -> ([\^v])$} $line -> from_transition]} {
        dict lappend edges $edge [list from $from_transition]
      }
    }
    close $channel
    foreach clock {adc_clk dsp_clk axi_clk} {
      set counts {}
      set complete [get_property [get_lib_pins $cell_name/$clock] is_clock]
      foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
        set count [expr {[dict exists $arcs "$clock $role"] ? [dict get $arcs "$clock $role"] : 0}]
        lappend counts "$role $count"
        if {$count == 0} {
          set complete 0
        }
      }
      verdict arcs_$clock $complete "clock pin, [join $counts {, }]"
    }

    # Added ports: a launch on the rising edge of their clock and nothing else
    dict for {port expected} $added {
      set clock [dict get $expected clock]
      set found [expr {[dict exists $lib_pins $port] ? [dict get $lib_pins $port] : "missing"}]
      set facts [expr {[dict exists $edges [list $clock $port]] ? [dict get $edges [list $clock $port]] : {}}]
      set found_facts [dict create role {} from {}]
      foreach fact $facts {
        dict lappend found_facts {*}$fact
      }
      set roles [lsort -unique [dict get $found_facts role]]
      set clock_edges [lsort -unique [dict get $found_facts from]]
      set launched [expr {$roles eq [list {Reg Clk to Q}] && $clock_edges eq "^"}]
      verdict added_$port [expr {$found eq [dict get $expected direction] && $launched}] \
        "pin $port [expr {$found eq "missing" ? "missing" : "is $found"}],\
        [expr {[llength $facts] ? "arcs from $clock: [join $roles {, }] on edges [join $clock_edges {, }]" : "no arc from $clock"}]"
    }

    # Clock to m_axis_tvalid in a probe around the model, and at a level to each added port and its group
    set probe_inputs {dsp_clk}
    set measured [dict create m_axis_tvalid dsp_clk]
    dict for {port expected} $added {
      if {![dict exists $lib_pins $port]} {
        continue
      }
      set clock [dict get $expected clock]
      if {$clock ni $probe_inputs} {
        lappend probe_inputs $clock
      }
      foreach name [list $port {*}[lsort -dictionary [dict keys $lib_pins [dict get $expected beside]]]] {
        if {[dict get $lib_pins $name] eq "output"} {
          dict set measured $name $clock
        }
      }
    }
    set widths [dict create]
    foreach name [dict keys $measured] {
      if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
        if {![dict exists $widths $bus] || [dict get $widths $bus] <= $index} {
          dict set widths $bus [expr {$index + 1}]
        }
      } else {
        dict set widths $name 0
      }
    }
    set declarations [lmap name $probe_inputs { string cat "  input $name;" }]
    foreach name [dict keys $widths] {
      set width [dict get $widths $name]
      lappend declarations "  output [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    set names [list {*}$probe_inputs {*}[dict keys $widths]]
    set probe $work_dir/probe_$tag.v
    set channel [open $probe w]
    puts $channel "module handoff_probe ([join $names {, }]);\n[join $declarations \n]"
    puts $channel "  $design_name block ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);\nendmodule"
    close $channel
    read_verilog $probe
    link_design handoff_probe
    # A propagated clock keeps the block's own insertion delay in the arrival
    foreach clock $probe_inputs {
      create_clock -name $clock -period 1000 [get_ports $clock]
      set_propagated_clock [get_clocks $clock]
    }
    dict for {name clock} $measured {
      set_load 5 [get_ports $name]
      set_output_delay 0 -clock $clock [get_ports $name]
    }
    proc arrival_at {port} {
      set arrival {}
      foreach side {max min} {
        with_output_to_variable text { report_checks -to [get_ports $port] -path_delay $side -digits 3 }
        if {[regexp {(-?[0-9.]+)\s+data arrival time} $text -> time]} {
          lappend arrival $side $time
        }
      }
      return $arrival
    }

    set arrival [arrival_at m_axis_tvalid]
    set channel [open $work_dir/clock_to_output_$tag.txt w]
    puts $channel $arrival
    close $channel
    if {[dict size $arrival] != 2} {
      verdict clock_to_output 0 "no path from dsp_clk to m_axis_tvalid"
    } elseif {$tag eq $corner_tag(slow)} {
      verdict clock_to_output 1 "dsp_clk to m_axis_tvalid [dict get $arrival min] to [dict get $arrival max] ps"
    } else {
      set channel [open $work_dir/clock_to_output_$corner_tag(slow).txt]
      set slow [read $channel]
      close $channel
      verdict clock_to_output [expr {[dict get $arrival max] < [dict get $slow max] && [dict get $arrival min] < [dict get $slow min]}] \
        "dsp_clk to m_axis_tvalid [dict get $arrival min] to [dict get $arrival max] ps, against [dict get $slow min] to [dict get $slow max] ps at $corner_tag(slow)"
    }

    # Added ports against their group, and the fast view against the slow one
    set arrivals [dict create]
    dict for {name clock} [dict remove $measured m_axis_tvalid] {
      dict set arrivals $name [arrival_at $name]
    }
    if {[dict size $added] > 0} {
      set channel [open $work_dir/added_arrival_$tag.txt w]
      puts $channel $arrivals
      close $channel
    }
    dict for {port expected} $added {
      set clock [dict get $expected clock]
      set arrival [expr {[dict exists $arrivals $port] ? [dict get $arrivals $port] : {}}]
      if {[dict size $arrival] != 2} {
        verdict clock_to_$port 0 "no path from $clock to $port"
        continue
      }
      set group [dict filter [dict remove $arrivals $port] script {name times} { expr {[dict size $times] == 2} }]
      set group_range "no other [dict get $expected beside] timed from $clock"
      if {[dict size $group] > 0} {
        set group_min [tcl::mathfunc::min {*}[lmap times [dict values $group] { dict get $times min }]]
        set group_max [tcl::mathfunc::max {*}[lmap times [dict values $group] { dict get $times max }]]
        set group_range "[dict get $expected beside] $group_min to $group_max ps"
      }
      set detail "$clock to $port [dict get $arrival min] to [dict get $arrival max] ps, $group_range"
      if {$tag eq $corner_tag(slow)} {
        verdict clock_to_$port 1 $detail
      } else {
        set channel [open $work_dir/added_arrival_$corner_tag(slow).txt]
        set slow_arrivals [read $channel]
        close $channel
        if {![dict exists $slow_arrivals $port]} {
          verdict clock_to_$port 0 "$detail, no arrival at $corner_tag(slow) to compare with"
          continue
        }
        set slow [dict get $slow_arrivals $port]
        verdict clock_to_$port [expr {[dict get $arrival max] < [dict get $slow max] && [dict get $arrival min] < [dict get $slow min]}] \
          "$detail, against [dict get $slow min] to [dict get $slow max] ps at $corner_tag(slow)"
      }
    }
  }

  spef {
    # Parasitics: every net with a load annotated
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    read_verilog $handoff_dir/$design_name.v
    link_design $design_name
    set spef $handoff_dir/${design_name}_$tag.spef
    set messages [read_quietly { read_spef $spef }]
    verdict read [expr {[llength $messages] == 0}] "$spef, [llength $messages] messages [join $messages]"
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated -1
    set partial -1
    regexp {Found (\d+) unannotated drivers} $text -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $text -> partial
    # A driver whose net has no load has nothing to annotate
    set loaded {}
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        lappend loaded "$name (not found)"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
      if {$loads > 0} {
        lappend loaded $name
      }
    }
    verdict annotation [expr {$unannotated >= 0 && $partial == 0 && [llength $loaded] == 0}] \
      "$unannotated unannotated drivers, [expr {$unannotated - [llength $loaded]}] of them without load; $partial partially annotated[expr {[llength $loaded] ? "; with load: [join [lrange $loaded 0 9] {, }]" : ""}]"
  }

  sdc {
    # Constraints: the stand-alone file against the mode file, in the same session setup
    set mode [setting HANDOFF_MODE func]
    set kind [setting HANDOFF_SDC original]
    read_libraries
    read_verilog $handoff_dir/$design_name.v
    link_design $design_name
    foreach each_corner $corners {
      read_spef -corner $each_corner $handoff_dir/${design_name}_$corner_tag($each_corner).spef
    }

    if {$kind eq "original"} {
      set ::clock_tree_built 1
      read_sdc constraints/$mode.sdc
      set extra_file [setting HANDOFF_EXTRA_SDC ""]
      if {$extra_file ne "" && $mode in {func capture}} {
        read_sdc $extra_file
      }
      verdict mode_file 1 "constraints/$mode.sdc read for comparison[expr {$extra_file ne "" && $mode in {func capture} ? " with $extra_file" : ""}]"
    } else {
      set sdc $handoff_dir/${design_name}_$mode.sdc
      set channel [open $sdc]
      set leftovers {}
      foreach line [split [read $channel] \n] {
        if {[string match "#*" [string trim $line]]} {
          continue
        }
        regsub -all {\{[^{}]*\}} $line {} bare
        if {[regexp {^\s*(source|if|set|proc)\s} $line] || [regexp {\$(::)?[A-Za-z_\{]|at_mean_arrival|mean_clock_arrival} $bare]} {
          lappend leftovers [string trim $line]
        }
      }
      close $channel
      verdict stand_alone [expr {[llength $leftovers] == 0}] "no source, branch, variable or helper left[expr {[llength $leftovers] ? ": [join [lrange $leftovers 0 4] { | }]" : ""}]"
      set messages [read_quietly { read_sdc $sdc }]
      verdict read [expr {[llength $messages] == 0}] "$sdc, [llength $messages] messages [join [lrange $messages 0 4]]"
      set periods [written_periods $sdc]
      verdict written_period [same_period $periods] "create_clock adc_clk -period [join $periods /], $level_period ps at this level"
    }
    set clock [get_clocks -quiet adc_clk]
    set periods [expr {[llength $clock] ? [get_property $clock period] : {}}]
    verdict period_adc_clk [same_period $periods] \
      "adc_clk [expr {[llength $clock] ? "$periods ps" : "missing"}] as read, $level_period ps at this level"

    check_setup -verbose > $work_dir/check_setup_${mode}_$kind.txt
    write_sdc $work_dir/effective_${mode}_$kind.sdc
    set slack {}
    foreach each_corner $corners {
      lappend slack setup_$corner_tag($each_corner) [worst_slack -max -corner $each_corner]
      lappend slack hold_$corner_tag($each_corner) [worst_slack -min -corner $each_corner]
    }
    set channel [open $work_dir/slack_${mode}_$kind.txt w]
    puts $channel $slack
    close $channel
    puts "slack $mode $kind: $slack"

    if {$kind ne "original"} {
      foreach name {check_setup effective slack} {
        foreach side {original standalone} {
          set channel [open $work_dir/${name}_${mode}_$side[expr {$name eq "effective" ? ".sdc" : ".txt"}]]
          set content($name,$side) [read $channel]
          close $channel
        }
        set same($name) [expr {$content($name,original) eq $content($name,standalone)}]
      }
      set warnings [llength [regexp -all -inline -line {^Warning.*$} $content(check_setup,standalone)]]
      verdict check_setup $same(check_setup) \
        "[expr {$same(check_setup) ? "as with the mode file" : "differs from the mode file"}], $warnings warnings"
      verdict constraints_as_read $same(effective) "write_sdc [expr {$same(effective) ? "equals" : "differs from"}] that of the mode file"
      set original [string trim $content(slack,original)]
      set apart {}
      set within 1
      dict for {name value} $slack {
        set difference [expr {abs($value - [dict get $original $name])}]
        lappend apart "$name [format %.2f $value] ([format %.3f $difference] ps off)"
        if {$difference > 1.0} {
          set within 0
        }
      }
      verdict slack $within [join $apart {, }]

      # Added ports: constrained as the first port of their group, the budget from the clock pin
      # in functional operation, and timed at both corners
      dict for {port expected} $added {
        if {[llength [get_ports -quiet $port]] == 0} {
          verdict added_$port 0 "no port $port"
          continue
        }
        set group [lmap each [get_ports -quiet [dict get $expected beside]] { get_full_name $each }]
        set reference [lindex [lsort -dictionary [lsearch -all -inline -exact -not $group $port]] 0]
        set own [port_constraints $content(effective,standalone) $port]
        set like [string map [list "{$reference}" "{$port}"] [port_constraints $content(effective,standalone) $reference]]
        set clock [dict get $expected clock]
        set budgets {}
        foreach line $own {
          if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max -add_delay \[get_ports} $line -> value line_clock] && $line_clock eq $clock} {
            lappend budgets $value
          }
        }
        set budgeted [expr {[llength $budgets] == 1 && abs([lindex $budgets 0] - [dict get $expected budget]) < 1e-6}]
        set timed {}
        foreach {side each_corner} {max slow min fast} {
          with_output_to_variable text { report_checks -to [get_ports $port] -path_delay $side -corner $each_corner -digits 2 }
          if {[regexp {(-?[0-9.]+)\s+slack} $text -> value]} {
            lappend timed "[expr {$side eq "max" ? "setup" : "hold"}]_$corner_tag($each_corner) $value"
          }
        }
        set ok [expr {[llength $own] > 0 && $own eq $like && ($budgeted || ($mode ne "func" && [llength $budgets] == 0)) && [llength $timed] == 2}]
        set budget_text [expr {[llength $budgets] ? "budget [join [lmap value $budgets { format %g $value }] /] ps from $clock" : "no budget from $clock in $mode"}]
        verdict added_$port $ok "[llength $own] constraints [expr {$own eq $like ? "as" : "unlike"}] $reference,\
          $budget_text ([dict get $expected budget] ps in func), slack [expr {[llength $timed] ? [join $timed {, }] : "none"}]"
      }
    }
  }

  default {
    verdict view 0 "no such view: '$view'"
  }
}

if {$failures > 0} {
  puts "FAIL $view: $failures failed"
  exit 1
}
puts "PASS $view"
exit 0
