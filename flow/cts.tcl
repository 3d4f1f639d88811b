# Clock tree: SLVT buffers, wire values of M5, then repair against the propagated clocks
source flow/settings.tcl
source flow/common.tcl

open_stage 5_stitch

# Port branch
# With a port branch, the converter-side port registers leave the root gate's net before the
# tree is built, and take a branch of their own from that net after it. Their budgets count
# from the adc_clk pin, so they must see the clock ahead of the rest of the domain.
set branch_sinks {}
if {$port_branch_root ne ""} {
  set root_net [[[[block] findInst $port_branch_root] findITerm GCLK] getNet]
  set branch_sinks [port_flops $port_cell_ports]
  foreach inst [[block] getInsts] {
    if {[instance_matches [$inst getName] $port_branch_registers]} {
      lappend branch_sinks $inst
    }
  }
  set branch_sinks [lsort -unique $branch_sinks]
  foreach inst $branch_sinks {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $root_net} {
      error "port register [$inst getName] is not clocked from $port_branch_root"
    }
    $clock_pin disconnect
  }
  puts "cts: [llength $branch_sinks] port registers taken off [$root_net getName]"
}

# Gate sizes
foreach {name master} $clock_gate_masters {
  [[block] findInst $name] swapMaster [find_master $master]
}

# Direct clock gates
# These gates take their clock straight from the net ahead of them after the tree is built,
# not from a leaf of that net's tree, which saves a buffer level for the whole domain.
set direct_gates {}
foreach name $direct_clock_gates {
  set clock_pin [[[block] findInst $name] findITerm CLK]
  lappend direct_gates [list $clock_pin [$clock_pin getNet]]
}
foreach {name pin} $direct_clock_pins {
  set clock_pin [[[block] findInst $name] findITerm $pin]
  lappend direct_gates [list $clock_pin [$clock_pin getNet]]
}

# Tree
# The platform's clock wire value (51 ohm/um) is well above M5's 19, so the tree is
# estimated on M5, where its trunks run.
set_wire_rc -clock -layer $clock_wire_layer
set cts_arguments [setting CTS_ARGS ""]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels {*}$cts_arguments

# A net driven by a port feeds the tree's root buffer, whose output the gate takes
foreach entry $direct_gates {
  lassign $entry clock_pin net
  if {[string match "*dbBTerm*" [net_driver $net]]} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      error "port net [$net getName] has [llength $loads] loads after the tree, expected its root buffer"
    }
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  set leaf_net [$clock_pin getNet]
  if {$leaf_net eq $net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $net
  # A leaf buffer left without loads goes
  if {[llength [$leaf_net getITerms]] == 1} {
    set leaf_buffer [[lindex [$leaf_net getITerms] 0] getInst]
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
  puts "cts: [[$clock_pin getInst] getName] clocked from [$net getName]"
}

if {$port_branch_root ne ""} {
  set gate_box [[[block] findInst $port_branch_root] getBBox]
  set branch_net [odb::dbNet_create [block] port_branch_clock]
  $branch_net setSigType CLOCK
  set driver [odb::dbInst_create [block] [find_master $port_branch_buffer] port_branch_root]
  [$driver findITerm A] connect $root_net
  [$driver findITerm Y] connect $branch_net
  $driver setLocation [$gate_box xMin] [$gate_box yMin]
  $driver setPlacementStatus PLACED

  # The falling-edge capture flops see their edge later than the output flops see theirs, so
  # their leaves hang on the root gate's net and the output flops' leaves on the branch buffer.
  set output_sinks [port_flops $port_cell_ports]
  set capture_sinks {}
  foreach inst $branch_sinks {
    if {$inst ni $output_sinks} {
      lappend capture_sinks $inst
    }
  }
  set capture_net $root_net
  if {$port_branch_capture_buffer ne ""} {
    set capture_net [odb::dbNet_create [block] port_branch_capture_clock]
    $capture_net setSigType CLOCK
    set driver [odb::dbInst_create [block] [find_master $port_branch_capture_buffer] port_branch_capture_root]
    [$driver findITerm A] connect $root_net
    [$driver findITerm Y] connect $capture_net
    $driver setLocation [$gate_box xMin] [$gate_box yMin]
    $driver setPlacementStatus PLACED
  }
  set leaf 0
  foreach {sinks source leaves master} [list $capture_sinks $capture_net $port_branch_capture_leaves \
      $port_branch_capture_leaf_buffer $output_sinks $branch_net $port_branch_output_leaves $port_branch_leaf_buffer] {
    # Leaves: the sinks in runs of equal count along the west edge, one buffer at each run's centre
    set ordered {}
    foreach inst $sinks {
      lappend ordered [list [lindex [$inst getLocation] 1] $inst]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set per_leaf [expr {int(ceil([llength $ordered] / double($leaves)))}]
    for {set run_index 0} {$run_index < $leaves} {incr run_index} {
      set run [lrange $ordered [expr {$run_index * $per_leaf}] [expr {($run_index + 1) * $per_leaf - 1}]]
      set leaf_net [odb::dbNet_create [block] port_branch_clock_$leaf]
      $leaf_net setSigType CLOCK
      set buffer [odb::dbInst_create [block] [find_master $master] port_branch_leaf_$leaf]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $leaf_net
      set sum_x 0
      set sum_y 0
      foreach entry $run {
        set inst [lindex $entry 1]
        [$inst findITerm CLK] connect $leaf_net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
      $buffer setPlacementStatus PLACED
      incr leaf
    }
    puts "cts: [llength $sinks] port registers on $leaves leaves from [$source getName]"
  }
  global_connect
}
set_propagated_clock [all_clocks]

# Port budgets count from the propagated clocks now
read_constraints 1
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1 > [stage_report cts_latency_before_repair.rpt]

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
set report [stage_report cts_timing.rpt]
report_clock_latency -corner slow -digits 1 > $report
report_clock_skew -corner slow -digits 1 >> $report
foreach clock [concat $scan_domains scan_clk] {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format end >> $report
  report_checks -path_delay min -corner fast -to [get_clocks $clock] -format end >> $report
}
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_design_area >> $report

check_spares 6_cts
save_stage 6_cts
