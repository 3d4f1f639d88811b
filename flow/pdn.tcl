# Power grid: M1/M2 rails, M8/M9 mesh, stacks down to the rails and the macros' M4 pins
source flow/settings.tcl
source flow/common.tcl

open_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M8 carries the ring only. An M8 strap across the rows cuts off the stacks of the
# neighbouring rails of the other net, which leaves those rails floating.
add_pdn_ring -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]

# M9 pairs
# One pair stands centred on each macro of the column, so that both nets cross
# every macro's M4 pins. The rows on either side get evenly spaced pairs.
set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set column_x0 $core_x1
set column_x1 $core_x0
set column_centres {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_x0 [expr {min($column_x0, [$box xMin] / double($dbu))}]
    set column_x1 [expr {max($column_x1, [$box xMax] / double($dbu))}]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set pair_spacing [expr {$macro_strap_pitch / 2 - $strap_width}]
set pair_span [expr {2 * $strap_width + $pair_spacing}]
set pair_starts {}
foreach centre [lsort -unique -real $column_centres] {
  lappend pair_starts [expr {$centre - $pair_span / 2}]
}
foreach {from to} [list $core_x0 [expr {$column_x0 - $macro_halo_x}] [expr {$column_x1 + $macro_halo_x}] $core_x1] {
  set count [expr {int(ceil(($to - $from) / $strap_pitch))}]
  set step [expr {($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend pair_starts [expr {$from + ($index + 0.5) * $step - $pair_span / 2}]
  }
  # A denser grid adds pairs between these, which stay where they are
  for {set index 0} {$index < $count - 1} {incr index} {
    for {set split 1} {$split < $strap_split} {incr split} {
      lappend pair_starts [expr {$from + ($index + 0.5 + double($split) / $strap_split) * $step - $pair_span / 2}]
    }
  }
}

# Column edges
# The rows beside the memory column reach a stack only at the first pair out, several microns
# away, and the tree's leaf buffers gather there. A denser grid puts a pair against each side.
if {$strap_split > 1} {
  lappend pair_starts [expr {$column_x0 - $macro_halo_x - $pair_span}] [expr {$column_x1 + $macro_halo_x}]
}
foreach start $pair_starts {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_spacing \
    -offset [expr {$start - $core_x0}] -pitch [expr {$core_x1 - $core_x0}] \
    -number_of_straps 1 -extend_to_core_ring
}

# The default via arrays break the V6 and V8 spacing rules of the deck. A cut pitch
# applies to every cut layer of a stack, so the V8 pitch serves all of them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Register file grid
define_pdn_grid -macro -cells $macro_master -name macro -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macro -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

# Every supply pin on the grid
set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
