# Nadir-EMT ECO 1 detailed route

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join [file dirname [info script]] .. route_held.tcl]
set out_dir build/eco1/nadir_emt
if {[info exists ::env(ECO1_OUT)]} {
  set out_dir $::env(ECO1_OUT)
}
set run_start [clock seconds]
set step_start $run_start

proc note {text} {
  puts "eco1_route: $text"
}

proc step_done {name} {
  global step_start
  set now [clock seconds]
  note "$name took [expr {$now - $step_start}] s"
  set step_start $now
}

# Read the edited layout with its global route and pin access
read_db $out_dir/8_0_eco1_netlist.odb
source $flow_dir/platform.tcl
set block [ord::get_db_block]
set routed_nets [unrouted_nets $block]
if {[llength $routed_nets] == 0} {
  error "eco1_route: no net to route in $out_dir/8_0_eco1_netlist.odb"
}
set channel [open $out_dir/7_1_eco_route_nets.txt w]
puts $channel [join [lsort [lmap net $routed_nets {$net getName}]] "\n"]
close $channel
note "[llength $routed_nets] nets to route, listed in $out_dir/7_1_eco_route_nets.txt"
step_done "reading"

# Route the changed nets with every other net held
set violations [route_changed_nets $block $routed_nets $out_dir/7_1_eco_route_drc.rpt]
step_done "detailed route"
if {$violations > 0} {
  error "eco1_route: $violations violations left, see $out_dir/7_1_eco_route_drc.rpt"
}

# Refuse open nets
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
if {$open_nets > 0} {
  error "eco1_route: $open_nets nets have no wires after the route"
}

# Fill the rows again and connect the supplies
set fillers [lsearch -all -inline $fill_cells FILLER*]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER*_ASAP7_75t_SL [$master getName]] && [$master getName] ni $fillers} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
step_done "filling"

write_db $out_dir/7_1_eco_route.odb
note "wrote $out_dir/7_1_eco_route.odb"
note "took [expr {[clock seconds] - $run_start}] s"
