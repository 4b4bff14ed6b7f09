# Release 2.0 port clock skew ECO on the routed layout
#
# Sign-off of the third layout found the twelve key pin registers on one
# clock leaf 50.5 to 53 ps ahead of the mean clock arrival of the port
# registers at SS, against a 50 ps limit (run r2_rec3). Their leaf buffer,
# a BUFx8 next to the key pins, is taken down to a BUFx4 in place: timed on
# the flow's extraction with the new cell, the twelve registers move from
# 337.8 to 345.5 ps at SS, past the next leaves of key pin registers
# (341.8 ps), with 35.5 ps of clock slew at SS and no change of setup or
# hold WNS. The freed sites get fillers, and the buffer's two nets are
# routed again with every other net held (eco/route_held.tcl). The step
# runs in two sessions, as ECO 2's: the edit with global route and pin
# access (SKEW_STEP=edit), then the detailed route (SKEW_STEP=route).

set script_dir [file dirname [info script]]
set flow_dir [file normalize [file join $script_dir .. flow]]
source [file join $script_dir .. eco route_held.tcl]
set out_dir $::env(PNR_DIR)
set step $::env(SKEW_STEP)
set run_start [clock seconds]

proc note {text} {
  puts "skew_eco: $text"
}

set leaf_name clkbuf_leaf_3_core_clk_regs
set old_master BUFx8_ASAP7_75t_L
set new_master BUFx4_ASAP7_75t_L

if {$step eq "edit"} {
  read_db $out_dir/7_eco.odb
  source $flow_dir/platform.tcl
  set block [ord::get_db_block]

  # Check the leaf before changing it
  set leaf [$block findInst $leaf_name]
  if {$leaf eq "NULL"} {
    error "skew_eco: no cell $leaf_name in $out_dir/7_eco.odb"
  }
  if {[[$leaf getMaster] getName] ne $old_master} {
    error "skew_eco: $leaf_name is a [[$leaf getMaster] getName], not a $old_master"
  }
  set input_net [[$leaf findITerm A] getNet]
  set output_net [[$leaf findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $leaf} {
      continue
    }
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {![string match {u_lookup_front.key_pin\[*\]$_DFF_P_} $name] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "skew_eco: $leaf_name drives $name/[[$iterm getMTerm] getName], which is not a key pin register's clock"
    }
    lappend loads $name
  }
  note "$leaf_name ($old_master) drives [llength $loads] key pin register clocks"

  # Size the leaf down in place and fill the freed sites
  # The fillers are the finishing stage's, of both implants, tied to the
  # supply nets by the grid's global connections.
  lassign [$leaf getLocation] x y
  $leaf swapMaster [[ord::get_db] findMaster $new_master]
  $leaf setLocation $x $y
  set fillers {}
  foreach vt {L SL} {
    foreach cell {FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  set before [llength [$block getInsts]]
  filler_placement $fillers
  global_connect
  note "$leaf_name is now a $new_master at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um,\
    [expr {[llength [$block getInsts]] - $before}] fillers placed beside it"
  check_placement -verbose

  # Unroute the leaf's two nets and route them globally with every other net held
  set routed_nets [list $input_net $output_net]
  foreach net $routed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held [hold_routed_nets $block $routed_nets]
  set_routing_layers -signal M2-M7 -clock M4-M7
  foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.15 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $out_dir/8_0_skew_congestion.rpt
  release_held_nets $held

  # Store pin access while no net is held
  pin_access
  foreach net $routed_nets {
    foreach iterm [$net getITerms] {
      if {[llength [$iterm getPrefAccessPoints]] == 0} {
        error "skew_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no access point"
      }
    }
  }
  write_db $out_dir/8_0_skew_edit.odb
  note "wrote $out_dir/8_0_skew_edit.odb with [join [lmap net $routed_nets {$net getName}] { and }] to route"
} elseif {$step eq "route"} {
  read_db $out_dir/8_0_skew_edit.odb
  source $flow_dir/platform.tcl
  set block [ord::get_db_block]
  set routed_nets [unrouted_nets $block]
  if {[llength $routed_nets] != 2} {
    error "skew_eco: [llength $routed_nets] nets without wires in $out_dir/8_0_skew_edit.odb, 2 expected"
  }
  set violations [route_changed_nets $block $routed_nets $out_dir/8_1_skew_route_drc.rpt]
  if {$violations > 0} {
    error "skew_eco: $violations violations left, see $out_dir/8_1_skew_route_drc.rpt"
  }
  foreach net $routed_nets {
    if {[$net getWire] eq "NULL"} {
      error "skew_eco: no wire on [$net getName]"
    }
  }
  set fillers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      dict set fillers $master 1
    }
  }
  write_db $out_dir/8_skew.odb
  write_def $out_dir/8_skew.def
  write_verilog -remove_cells [dict keys $fillers] $out_dir/8_skew.v
  note "wrote $out_dir/8_skew.odb, 8_skew.def and 8_skew.v"
} else {
  error "skew_eco: SKEW_STEP is edit or route, not $step"
}
note "took [expr {[clock seconds] - $run_start}] s"
