# Nadir-EMT ECO 3 netlist edit

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join [file dirname [info script]] .. route_held.tcl]
set start_db $::env(ECO3_START)
set out_dir $::env(ECO3_OUT)
set stage 8_0_eco3_netlist
file mkdir $out_dir
set run_start [clock seconds]

proc note {text} {
  puts "eco3_netlist: $text"
}

read_db $start_db
source $flow_dir/platform.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "read $start_db"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc micron_point {inst} {
  global dbu
  lassign [center $inst] x y
  return [format "%.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance {inst_a inst_b} {
  lassign [center $inst_a] xa ya
  lassign [center $inst_b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers keep a signal's sense, inverters and QN outputs invert it
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^INV} $master]} {
    return inverter
  }
  if {[regexp {^S?DFF|^SDF} $master]} {
    return register
  }
  return other
}

proc on_port {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Trace cmd_ready back from its port buffer
# The pin must follow the ready register through buffers and inverters
# alone, so that the new gate sees the register's state.
set port_net [[$block findBTerm cmd_ready] getNet]
set port_buffer [[driver_iterm $port_net] getInst]
if {[cell_kind $port_buffer] ne "buffer"} {
  error "eco3_netlist: cmd_ready is driven by [[$port_buffer getMaster] getName], not a buffer"
}
set ready_input [$port_buffer findITerm A]
set ready_net [$ready_input getNet]
set net $ready_net
set inversions 0
while 1 {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    error "eco3_netlist: [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set kind [cell_kind $inst]
  if {$kind eq "register"} {
    if {[[$driver getMTerm] getName] eq "QN"} {
      incr inversions
    }
    break
  }
  if {$kind eq "other"} {
    error "eco3_netlist: cmd_ready passes [[$inst getMaster] getName] [$inst getName] before a register"
  }
  if {$kind eq "inverter"} {
    incr inversions
  }
  set net [[$inst findITerm A] getNet]
}
set ready_register $inst
if {$inversions % 2 != 0} {
  error "eco3_netlist: [$ready_net getName] is the inverse of [$ready_register getName], which the port follows"
}
note "cmd_ready follows [$ready_register getName] through [$ready_net getName]"

# Find the core reset synchronizer from its pin
# The first register whose D the pin reaches through buffers is the first
# stage, and the register whose D its output reaches is the second.
proc next_register {net} {
  set todo [list $net]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "register" && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {$kind in {buffer inverter}} {
        lappend todo [[output_iterm $inst] getNet]
      }
    }
  }
  return ""
}

set first_stage [next_register [[$block findBTerm core_rst_n] getNet]]
if {$first_stage eq ""} {
  error "eco3_netlist: core_rst_n reaches no register"
}
set second_stage [next_register [[output_iterm $first_stage] getNet]]
if {$second_stage eq ""} {
  error "eco3_netlist: the first stage [$first_stage getName] feeds no register"
}
note "core reset synchronizer [$first_stage getName], [$second_stage getName]"

# Collect the nets that carry the synchronized reset
# The second stage holds the pin's level, so a net carries the reset
# (high while asserted) where the path from that register inverts an odd
# number of times. Nets on a port, such as a scan output, are left out.
set stage_output [output_iterm $second_stage]
set start_inversions [expr {[[$stage_output getMTerm] getName] eq "QN" ? 1 : 0}]
set todo [list [list [$stage_output getNet] $start_inversions]]
set reset_nets {}
while {[llength $todo] > 0} {
  lassign [lindex $todo 0] net inversions
  set todo [lrange $todo 1 end]
  if {[on_port $net]} {
    continue
  }
  if {$inversions % 2 == 1} {
    lappend reset_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {$kind eq "buffer"} {
      lappend todo [list [[output_iterm $inst] getNet] $inversions]
    } elseif {$kind eq "inverter"} {
      lappend todo [list [[output_iterm $inst] getNet] [expr {$inversions + 1}]]
    }
  }
}
note "[llength $reset_nets] nets carry the synchronized core reset"

# Find the spare group nearest the port buffer
# A spare is free while every signal input is on its group's tie net and
# its output is open.
proc spare_free {inst} {
  set tie [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${tie}_low")} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set needed {NOR2x1 INVx2}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(INVx2|NOR2x1)_\d+$} [$inst getName] match group type]} {
    continue
  }
  if {[spare_free $inst]} {
    set cells {}
    if {[dict exists $groups $group $type]} {
      set cells [dict get $groups $group $type]
    }
    dict set groups $group $type [lappend cells $inst]
  }
}
set best ""
set best_distance 0
dict for {group cells} $groups {
  set complete 1
  foreach type $needed {
    if {![dict exists $cells $type]} {
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  set nor [lindex [dict get $cells NOR2x1] 0]
  set gap [distance $nor $port_buffer]
  if {$best eq "" || $gap < $best_distance} {
    set best $group
    set best_distance $gap
  }
}
if {$best eq ""} {
  error "eco3_netlist: no spare group has a free [join $needed { and }]"
}
set cells [dict get $groups $best]
set nor [lindex [dict get $cells NOR2x1] 0]
note "spare group $best, [format %.1f [expr {$best_distance / double($dbu)}]] um from the port buffer"

# Take the reset from the earliest net near the gate
# The port's output budget now covers the reset's path, and the tree's
# leaves arrive up to 200 ps after its first branches at SS, so the
# driver with the earliest late arrival within reach of the gate is taken.
source $flow_dir/clock_report.tcl
source $flow_dir/eco_modes.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $start_db].spef
}
read_mode_sdc func
set reach [expr {30 * $dbu}]
set reset_net ""
foreach net $reset_nets {
  set driver [driver_iterm $net]
  set gap [distance [$driver getInst] $nor]
  if {$gap > $reach} {
    continue
  }
  set pin [pin_by_name "[string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$reset_net eq "" || $arrival < $reset_arrival} {
    set reset_net $net
    set reset_arrival $arrival
    set reset_distance $gap
  }
}
if {$reset_net eq ""} {
  error "eco3_netlist: no net of the synchronized reset has its driver within 30 um of the gate"
}
note [format "reset from %s, driver %.1f um from the gate, late arrival %.1f ps at SS" [$reset_net getName] \
  [expr {$reset_distance / double($dbu)}] $reset_arrival]

# Take a spare's pin off the tie net and put it on a signal net
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Close the pin with the reset
# The port buffer takes NOR2(INV(ready), reset), which is the ready
# register's state while the synchronized reset is low and 0 while it is
# high. The inverter stands in the same group, beside the gate.
set tie_net [$block findNet spare_${best}_low]
set inverter [lindex [dict get $cells INVx2] 0]
set spares [list $inverter $nor]
set ready_low_net [odb::dbNet_create $block eco3_ready_low]
set pin_net [odb::dbNet_create $block eco3_cmd_ready]
foreach object [concat $spares [list $tie_net]] {
  $object setDoNotTouch 0
}
reconnect $inverter A $ready_net
[$inverter findITerm Y] connect $ready_low_net
reconnect $nor A $ready_low_net
reconnect $nor B $reset_net
[$nor findITerm Y] connect $pin_net
$ready_input disconnect
$ready_input connect $pin_net
foreach object [concat $spares [list $tie_net $ready_low_net $pin_net]] {
  $object setDoNotTouch 1
}
set touched [lsort -unique [list $ready_net $ready_low_net $reset_net $pin_net $tie_net]]
foreach spare $spares {
  note "[$spare getName] ([[$spare getMaster] getName]) at [micron_point $spare]"
}

# Unroute the nets whose pins changed
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[llength $touched] nets to route"

# Route them globally with every other net held
# As in ECO 2: the held wires are blockages, and the changed nets keep
# the release's signal layers.
set held [hold_routed_nets $block $touched]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.15 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/${stage}_congestion.rpt
release_held_nets $held

# Store pin access
# It runs while no net is held, and every pin of a changed net must have
# an access point before the detailed route (DRT-1231).
pin_access
foreach net $touched {
  foreach iterm [$net getITerms] {
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      error "eco3_netlist: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
    }
  }
}
note "global route and pin access done"

# Write the layout and the lists of the change
write_db $out_dir/$stage.odb
set channel [open $out_dir/${stage}_nets.txt w]
puts $channel [join [lsort [lmap net $touched {string map {\\ ""} [$net getName]}]] "\n"]
close $channel
set channel [open $out_dir/${stage}_cells.tsv w]
puts $channel "role\tinstance\tmaster\tat (um)"
foreach {role inst} [list "ready register" $ready_register "port buffer" $port_buffer "first reset stage" $first_stage \
  "second reset stage" $second_stage "reset driver" [[driver_iterm $reset_net] getInst]] {
  puts $channel [join [list $role [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] [micron_point $inst]] "\t"]
}
foreach spare $spares {
  puts $channel [join [list spare [$spare getName] [[$spare getMaster] getName] [micron_point $spare]] "\t"]
}
close $channel
note "wrote $out_dir/$stage.odb and the lists of nets and cells"
note "took [expr {[clock seconds] - $run_start}] s"
