# Nadir-EMT ECO 2 netlist edit

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source [file join [file dirname [info script]] .. route_held.tcl]
set start_db $::env(ECO2_START)
set out_dir $::env(ECO2_OUT)
set stage 8_0_eco2_netlist
file mkdir $out_dir
set run_start [clock seconds]

proc note {text} {
  puts "eco2_netlist: $text"
}

read_db $start_db
source $flow_dir/platform.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "read $start_db"

# Find the spare groups with a free inverter and NOR2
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc micron_point {inst} {
  global dbu
  lassign [center $inst] x y
  return [format "%.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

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

proc nearest_group {groups x y} {
  set best ""
  set best_distance 0
  dict for {group cells} $groups {
    if {![dict exists $cells INVx2] || ![dict exists $cells NOR2x1]} {
      continue
    }
    lassign [center [lindex [dict get $cells NOR2x1] 0]] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2_netlist: no spare group has a free inverter and NOR2"
  }
  return $best
}

# Take a spare's pin off the tie net and put it on a signal net
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Gate each bank's free register with the parity of its word
# The register takes ~valid (it has only QN, which is the inverse of
# free), so the new D input is NOR2(valid, word_odd), with valid from a
# spare inverter on the old D net.
set touched {}
set changes {}
for {set bank 0} {$bank < 8} {incr bank} {
  set free_reg [$block findInst "g_bank\\\[$bank\\\].u_slice.free\$_DFF_P_"]
  set parity_reg [$block findInst "g_bank\\\[$bank\\\].u_slice.parity_error\$_DFF_P_"]
  if {$free_reg eq "NULL" || $parity_reg eq "NULL"} {
    error "eco2_netlist: bank $bank has no free or parity register"
  }
  set free_d [$free_reg findITerm D]
  set valid_n_net [$free_d getNet]
  set odd_net [[$parity_reg findITerm D] getNet]

  lassign [center $free_reg] x y
  set group [nearest_group $groups $x $y]
  set inverter [lindex [dict get $groups $group INVx2] 0]
  set nor [lindex [dict get $groups $group NOR2x1] 0]
  foreach type {INVx2 NOR2x1} {
    set rest [lrange [dict get $groups $group $type] 1 end]
    if {[llength $rest] == 0} {
      dict unset groups $group $type
    } else {
      dict set groups $group $type $rest
    }
  }
  set tie_net [$block findNet spare_${group}_low]
  foreach object [list $inverter $nor $tie_net] {
    $object setDoNotTouch 0
  }

  set valid_net [odb::dbNet_create $block eco2_bank${bank}_valid]
  set free_net [odb::dbNet_create $block eco2_bank${bank}_free]
  reconnect $inverter A $valid_n_net
  [$inverter findITerm Y] connect $valid_net
  reconnect $nor A $valid_net
  reconnect $nor B $odd_net
  [$nor findITerm Y] connect $free_net
  $free_d disconnect
  $free_d connect $free_net

  foreach object [list $inverter $nor $tie_net $valid_net $free_net] {
    $object setDoNotTouch 1
  }
  foreach net [list $valid_n_net $odd_net $valid_net $free_net $tie_net] {
    dict set touched [$net getName] 1
  }
  lappend changes [list $bank [$inverter getName] [$nor getName] [micron_point $nor] [micron_point $free_reg] \
    [$valid_n_net getName] [$odd_net getName]]
  note "bank $bank: [$inverter getName] and [$nor getName] on [$free_reg getName]/D"
}

# Unroute the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $touched] nets to route"

# Route them globally with every other net held
# The global router then sees the held wires as blockages and routes only
# the changed nets. Their old wires reach M7, so they keep the release's
# signal layers: a route held to M4 still took M5 and M6 for the long
# parity and valid nets of banks 4 and 5.
set routed_nets [lmap name [dict keys $touched] {$block findNet $name}]
set held [hold_routed_nets $block $routed_nets]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.15 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/${stage}_congestion.rpt
release_held_nets $held

# Store pin access
# It runs while no net is held, as in ECO 1's route. The router stops with
# DRT-1231 on a pin of a routed net that has no access point in a worker,
# so every pin of a changed net must have one before the route.
pin_access
foreach net $routed_nets {
  foreach iterm [$net getITerms] {
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      error "eco2_netlist: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
    }
  }
}
note "global route and pin access done"

write_db $out_dir/$stage.odb
set channel [open $out_dir/${stage}_nets.txt w]
puts $channel [join [lsort [lmap name [dict keys $touched] {string map {\\ ""} $name}]] "\n"]
close $channel
set channel [open $out_dir/${stage}_cells.tsv w]
puts $channel "bank\tinverter\tnor2\tnor2 at (um)\tfree register at (um)\told D net\tparity net"
foreach change $changes {
  puts $channel [join [string map {\\ ""} $change] "\t"]
}
close $channel
note "wrote $out_dir/$stage.odb and the lists of nets and cells"
note "took [expr {[clock seconds] - $run_start}] s"
