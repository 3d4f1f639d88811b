# Release 1.5 ECO, routing: the changed nets alone, on M2 to M5, with every other net held
# This runs in a scratch run from the edited DEF. Each held net becomes special, its wiring
# special wires, so that the router neither moves nor reroutes it; only the routed nets' wiring
# is taken from here into the layout.
source flow/settings.tcl
source flow/common.tcl

set edit_def   [setting ECO_EDIT_DEF $result_dir/8e_trim.def]
set route_list [setting ECO_ROUTE_NETS $result_dir/eco_route_nets.txt]
set scratch    $result_dir/eco_scratch
file mkdir $scratch

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $edit_def

set routed {}
set list_file [open $route_list]
foreach name [split [string trim [read $list_file]] "\n"] {
  set routed_net($name) 1
}
close $list_file

# Held nets
set held 0
set held_shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  set name [$net getName]
  if {[info exists routed_net($name)]} {
    if {[$net getWire] ne "NULL"} {
      error "$name is to be routed but still has wiring"
    }
    lappend routed $net
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[llength $routed] != [array size routed_net]} {
  error "[array size routed_net] nets listed, [llength $routed] found"
}
puts "held $held nets with $held_shapes shapes; routing [llength $routed] nets"

# Route
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -guide_file $scratch/route.guide -congestion_report_file $scratch/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $scratch/drc.rpt -droute_end_iter 64 -verbose 1
write_def $scratch/routed.def
