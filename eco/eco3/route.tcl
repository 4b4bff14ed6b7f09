# Nadir-EMT ECO 3 detailed route

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join [file dirname [info script]] .. route_held.tcl]
set out_dir $::env(ECO3_OUT)
set run_start [clock seconds]

proc note {text} {
  puts "eco3_route: $text"
}

read_db $out_dir/8_0_eco3_netlist.odb
source $flow_dir/platform.tcl
set block [ord::get_db_block]

# Collect the unrouted nets
set routed_nets [unrouted_nets $block]
if {[llength $routed_nets] == 0} {
  error "eco3_route: no net to route in $out_dir/8_0_eco3_netlist.odb"
}
note "[llength $routed_nets] nets to route"

# Route them with every other net held
set violations [route_changed_nets $block $routed_nets $out_dir/7_1_eco_route_drc.rpt]
if {$violations > 0} {
  error "eco3_route: $violations violations left, see $out_dir/7_1_eco_route_drc.rpt"
}

# Refuse open nets
set open_nets [lmap net $routed_nets {
  if {[$net getWire] ne "NULL"} {
    continue
  }
  $net getName
}]
if {[llength $open_nets] > 0} {
  error "eco3_route: no wires on [join $open_nets]"
}

# Write the layout
# No cell changes, so fill and the supply connections stay as released.
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    dict set fillers $master 1
  }
}
write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog -remove_cells [dict keys $fillers] $out_dir/7_eco.v
note "wrote $out_dir/7_eco.odb, 7_eco.def and 7_eco.v"
note "took [expr {[clock seconds] - $run_start}] s"
