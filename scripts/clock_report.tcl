# Insertion delay and skew of the fast domains on the routed layout, per mode and corner
source flow/settings.tcl
source flow/common.tcl

set modes {func shift capture}
set shift_clock scan_clk
set report_dir [setting CLOCK_REPORT_DIR $report_dir]
set base_dir [setting CHECK_BASE_DIR ""]
set new_flops [setting CHECK_NEW_FLOPS ""]
set moved_flops [setting CHECK_MOVED_FLOPS ""]
set root_gate_pattern {u_*_root_gate.*}
set insertion_limit [setting CLOCK_INSERTION_LIMIT $insertion_limit]
set skew_limit [setting CLOCK_SKEW_LIMIT $skew_limit]
set level_periods [setting CLOCK_PERIODS ""]

# Registers on the converter side of the adc_clk domain, whose ports are timed against the pin
set port_domain adc_clk
set port_groups {
  capture {u_counter_capture_*.count_falling*}
  output {*agc_out* agc_valid_out* u_dither_gen.dither_*_out*}
}
set port_modes {func}

proc session_file {mode corner} {
  return [stage_report clock_insertion.$mode.$::corner_tag($corner).tsv]
}

# Register and memory clock pins reached from clock nets, and the clock gates on the way
# Buffers, inverters, the clock switch and clock gates (through CLK only) are walked through.
# A clock that reaches a register on any other pin ends there and is listed apart.
proc clock_cone {nets} {
  set sinks {}
  set others {}
  set gates {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      if {[dict exists $::clock_pins $name]} {
        lappend sinks $name
        continue
      }
      if {[dict exists $::register_cells [get_full_name $cell]]
          || ([regexp {^ICG} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] ne "CLK")} {
        lappend others $name
        continue
      }
      if {[regexp {^ICG} [get_property $cell ref_name]]} {
        lappend gates [get_full_name $cell]
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  return [list $sinks $others $gates]
}

# Clock gate whose output drives the gate's CLK through buffers and inverters, or ""
proc parent_gate {gate} {
  set net [get_nets -quiet -of_objects [get_pins $gate/CLK]]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^ICG} $master]} {
      return [get_full_name $cell]
    }
    if {![is_buffer_or_inverter $master]} {
      return ""
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

# Active edge of a clock pin, from its clock-to-output arc or, for a write clock, from its checks
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {clock ps}: latest arrival of the edge at the pin for each clock, from that clock's edge at its port
proc late_arrivals {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Registers that an ECO adds: the name alone or followed by a bit index or the cell suffix
proc is_new_register {cell_name} {
  foreach register $::new_flops {
    set quoted [regsub -all {[][\\$.*+?(){}^|]} $register {\\&}]
    if {[regexp "^$quoted\(\\$|\\\\?\\\[|\$\)" $cell_name]} {
      return 1
    }
  }
  return 0
}

proc give_up {text} {
  puts "FAIL clock report: $text"
  puts $::session "fault\t$::mode $::corner_tag($::corner): $text"
  close $::session
  exit 1
}

# One mode at one corner
set mode [setting CLOCK_MODE ""]
set corner [setting CLOCK_CORNER ""]
if {$mode ne ""} {
  set start [clock milliseconds]
  if {$mode ni $modes || $corner ni $corners} {
    puts "FAIL clock report: CLOCK_MODE must be one of $modes and CLOCK_CORNER one of $corners"
    exit 1
  }
  set session [open [session_file $mode $corner] w]

  # Layout, parasitics and constraints
  set odb_file $result_dir/9_final.odb
  set spef_file $result_dir/$design_name.spef
  foreach file [list $odb_file $spef_file] {
    if {![file exists $file]} {
      give_up "missing $file"
    }
  }
  define_corners $corner
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_db $odb_file
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc

  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      give_up "clock [get_name $clock] is ideal"
    }
  }

  # Periods of the constraints against the level's design file
  # The SDC takes the adc_clk period from ADC_CLK_PERIOD, so a level run without it would be
  # timed at another period.
  if {[llength $level_periods] == 0 || [llength $level_periods] % 2} {
    give_up "CLOCK_PERIODS must hold clock and period (ns) pairs, not '$level_periods'"
  }
  set period_list {}
  foreach {name period_ns} $level_periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      give_up "no clock $name in constraints/$mode.sdc"
    }
    set constrained [get_property $clock period]
    if {abs($constrained - 1000.0 * $period_ns) > 0.05} {
      give_up "$name period [format %.1f $constrained] ps in constraints/$mode.sdc,\
        [format %.1f [expr {1000.0 * $period_ns}]] ps in the level's design file"
    }
    lappend period_list "$name [format %.1f $constrained] ps"
  }
  puts $session "note\tconstraints at the design file's periods: [join $period_list {, }]"

  # Annotation
  # A driver whose net has no load (the unused carry outputs of the adders) has no wire to
  # extract, so only a loaded net without parasitics fails the report.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set reported 0
  set listed 0
  set unloaded 0
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr reported $count
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      give_up "unparsed line of report_parasitic_annotation: $line"
    }
    incr listed
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {$driver eq ""} {
      set driver [get_ports -quiet $pattern]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      give_up "no net found for the unannotated driver $name"
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] == 0} {
      incr unloaded
    } else {
      lappend missing [get_full_name $net]
    }
  }
  if {$listed != $reported} {
    give_up "report_parasitic_annotation counts $reported drivers and lists $listed"
  }
  if {[llength $missing] > 0} {
    give_up "nets with loads but no parasitics in $spef_file: [llength $missing], such as [lrange $missing 0 4]"
  }
  puts $session "note\t$unloaded drivers without parasitics drive no load"

  # Clock pins of every register and memory
  set clock_pins {}
  set register_cells {}
  set memory_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] \
    -filter "is_clock == 1"]
  foreach pin [concat [all_registers -clock_pins] $memory_pins] {
    dict set clock_pins [get_full_name $pin] $pin
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
  }

  # Domains
  # Each fast port reaches the registers behind its own clock controller, and the registers of
  # the controller itself, whatever the mode passes through the switches.
  set member {}
  foreach domain $fast_domains {
    lassign [clock_cone [get_nets -of_objects [get_ports $domain]]] sinks others cone_gates($domain)
    if {[llength $others] > 0} {
      give_up "$domain reaches registers on pins other than their clock, such as [lrange $others 0 4]"
    }
    foreach name $sinks {
      if {[dict exists $member $name]} {
        give_up "$name is reached from both [dict get $member $name] and $domain"
      }
      dict set member $name $domain
    }
  }

  # Arrivals
  # In func and capture the domain's own clock times its registers, in shift scan_clk through the
  # switch. The controller's own registers keep the port clock in shift and are left out there.
  foreach domain $fast_domains {
    set timed($domain) {}
    set kept($domain) {}
  }
  dict for {name pin} $clock_pins {
    set edge [active_edge $pin]
    if {$edge eq ""} {
      give_up "$name has no clocked arc"
    }
    set arrivals [late_arrivals $pin $edge]
    if {![dict exists $member $name]} {
      foreach domain $fast_domains {
        if {[dict exists $arrivals $domain]} {
          give_up "$domain reaches $name outside its own clock tree"
        }
      }
      continue
    }
    set domain [dict get $member $name]
    set clock [expr {$mode eq "shift" ? $shift_clock : $domain}]
    foreach other [dict keys $arrivals] {
      if {$other ni [list $clock $domain]} {
        give_up "$other reaches $name in the $domain domain"
      }
    }
    if {[dict exists $arrivals $clock]} {
      lappend timed($domain) [list $name [dict get $arrivals $clock]]
    } elseif {$mode eq "shift" && [dict exists $arrivals $domain]} {
      lappend kept($domain) $name
    } else {
      give_up "$clock does not reach $name in $mode"
    }
  }

  # Clock pins of the registers that an ECO adds, with the net and cell that drive them
  dict for {name pin} [expr {$new_flops eq {} ? {} : $clock_pins}] {
    set cell [get_cells -of_objects $pin]
    if {![is_new_register [get_full_name $cell]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_cell [expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}]
    set domain [expr {[dict exists $member $name] ? [dict get $member $name] : "-"}]
    puts $session [join [list added $name $domain [get_full_name $net] $driver_cell] \t]
  }

  # Ungated branch
  # The sinks of each domain that its root gate does not stop, as the register file on
  # adc_ctrl_clk, with any sink that a metal-only fix moved there from a gated leaf
  foreach domain $fast_domains {
    set below {}
    set roots 0
    foreach gate [lsort -unique $cone_gates($domain)] {
      if {![string match $root_gate_pattern $gate]} {
        continue
      }
      incr roots
      foreach name [lindex [clock_cone [get_nets -of_objects [get_pins $gate/GCLK]]] 0] {
        dict set below $name 1
      }
    }
    if {$roots != 1} {
      give_up "$domain has $roots root gates matching $root_gate_pattern"
    }
    set ungated {}
    foreach entry $timed($domain) {
      if {![dict exists $below [lindex $entry 0]]} {
        lappend ungated $entry
      }
    }
    set ungated [lsort -real -index 1 $ungated]
    if {[llength $ungated] == 0} {
      puts $session [join [list branch $domain 0 - - - -] \t]
    } else {
      puts $session [join [list branch $domain [llength $ungated] [format %.1f [lindex $ungated 0 1]] \
        [format %.1f [lindex $ungated end 1]] [lindex $ungated 0 0] [lindex $ungated end 0]] \t]
    }
    foreach entry $timed($domain) {
      lassign $entry name arrival
      set cell_name [get_full_name [get_cells -of_objects [dict get $clock_pins $name]]]
      if {$cell_name in $moved_flops} {
        set net [get_full_name [get_nets -of_objects [dict get $clock_pins $name]]]
        puts $session [join [list moved $name $domain [expr {![dict exists $below $name]}] [format %.1f $arrival] $net] \t]
      }
    }
  }

  # Arrival at the converter-side port registers and at the rest of the domain
  if {$mode in $port_modes} {
    set members {}
    foreach {group patterns} $port_groups {
      dict set members $group {}
    }
    dict set members other {}
    foreach entry $timed($port_domain) {
      lassign $entry name arrival
      set cell_name [get_full_name [get_cells -of_objects [dict get $clock_pins $name]]]
      set found other
      foreach {group patterns} $port_groups {
        foreach pattern $patterns {
          if {[string match $pattern $cell_name]} {
            set found $group
          }
        }
        if {$found ne "other"} {
          break
        }
      }
      dict lappend members $found $arrival
    }
    dict for {group arrivals} $members {
      if {[llength $arrivals] == 0} {
        puts $session [join [list port $group 0 - - -] \t]
        continue
      }
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $session [join [list port $group [llength $arrivals] [format %.1f [lindex $arrivals 0]] \
        [format %.1f [lindex $arrivals end]] [format %.1f $mean]] \t]
    }
  }

  # Group gates
  # A gate below another gate's output starts a gated subtree of its own. The root and pulse
  # gates hang on a clock port or a clock switch and are covered by the domain rows.
  foreach domain $fast_domains {
    set clock [expr {$mode eq "shift" ? $shift_clock : $domain}]
    set arrival_of {}
    foreach entry $timed($domain) {
      dict set arrival_of {*}$entry
    }
    set group_gates {}
    foreach gate [lsort -unique $cone_gates($domain)] {
      set parent [parent_gate $gate]
      if {$parent ne ""} {
        lappend group_gates [list $gate $parent]
      }
    }
    puts $session [join [list gates $domain [llength $group_gates]] \t]
    foreach entry $group_gates {
      lassign $entry gate parent
      set clock_pin [get_pins $gate/CLK]
      set edge [active_edge $clock_pin]
      if {$edge eq ""} {
        give_up "$gate/CLK has no clocked arc"
      }
      set gate_arrivals [late_arrivals $clock_pin $edge]
      if {![dict exists $gate_arrivals $clock]} {
        give_up "$clock does not reach $gate/CLK in $mode"
      }
      set gate_arrival [dict get $gate_arrivals $clock]
      set sinks [lindex [clock_cone [get_nets -of_objects [get_pins $gate/GCLK]]] 0]
      set arrivals {}
      foreach name $sinks {
        if {![dict exists $arrival_of $name]} {
          give_up "$name below $gate has no $clock arrival in the $domain domain"
        }
        lappend arrivals [dict get $arrival_of $name]
      }
      if {[llength $arrivals] == 0} {
        puts $session [join [list gate $domain $gate $parent 0 [format %.1f $gate_arrival] - -] \t]
        continue
      }
      set arrivals [lsort -real $arrivals]
      puts $session [join [list gate $domain $gate $parent [llength $arrivals] [format %.1f $gate_arrival] \
        [format %.1f [lindex $arrivals 0]] [format %.1f [lindex $arrivals end]]] \t]
    }
  }

  foreach domain $fast_domains {
    set clock [expr {$mode eq "shift" ? $shift_clock : $domain}]
    set pins [lsort -real -index 1 $timed($domain)]
    if {[llength $pins] == 0} {
      puts $session [join [list row $domain $clock 0 - - - -] \t]
    } else {
      lassign [lindex $pins 0] earliest low
      lassign [lindex $pins end] latest high
      puts $session [join [list row $domain $clock [llength $pins] \
        [format %.1f $low] [format %.1f $high] $earliest $latest] \t]
    }
    if {[llength $kept($domain)] > 0} {
      puts $session "note\t$mode: [llength $kept($domain)] $domain pins stay on the port clock (clock controller) and are left out"
    }
  }
  puts $session "time\t[expr {([clock milliseconds] - $start) / 1000.0}]"
  puts $session end
  close $session
  puts "clock report session $mode $corner_tag($corner) done"
  exit 0
}

# Table of all sessions
set faults {}
set notes {}
set gate_parent {}
set gate_domain {}
set added_pins {}
set moved_pins {}
set seconds 0.0
foreach mode $modes {
  foreach corner $corners {
    set file [session_file $mode $corner]
    set tag $corner_tag($corner)
    if {![file exists $file]} {
      lappend faults "$mode $tag: no result, the session did not run"
      continue
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lindex $lines end] ne "end" && [lsearch -glob $lines "fault\t*"] < 0} {
      lappend faults "$mode $tag: the session did not finish"
    }
    foreach line $lines {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        row {
          lassign $fields - domain clock count low high earliest latest
          set result($domain,$mode,$tag) [list $clock $count $low $high $earliest $latest]
        }
        fault {
          lappend faults [lindex $fields 1]
        }
        note {
          if {[lindex $fields 1] ni $notes} {
            lappend notes [lindex $fields 1]
          }
        }
        added {
          dict set added_pins [lindex $fields 1] [lrange $fields 2 end]
        }
        branch {
          set branch_result([lindex $fields 1],$mode,$tag) [lrange $fields 2 end]
        }
        moved {
          lassign $fields - name domain ungated arrival net
          set moved_result($name,$mode,$tag) [list $domain $ungated $arrival $net]
          dict set moved_pins $name 1
        }
        port {
          set port_result([lindex $fields 1],$mode,$tag) [lrange $fields 2 end]
        }
        gates {
          set gate_count([lindex $fields 1],$mode,$tag) [lindex $fields 2]
        }
        gate {
          lassign $fields - domain gate parent count clock_arrival low high
          dict set gate_parent $gate $parent
          dict set gate_domain $gate $domain
          set gate_result($gate,$mode,$tag) [list $count $clock_arrival $low $high]
        }
        time {
          set seconds [expr {$seconds + [lindex $fields 1]}]
        }
        end {}
        default {
          lappend faults "$mode $tag: unparsed line in $file: $line"
        }
      }
    }
  }
}

set table [list [format "%-8s %-8s %-6s %-9s %6s %8s %8s %8s  %s" \
  domain mode corner clock pins min_ps max_ps skew_ps verdict]]
set places {}
set over 0
foreach domain $fast_domains {
  foreach mode $modes {
    foreach corner $corners {
      set tag $corner_tag($corner)
      if {![info exists result($domain,$mode,$tag)]} {
        set result($domain,$mode,$tag) [list - - - - - -]
      }
      lassign $result($domain,$mode,$tag) clock count low high earliest latest
      if {$count eq "-"} {
        set verdict "FAIL no result"
        set skew -
      } elseif {$count == 0} {
        set verdict "FAIL no pins"
        set skew -
      } else {
        set skew [format %.1f [expr {$high - $low}]]
        set reasons {}
        if {$high > $insertion_limit} {
          lappend reasons insertion
        }
        if {$skew > $skew_limit} {
          lappend reasons skew
        }
        set verdict [expr {$reasons eq {} ? "PASS" : "FAIL [join $reasons { and }]"}]
        lappend places [format "%-8s %-8s %-6s latest %s, earliest %s" $domain $mode $tag $latest $earliest]
      }
      if {$verdict ne "PASS"} {
        incr over
      }
      lappend table [format "%-8s %-8s %-6s %-9s %6s %8s %8s %8s  %s" \
        $domain $mode $tag $clock $count $low $high $skew $verdict]
    }
  }
}

# Sinks against the release that an ECO starts from
# Every row must hold the release's pins and those of the added registers, and each added register
# must hang on a clock net and driver that the release already has.
set sink_lines {}
if {$base_dir ne ""} {
  set base_report $base_dir/reports/clock_insertion.rpt
  set base_netlist $base_dir/$design_name.v
  if {![file exists $base_report] || ![file exists $base_netlist]} {
    lappend faults "missing $base_report or $base_netlist"
  } else {
    set stream [open $base_report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^(\S+)\s+(func|shift|capture)\s+(\S+)\s+\S+\s+(\d+)\s} $line -> domain mode tag count]} {
        set base_count($domain,$mode,$tag) $count
      }
    }
    close $stream
    set stream [open $base_netlist]
    set release_text [read $stream]
    close $stream

    set added_count {}
    foreach domain $fast_domains {
      dict set added_count $domain 0
    }
    dict for {name fields} $added_pins {
      lassign $fields domain net driver
      set known {}
      foreach object [list $net $driver] {
        set found [expr {[string first " $object " $release_text] >= 0 || [string first " $object;" $release_text] >= 0
                         || [string first "\\$object " $release_text] >= 0}]
        lappend known $found
      }
      if {$domain ni $fast_domains} {
        lappend faults "added $name is reached from no fast clock"
      } else {
        dict incr added_count $domain
      }
      if {[lindex $known 0] && [lindex $known 1]} {
        lappend sink_lines "added $name: $domain, on $net from $driver, both in the release"
      } else {
        lappend faults "added $name: $domain, on $net from $driver, not both in the release netlist $base_netlist"
      }
    }
    if {[dict size $added_pins] == 0 && $new_flops ne {}} {
      lappend faults "no clock pin of $new_flops"
    }
    foreach domain $fast_domains {
      foreach mode $modes {
        foreach corner $corners {
          set tag $corner_tag($corner)
          set count [lindex $result($domain,$mode,$tag) 1]
          if {![info exists base_count($domain,$mode,$tag)]} {
            lappend faults "$domain $mode $tag: no row in $base_report"
            continue
          }
          set want [expr {$base_count($domain,$mode,$tag) + [dict get $added_count $domain]}]
          if {$count ne $want} {
            lappend faults "$domain $mode $tag: $count pins, $base_count($domain,$mode,$tag) in the release and\
              [dict get $added_count $domain] added"
          }
        }
      }
      lappend sink_lines "$domain: [dict get $added_count $domain] clock pins of added registers"
    }
  }
}

# Port registers, reported and not judged
set port_table [list [format "%-8s %-8s %-6s %6s %8s %8s %8s %9s" group mode corner pins min_ps max_ps mean_ps spread_ps]]
foreach mode $port_modes {
  foreach corner $corners {
    set tag $corner_tag($corner)
    foreach group [concat [dict keys $port_groups] other] {
      if {![info exists port_result($group,$mode,$tag)]} {
        lappend faults "$mode $tag: no port register figure for $group"
        continue
      }
      lassign $port_result($group,$mode,$tag) count low high mean
      set spread [expr {$count > 0 ? [format %.1f [expr {$high - $low}]] : "-"}]
      lappend port_table [format "%-8s %-8s %-6s %6s %8s %8s %8s %9s" $group $mode $tag $count $low $high $mean $spread]
    }
  }
}

# Ungated branches, reported; a sink that a fix moved must be on its domain's ungated branch
set branch_table [list [format "%-8s %-8s %-6s %6s %8s %8s %9s  %s" domain mode corner pins min_ps max_ps skew_ps moved]]
foreach domain $fast_domains {
  foreach mode $modes {
    foreach corner $corners {
      set tag $corner_tag($corner)
      if {![info exists branch_result($domain,$mode,$tag)]} {
        lappend faults "$mode $tag: no ungated branch figure for $domain"
        continue
      }
      lassign $branch_result($domain,$mode,$tag) count low high earliest latest
      set skew [expr {$count > 0 ? [format %.1f [expr {$high - $low}]] : "-"}]
      set moved_text {}
      foreach name [dict keys $moved_pins] {
        if {![info exists moved_result($name,$mode,$tag)]} {
          lappend faults "$mode $tag: no arrival at the moved sink $name"
          continue
        }
        lassign $moved_result($name,$mode,$tag) moved_domain ungated arrival net
        if {$moved_domain ne $domain} {
          continue
        }
        if {!$ungated} {
          lappend faults "$mode $tag: the moved sink $name is below a clock gate"
        }
        lappend moved_text "$name $arrival ps on $net"
      }
      lappend branch_table [format "%-8s %-8s %-6s %6s %8s %8s %9s  %s" $domain $mode $tag $count $low $high $skew \
        [expr {$moved_text eq {} ? "-" : [join $moved_text {, }]}]]
    }
  }
}
foreach name $moved_flops {
  if {![string match *$name* [dict keys $moved_pins]]} {
    lappend faults "the moved sink $name was not found in any domain"
  }
}

# Gated subtrees, reported and not judged
# Their sinks are counted in their domain's rows above, against the same limits.
set gate_table [list [format "%-8s %-52s %-8s %-6s %6s %8s %8s %8s %9s" \
  domain gate mode corner sinks clk_ps min_ps max_ps spread_ps]]
set gate_lines {}
foreach domain $fast_domains {
  set counts {}
  foreach mode $modes {
    foreach corner $corners {
      set tag $corner_tag($corner)
      if {![info exists gate_count($domain,$mode,$tag)]} {
        lappend faults "$mode $tag: no count of $domain group gates"
        continue
      }
      lappend counts $gate_count($domain,$mode,$tag)
    }
  }
  set counts [lsort -unique $counts]
  if {[llength $counts] > 1} {
    lappend faults "$domain: [join $counts { or }] group gates, by mode and corner"
  }
  set gates [lsort [dict keys [dict filter $gate_domain value $domain]]]
  if {[llength $gates] == 0} {
    lappend gate_lines "$domain: no group gates, every gate of the domain hangs on its port or its clock switch"
  } else {
    lappend gate_lines "$domain: [llength $gates] group gates"
  }
  foreach gate $gates {
    lappend gate_lines "  $gate below [dict get $gate_parent $gate]"
    foreach mode $modes {
      foreach corner $corners {
        set tag $corner_tag($corner)
        if {![info exists gate_result($gate,$mode,$tag)]} {
          lappend faults "$mode $tag: no figures for the group gate $gate"
          continue
        }
        lassign $gate_result($gate,$mode,$tag) count clock_arrival low high
        set spread [expr {$count > 0 ? [format %.1f [expr {$high - $low}]] : "-"}]
        lappend gate_table [format "%-8s %-52s %-8s %-6s %6s %8s %8s %8s %9s" \
          $domain $gate $mode $tag $count $clock_arrival $low $high $spread]
      }
    }
  }
}

set text [list \
  "Clock insertion delay and skew: $result_dir/9_final.odb with $result_dir/$design_name.spef" \
  "" \
  "Each clock pin of a register or memory gives the late arrival of its active edge, counted from the" \
  "clock's edge at its port, with the mode's constraints and their late derate. max_ps is the insertion" \
  "delay, min_ps the earliest of the same late arrivals and skew_ps their spread at one corner." \
  "" \
  {*}$table \
  "" \
  "limits: insertion $insertion_limit ps, skew $skew_limit ps"]
if {[llength $places] > 0} {
  lappend text "" {*}$places
}
lappend text "" "Arrival of the $port_domain edge at the converter-side port registers, against the rest of the domain" \
  "(capture: the falling-edge counter capture flops, output: the flops behind the agc_* and cnv_dither_*" \
  "ports, other: every other $port_domain sink). Reported, not judged." "" {*}$port_table
lappend text "" "Ungated branch of each domain: the register and memory clock pins that its root gate does not stop" \
  "(adc_clk: the register file on adc_ctrl_clk and the controller), with any sink that a metal-only fix" \
  "moved there from a gated leaf. Reported; each moved sink must be on it." "" {*}$branch_table
lappend text "" "Group clock gates: every gate whose clock comes from another gate's output through buffers" \
  "and inverters, with the arrival at its CLK pin (clk_ps) and the earliest and latest arrival at the" \
  "register and memory clock pins below it. Reported, not judged." "" {*}$gate_lines
if {[dict size $gate_domain] > 0} {
  lappend text "" {*}$gate_table
}
if {[llength $sink_lines] > 0} {
  lappend text "" "Sinks against $base_dir:" {*}$sink_lines
}
lappend text "" {*}$notes "sessions: [format %.0f $seconds] s in all"
if {[llength $faults] > 0} {
  lappend text "" {*}[lmap fault $faults { string cat "fault: " $fault }]
}
if {$over > 0 || [llength $faults] > 0} {
  set status 1
  lappend text "" "FAIL clock report: $over rows fail, [llength $faults] faults"
} else {
  set status 0
  lappend text "" "PASS clock report: [llength $fast_domains] domains, [llength $modes] modes, [llength $corners] corners"
}

set report [open [stage_report clock_insertion.rpt] w]
puts $report [join $text \n]
close $report
puts [join $text \n]
exit $status
