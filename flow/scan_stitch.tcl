# Scan stitch by location, scan_en tree, repair and detailed placement
source flow/settings.tcl
source flow/common.tcl

# A layout with spare cells starts from the stage that placed them
open_stage [setting STITCH_START 4_place]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose D comes from a flop of another domain is a synchronizer's first stage
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
      return 0
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^S?DF} $master_name]} {
      set clocking [flop_clocking $source]
      return [expr {$clocking ne {} && [lindex $clocking 0] ne $domain}]
    }
    if {![is_buffer_or_inverter $master_name]} {
      return 0
    }
    set net [[lindex [input_iterms $source] 0] getNet]
  }
  return 0
}

# Scan flops by domain
foreach domain $scan_domains {
  set flops($domain) {}
}
set unclocked {}
foreach inst [[block] getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]] || [regexp -- $spare_pattern [$inst getName]]} {
    continue
  }
  set clocking [flop_clocking $inst]
  if {$clocking eq {}} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign $clocking domain falling
  lappend flops($domain) [list $inst $falling {*}[centre $inst]]
}
if {$unclocked ne {}} {
  error "scan flops without a functional clock: [lrange $unclocked 0 9]"
}

# Kept order
# The file lists the flops of the domain's one chain from scan_in to scan_out. The chain must hold
# exactly those flops, and its last flop is checked again, since the order is no longer ours.
proc kept_order {domain members file} {
  if {$::chains($domain) != 1} {
    error "$domain has $::chains($domain) chains, a kept order needs one"
  }
  set names {}
  foreach inst $members {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set ordered {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    if {![dict exists $names $name]} {
      error "kept order of $domain: $name is not a scan flop of the domain"
    }
    lappend ordered [dict get $names $name]
    dict unset names $name
  }
  close $handle
  if {[dict size $names] > 0} {
    error "kept order of $domain: [dict size $names] flops are not in $file, such as [lrange [dict keys $names] 0 4]"
  }
  if {[first_stage [lindex $ordered end] $domain]} {
    error "kept order of $domain ends on a synchronizer's first stage"
  }
  puts "stitch: $domain keeps the order of $file, [llength $ordered] flops"
  return $ordered
}

# Chains per domain
# Chains are shared out in proportion to the flop count, at least one a domain, by
# largest remainder.
set total 0
foreach domain $scan_domains {
  incr total [llength $flops($domain)]
}
set assigned 0
set remainders {}
foreach domain $scan_domains {
  set exact [expr {double($scan_chain_count) * [llength $flops($domain)] / $total}]
  set chains($domain) [expr {max(1, int($exact))}]
  incr assigned $chains($domain)
  lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $scan_chain_count} {
    break
  }
  incr chains([lindex $entry 0])
  incr assigned
}
if {$assigned != $scan_chain_count} {
  error "chain count $assigned is not $scan_chain_count"
}

# Order by location
# Flops run in a serpentine over horizontal strips, and each chain takes an equal
# share of that order, so that a chain covers one compact area.
set dbu [[block] getDbUnitsPerMicron]
set strip [expr {round(10.0 * $dbu)}]
foreach domain $scan_domains {
  set ordered {}
  foreach entry $flops($domain) {
    lassign $entry inst falling x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $falling $row $key]
  }
  set ordered [lsort -integer -index 3 $ordered]
  set serpentine($domain) [lsort -integer -index 2 $ordered]
}

# Chains of a domain, as {domain centre members falling_count}, with the given lengths in
# serpentine order or, with none given, equal shares
proc domain_chains {domain lengths} {
  set ordered $::serpentine($domain)
  set count [llength $ordered]
  set chain_count $::chains($domain)
  if {$lengths eq {}} {
    for {set index 0} {$index < $chain_count} {incr index} {
      lappend lengths [expr {($index + 1) * $count / $chain_count - $index * $count / $chain_count}]
    }
  }
  if {[tcl::mathop::+ {*}$lengths] != $count} {
    error "chains of $domain: lengths $lengths for $count flops"
  }
  set result {}
  set first 0
  foreach length $lengths {
    set last [expr {$first + $length - 1}]
    set falling_part {}
    set rising_part {}
    foreach entry [lrange $ordered $first $last] {
      if {[lindex $entry 1]} {
        lappend falling_part [lindex $entry 0]
      } else {
        lappend rising_part [lindex $entry 0]
      }
    }
    set first [expr {$last + 1}]

    # Falling-edge flops lead, so that each bit moves one place per scan_clk cycle
    # without a lockup latch. The last flop must be no synchronizer's first stage.
    set end [expr {[llength $rising_part] - 1}]
    while {$end >= 0 && [first_stage [lindex $rising_part $end] $domain]} {
      incr end -1
    }
    if {$end < 0} {
      error "a chain of $domain has no rising-edge flop to end on"
    }
    set last_flop [lindex $rising_part $end]
    set rising_part [concat [lreplace $rising_part $end $end] [list $last_flop]]
    set members [concat $falling_part $rising_part]

    # A domain with a kept order takes its chain as an earlier layout stitched it
    if {[dict exists $::scan_kept_orders $domain]} {
      set members [kept_order $domain $members [dict get $::scan_kept_orders $domain]]
    }

    set sum_x 0
    foreach inst $members {
      incr sum_x [lindex [centre $inst] 0]
    }
    lappend result [list $domain [expr {$sum_x / [llength $members]}] $members [llength $falling_part]]
  }
  return $result
}

set chain_list {}
foreach domain $scan_domains {
  lappend chain_list {*}[domain_chains $domain {}]
}

# Kept lengths
# With the chain lengths of an earlier layout, by scan port, each chain takes the length of the
# port that its place gives it, and the ports are given again from the new chains.
if {[llength $scan_kept_lengths] > 0} {
  if {[llength $scan_kept_lengths] != $scan_chain_count} {
    error "kept chain lengths: [llength $scan_kept_lengths] given for $scan_chain_count chains"
  }
  set by_place [lsort -integer -index 1 $chain_list]
  foreach domain $scan_domains {
    set lengths {}
    foreach chain $chain_list {
      if {[lindex $chain 0] eq $domain} {
        lappend lengths [lindex $scan_kept_lengths [lsearch -exact $by_place $chain]]
      }
    }
    set kept($domain) $lengths
  }
  set chain_list {}
  foreach domain $scan_domains {
    lappend chain_list {*}[domain_chains $domain $kept($domain)]
  }
  set given {}
  foreach chain [lsort -integer -index 1 $chain_list] {
    lappend given [llength [lindex $chain 2]]
  }
  if {$given ne $scan_kept_lengths} {
    error "kept chain lengths: the ports would take $given, not $scan_kept_lengths"
  }
  puts "stitch: chain lengths by port kept: $given"
}

# Ports
# Chains take scan_in[i] and scan_out[i] from west to east by the centre of their flops.
proc port_net {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $port]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Cells left driving nothing after a port is taken over
proc remove_dangling {inst} {
  while {$inst ne "NULL"} {
    set output [output_iterm $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
    set next NULL
    foreach input [input_iterms $inst] {
      set input_net [$input getNet]
      if {$input_net ne "NULL"} {
        set driver [net_driver $input_net]
        $input disconnect
        if {$driver ne "NULL" && ![string match "*dbBTerm*" $driver]} {
          set next [$driver getInst]
        }
        if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
          odb::dbNet_destroy $input_net
        }
      }
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    set inst $next
  }
}

set buffer_master [find_master BUFx4_ASAP7_75t_R]
set chain_list [lsort -integer -index 1 $chain_list]
set report [open [stage_report scan_chains.rpt] w]
puts $report [format "%-6s %-8s %7s %8s  %-s" chain domain flops falling "last flop"]
set index 0
foreach chain $chain_list {
  lassign $chain domain centre_x members falling_count

  # Scan in through a port buffer
  set in_bterm [[block] findBTerm "scan_in\[$index\]"]
  set in_net [port_net "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create [block] $buffer_master "scan_in_buffer_$index"]
  set buffered_net [odb::dbNet_create [block] "scan_in_buffered_$index"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $buffered_net
  $in_buffer setLocation [[$in_bterm getBBox] xMin] [[[block] getCoreArea] yMin]
  $in_buffer setPlacementStatus PLACED
  # Timing repair removes buffers that it finds idle, and sign-off wants one at every port
  $in_buffer setDoNotTouch 1
  set previous_net $buffered_net

  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    set previous_net [output_net $inst]
  }

  # Scan out: the port buffer takes the last QN, and the tie behind it goes
  set out_bterm [[block] findBTerm "scan_out\[$index\]"]
  set out_net [port_net "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [is_buffer_or_inverter [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set buffer_input [lindex [input_iterms $port_buffer] 0]
    set old_net [$buffer_input getNet]
    set old_driver [expr {$old_net eq "NULL" ? "NULL" : [net_driver $old_net]}]
    $buffer_input disconnect
    $buffer_input connect $previous_net
    if {$old_driver ne "NULL" && ![string match "*dbBTerm*" $old_driver]} {
      remove_dangling [$old_driver getInst]
    }
  } else {
    if {$driver ne "NULL"} {
      set old_inst [$driver getInst]
      $out_bterm disconnect
      remove_dangling $old_inst
    } else {
      $out_bterm disconnect
    }
    $out_bterm connect $previous_net
  }

  puts $report [format "%-6d %-8s %7d %8d  %s" $index $domain [llength $members] $falling_count [[lindex $members end] getName]]
  incr index
}
close $report
global_connect

# scan_en tree and repair
# repair_design splits every net above the fanout limit into a buffer tree, and
# scan_en, which reaches every scan flop, is the largest of them.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
set scan_enable_loads [llength [[[[block] findBTerm $scan_enable_port] getNet] getITerms]]
puts "stitch: scan_en drives $scan_enable_loads pins after repair"

# Detailed placement
detailed_placement
improve_placement
check_placement

# Reports at the slow corner
estimate_parasitics -placement
set report [stage_report placed_timing.rpt]
foreach clock [concat $scan_domains scan_clk] {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format end >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

check_spares 5_stitch
save_stage 5_stitch
