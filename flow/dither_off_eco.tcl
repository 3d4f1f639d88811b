# Release 1.5 ECO, netlist edit: DITHER_OFF and the staging registers' reset onto release 1.4's spare cells
source flow/settings.tcl
source flow/common.tcl

set start_db  [setting ECO_START_DB build/rancagua_adc_spare/9_final.odb]
set spare_map [setting ECO_SPARE_MAP eco2/spare_map.tsv]
set edit_def  $result_dir/8e_edit.def
set new_prefix eco2_

read_db $start_db
set dbu [[block] getDbUnitsPerMicron]
set report [open [stage_report dither_off_eco.rpt] w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Start state
array set start_place {}
foreach inst [[block] getInsts] {
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Connections
# Instance, pin, net. A net named eco2_* is new. The flop that holds DITHER_OFF comes from the
# cluster inside the ungated adc_ctrl_clk leaf clknet_leaf_4__1669_; its clock pin leaves the
# gated tree for that leaf. Its QN is ~DITHER_OFF.
set flop spare_c62_flop
set scan_successor {u_adc_registers.table_stage[23]$_DFFE_PP_}
set connections {
  spare_c62_flop        CLK clknet_leaf_4__1669_
  spare_c62_flop        SE  net2760
  spare_c62_flop        SI  _0204_
  spare_c62_flop        QN  eco2_dither_off_n
  spare_c62_flop        D   eco2_dither_off_d
  {u_adc_registers.table_stage[23]$_DFFE_PP_} SI eco2_dither_off_n

  spare_c62_ao32        A1  u_adc_registers._0742_
  spare_c62_ao32        A2  net3904
  spare_c62_ao32        A3  eco2_write_data_3
  spare_c62_ao32        B1  eco2_dither_off
  spare_c62_ao32        B2  u_adc_registers._0743_
  spare_c62_ao32        Y   eco2_dither_off_d
  spare_c62_inv_0       A   _0249_
  spare_c62_inv_0       Y   eco2_write_data_3
  spare_c62_inv_1       A   eco2_dither_off_n
  spare_c62_inv_1       Y   eco2_dither_off
  spare_c62_buf_strong  A   eco2_dither_off_n
  spare_c62_buf_strong  Y   eco2_dither_off_west_n

  spare_c11_inv_0       A   eco2_dither_off_west_n
  spare_c11_inv_0       Y   eco2_dither_off_west
  spare_c11_and2        A   _1899_
  spare_c11_and2        B   net4058
  spare_c11_and2        Y   eco2_address_0
  spare_c11_ao32        A1  u_adc_registers._0097_
  spare_c11_ao32        A2  net938
  spare_c11_ao32        B1  eco2_address_0
  spare_c11_ao32        B2  eco2_dither_off_west
  spare_c11_ao32        Y   eco2_read_data_3
  u_adc_registers._0825_ B2 eco2_read_data_3
  u_adc_registers._0825_ B3 eco2_read_data_3

  spare_c09_and2        A   u_dither_gen._200_
  spare_c09_and2        B   eco2_dither_off_west_n
  spare_c09_and2        Y   eco2_dither_a_0
  {u_dither_gen.dither_a_out[0]$_DFF_P_} D eco2_dither_a_0
  spare_c09_ao32        A1  u_dither_gen._201_
  spare_c09_ao32        A2  eco2_dither_off_west_n
  spare_c09_ao32        B1  u_dither_gen._201_
  spare_c09_ao32        B2  eco2_dither_off_west_n
  spare_c09_ao32        Y   eco2_dither_a_1
  {u_dither_gen.dither_a_out[1]$_DFF_P_} D eco2_dither_a_1
  spare_c09_nand2       A   u_dither_gen._202_
  spare_c09_nand2       B   eco2_dither_off_west_n
  spare_c09_nand2       Y   eco2_dither_a_2_n
  spare_c09_inv_0       A   eco2_dither_a_2_n
  spare_c09_inv_0       Y   eco2_dither_a_2
  {u_dither_gen.dither_a_out[2]$_DFF_P_} D eco2_dither_a_2
  spare_c09_inv_1       A   u_dither_gen._203_
  spare_c09_inv_1       Y   eco2_lfsr_a_3_n
  spare_c09_nor2_0      A   eco2_lfsr_a_3_n
  spare_c09_nor2_0      B   eco2_dither_off_west
  spare_c09_nor2_0      Y   eco2_dither_a_3
  {u_dither_gen.dither_a_out[3]$_DFF_P_} D eco2_dither_a_3

  spare_c12_and2        A   u_dither_gen._204_
  spare_c12_and2        B   eco2_dither_off_west_n
  spare_c12_and2        Y   eco2_dither_b_0
  {u_dither_gen.dither_b_out[0]$_DFF_P_} D eco2_dither_b_0
  spare_c12_ao32        A1  u_dither_gen._205_
  spare_c12_ao32        A2  eco2_dither_off_west_n
  spare_c12_ao32        B1  u_dither_gen._205_
  spare_c12_ao32        B2  eco2_dither_off_west_n
  spare_c12_ao32        Y   eco2_dither_b_1
  {u_dither_gen.dither_b_out[1]$_DFF_P_} D eco2_dither_b_1
  spare_c12_nand2       A   u_dither_gen._206_
  spare_c12_nand2       B   eco2_dither_off_west_n
  spare_c12_nand2       Y   eco2_dither_b_2_n
  spare_c12_inv_0       A   eco2_dither_b_2_n
  spare_c12_inv_0       Y   eco2_dither_b_2
  {u_dither_gen.dither_b_out[2]$_DFF_P_} D eco2_dither_b_2
  spare_c12_inv_1       A   u_dither_gen._207_
  spare_c12_inv_1       Y   eco2_lfsr_b_3_n
  spare_c12_nor2_0      A   eco2_lfsr_b_3_n
  spare_c12_nor2_0      B   eco2_dither_off_west
  spare_c12_nor2_0      Y   eco2_dither_b_3
  {u_dither_gen.dither_b_out[3]$_DFF_P_} D eco2_dither_b_3
}

# Staging registers cleared by the adc reset
# Each staging bit is an AO32 that takes the write data under a load select and holds its own
# value under the inverse select. Synthesis and repair built both selects of each register as a
# small tree of inverters from one AND2, seven nets in all. The tree stays as it was, ungated, and
# each of the seven nets now reaches its AO32 pins through a spare AND with the inverse of the adc
# reset (net3904, net3909 and net3920 are leaves of that reset's tree), so both arms of every
# staging bit are 0 while the reset is asserted. Inverter inputs move to the ungated tree so that
# every select passes one spare gate only.
lappend connections {*}{
  u_adc_registers._1328_ Y  eco2_table_load
  u_adc_registers._1329_ A  eco2_table_load
  rebuffer2090          A   eco2_table_load
  spare_c14_nand2       A   eco2_table_load
  spare_c14_nand2       B   net3920
  spare_c14_nand2       Y   eco2_table_load_n
  spare_c14_inv_0       A   eco2_table_load_n
  spare_c14_inv_0       Y   u_adc_registers._0651_
  u_adc_registers._1329_ Y  eco2_table_hold
  spare_c14_and2        A   eco2_table_hold
  spare_c14_and2        B   net3920
  spare_c14_and2        Y   u_adc_registers._0652_
  rebuffer2090          Y   eco2_table_hold_east
  rebuffer2091          A   eco2_table_hold_east
  spare_c40_and2        A   eco2_table_hold_east
  spare_c40_and2        B   net3909
  spare_c40_and2        Y   net2090
  rebuffer2091          Y   eco2_table_load_east
  spare_c40_ao32        A1  eco2_table_load_east
  spare_c40_ao32        A2  net3909
  spare_c40_ao32        B1  eco2_table_load_east
  spare_c40_ao32        B2  net3909
  spare_c40_ao32        Y   net2091

  u_adc_registers._1362_ Y  eco2_stats_load
  rebuffer2092          A   eco2_stats_load
  spare_c40_nand2       A   eco2_stats_load
  spare_c40_nand2       B   net3909
  spare_c40_nand2       Y   eco2_stats_load_n
  spare_c40_inv_0       A   eco2_stats_load_n
  spare_c40_inv_0       Y   u_adc_registers._0685_
  rebuffer2092          Y   eco2_stats_hold
  u_adc_registers._1363_ A  eco2_stats_hold
  spare_c62_and2        A   eco2_stats_hold
  spare_c62_and2        B   net3904
  spare_c62_and2        Y   net2092
  u_adc_registers._1363_ Y  eco2_stats_load_west
  spare_c14_ao32        A1  eco2_stats_load_west
  spare_c14_ao32        A2  net3920
  spare_c14_ao32        B1  eco2_stats_load_west
  spare_c14_ao32        B2  net3920
  spare_c14_ao32        Y   u_adc_registers._0686_
}

# Mapping table
# Every spare that the edit touches is listed, and its cut tie pins are the ones the table gives.
set table_spares {}
set table [open $spare_map]
gets $table
while {[gets $table line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] function spare master cluster domain distance serves cut
  lappend table_spares $spare
  set table_cut($spare) [lsort [split $cut ,]]
  set table_serves($spare) $serves
  set table_master($spare) $master
}
close $table

# Checks before the edit
set used_spares {}
foreach {inst_name pin_name net_name} $connections {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  if {[$inst findITerm $pin_name] eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  if {[regexp -- $spare_pattern $inst_name] && $inst_name ni $used_spares} {
    lappend used_spares $inst_name
  }
  if {![string match $new_prefix* $net_name] && [[block] findNet $net_name] eq "NULL"} {
    error "no net $net_name"
  }
}
if {[lsort $used_spares] ne [lsort -unique $table_spares]} {
  error "the edit uses [lsort $used_spares], the table lists [lsort -unique $table_spares]"
}

# Wiring of a net outside the ECO's layers
proc high_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set name [[$shape getTechVia] getName]
      if {$name ni $::eco_vias} {
        return 1
      }
    } elseif {[[$shape getTechLayer] getName] ni $::eco_layers} {
      return 1
    }
  }
  return 0
}
set eco_layers {M1 M2 M3 M4 M5}
set eco_vias {VIA12 VIA23 VIA34 VIA45}

# Via of a net that lands on a pin, as the trim of that net needs it
proc pin_vias {net iterm} {
  set box [$iterm getBBox]
  set found {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia] && [[$shape getTechVia] getName] eq "VIA12"} {
      lassign [$shape getViaXY] x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend found [list $x $y]
      }
    }
  }
  return $found
}

# Do-not-touch is lifted on the used spares and the nets the edit cuts or joins, and set again
# afterwards: the database refuses to connect or cut a pin of either while it is set.
set lifted_insts {}
set lifted_nets {}
foreach {inst_name pin_name net_name} $connections {
  set inst [[block] findInst $inst_name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted_insts $inst
  }
  set old_net [[$inst findITerm $pin_name] getNet]
  set new_net [[block] findNet $net_name]
  foreach net [list $old_net $new_net] {
    if {$net ne "NULL" && $net ne "" && [$net isDoNotTouch] && [lsearch -exact $lifted_nets $net] < 0} {
      $net setDoNotTouch 0
      lappend lifted_nets $net
    }
  }
}
set lifted_insts [lsort -unique $lifted_insts]
note "do-not-touch lifted on [llength $lifted_insts] spares and [llength $lifted_nets] nets: [lsort [lmap net $lifted_nets {$net getName}]]"

# Edit
set changed_nets {}
set new_nets {}
set cut_pins {}
set trims {}
foreach {inst_name pin_name net_name} $connections {
  set inst [[block] findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $net_name]
    lappend new_nets $net
  }
  if {$old_net ne "NULL" && $old_net ne ""} {
    if {$old_net eq $net} {
      continue
    }
    if {[regexp -- $spare_pattern [$old_net getName]]} {
      lappend cut_pins "$inst_name/$pin_name"
    }
    if {[high_wiring $old_net]} {
      lappend trims [list [$old_net getName] [pin_vias $old_net $iterm]]
    }
    $iterm disconnect
    lappend changed_nets $old_net
  }
  $iterm connect $net
  lappend changed_nets $net
}
set changed_nets [lsort -unique $changed_nets]

# Cut ties against the table
foreach spare $used_spares {
  set cut {}
  foreach pin $cut_pins {
    if {[string match $spare/* $pin]} {
      lappend cut [lindex [split $pin /] end]
    }
  }
  if {[lsort $cut] ne $table_cut($spare)} {
    error "$spare: the edit cuts [lsort $cut] from its ties, the table says $table_cut($spare)"
  }
}

# Nets to route and nets to trim
# A changed net whose wiring stays on M2 to M5 loses its wires and is routed again. A net with wiring
# above M5 may only lose pins: the wiring to those pins is trimmed and the rest kept, so that no
# mask above V4 changes.
set trimmed_names [lmap trim $trims {lindex $trim 0}]
set routed {}
foreach net $changed_nets {
  set name [$net getName]
  if {$name in $trimmed_names} {
    foreach {inst_name pin_name net_name} $connections {
      if {$net_name eq $name} {
        error "$name has wiring above M5 and gains $inst_name/$pin_name"
      }
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
set route_file [open $result_dir/eco_route_nets.txt w]
puts $route_file [join [lsort $routed] "\n"]
close $route_file
set trim_file [open $result_dir/eco_trim.txt w]
foreach trim $trims {
  lassign $trim name vias
  if {[llength $vias] == 0} {
    error "no via of $name on the pin it loses"
  }
  foreach via $vias {
    puts $trim_file "$name [lindex $via 0] [lindex $via 1]"
  }
  note "trim $name: via on the cut pin at [lmap value $via {microns $value}]"
}
close $trim_file

# Do-not-touch again
foreach inst $lifted_insts {
  $inst setDoNotTouch 1
}
foreach net $lifted_nets {
  $net setDoNotTouch 1
}

# Nothing moved
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    error "$name is new"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $start_place($name)} {
    error "$name moved or changed from $start_place($name)"
  }
}
if {[llength [[block] getInsts]] != [array size start_place]} {
  error "cells removed"
}

# Distances
# From each used spare to the cell it serves, centre to centre, as the table's figure
foreach spare $used_spares {
  set served [lindex [split $table_serves($spare) /] 0]
  set target [[block] findInst $served]
  if {$target eq "NULL"} {
    set target [[block] findInst [string map {{u_adc_registers} u_adc_registers} $served]]
  }
  set spare_box [[[block] findInst $spare] getBBox]
  if {$target eq "NULL"} {
    note [format "spare %-22s %-22s serves %s" $spare $table_master($spare) $table_serves($spare)]
    continue
  }
  set target_box [$target getBBox]
  set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) - ([$target_box xMin] + [$target_box xMax])) / 2
    + abs(([$spare_box yMin] + [$spare_box yMax]) - ([$target_box yMin] + [$target_box yMax])) / 2}]
  note [format "spare %-22s %-22s %7s um from %s" $spare $table_master($spare) [microns $distance] $table_serves($spare)]
}
note "cut tie pins: [llength $cut_pins]; changed nets: [llength $changed_nets], new [llength $new_nets], routed again [llength $routed], trimmed [llength $trims]"
foreach name [lsort $routed] {
  puts $report "route $name"
}

check_spares 8e_edit
set count_file [open $result_dir/eco_spare_count.txt w]
puts $count_file [[odb::dbIntProperty_find [block] spare_count] getValue]
close $count_file
write_db $result_dir/8e_edit.odb
write_def $edit_def
close $report
