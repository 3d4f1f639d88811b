# Hand-off: netlists and the abstract of the final layout
source flow/settings.tcl
source flow/common.tcl

set handoff_dir [setting HANDOFF_DIR build/handoff]
set work_dir [setting HANDOFF_WORK build/handoff-work]

read_db $result_dir/9_final.odb

# Netlists, without and with fill, decap and taps
write_verilog -remove_cells [list {*}$fill_cells $tap_master] $handoff_dir/$design_name.v
write_verilog $handoff_dir/${design_name}_physical.v

# Abstract
# write_abstract_lef gives the supplies only their M9 pins and blocks every layer over the
# pins too. scripts/handoff_lef.py redraws the obstructions and adds the grid's M8 and M9
# shapes listed below to the supply pins.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

set shapes [open $work_dir/supply_shapes.txt w]
puts $shapes "UNITS [[block] getDbUnitsPerMicron]"
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in $supply_layers} {
          puts $shapes "$net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        set layer [[$via_box getTechLayer] getName]
        if {$layer in $supply_layers} {
          puts $shapes "$net_name $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}]\
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]"
        }
      }
    }
  }
}
close $shapes
puts "wrote $work_dir/supply_shapes.txt"
