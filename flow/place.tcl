# Global placement, with the port cells of the converter and tap outputs held at their pins
source flow/settings.tcl
source flow/common.tcl

open_stage 3_scan

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Converter and tap outputs
# Their flops and port buffers are SLVT and fenced at the mid-height west pins, since
# 1.05 x (insertion + clock to Q + port buffer) must stay within 433 ps.
set port_cells [port_flops $port_cell_ports]
set pin_low  1e9
set pin_high -1e9
foreach bterm [[block] getBTerms] {
  set port [$bterm getName]
  set matched 0
  foreach pattern $port_cell_ports {
    if {[string match $pattern $port]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  set buffer [$driver getInst]
  set buffer_master [[$buffer getMaster] getName]
  if {![string match *_SL $buffer_master]} {
    $buffer swapMaster [find_master [with_flavor $buffer_master SL]]
  }
  lappend port_cells $buffer
  set box [$bterm getBBox]
  set pin_low  [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
}

set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set region [odb::dbRegion_create [block] port_cells]
odb::dbBox_create $region [$core xMin] $pin_low \
  [expr {[$core xMin] + round($port_cell_region_width * $dbu)}] $pin_high
set group [odb::dbGroup_create $region port_cells]
foreach inst [lsort -unique $port_cells] {
  $group addInst $inst
}
puts "place: [llength [lsort -unique $port_cells]] port cells fenced at the west pins"

# Converter inputs
# Each lane's input buffers, in SLVT, and capture flops are fenced at the lane's counter pins.
if {$capture_fence_width > 0} {
  foreach lane $lanes {
    set capture_cells {}
    set pin_low  1e9
    set pin_high -1e9
    foreach bterm [[block] getBTerms] {
      if {![string match "cnv_count_${lane}*" [$bterm getName]]} {
        continue
      }
      set box [$bterm getBBox]
      set pin_low  [expr {min($pin_low, [$box yMin])}]
      set pin_high [expr {max($pin_high, [$box yMax])}]
      foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        set buffer_master [[$buffer getMaster] getName]
        if {![string match *_SL $buffer_master]} {
          $buffer swapMaster [find_master [with_flavor $buffer_master SL]]
        }
        lappend capture_cells $buffer
      }
    }
    set pattern [format $capture_flops $lane]
    foreach inst [[block] getInsts] {
      if {[regexp -- $pattern [$inst getName]]} {
        lappend capture_cells $inst
      }
    }
    set region [odb::dbRegion_create [block] capture_$lane]
    odb::dbBox_create $region [$core xMin] $pin_low \
      [expr {[$core xMin] + round($capture_fence_width * $dbu)}] $pin_high
    set group [odb::dbGroup_create $region capture_$lane]
    foreach inst [lsort -unique $capture_cells] {
      $group addInst $inst
    }
    puts "place: [llength [lsort -unique $capture_cells]] capture cells of lane $lane fenced at its pins"
  }
}

# Global placement
set_max_fanout $max_fanout [current_design]
global_placement -density $place_density -timing_driven -routability_driven

save_stage 4_place
