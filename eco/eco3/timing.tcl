# ECO 3 timing of the cmd_ready port

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set timing_db $::env(ECO3_TIMING_DB)
set report $::env(ECO3_TIMING_REPORT)

read_db $timing_db
source $flow_dir/platform.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_modes.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $timing_db].spef
}
read_mode_sdc func
report_stage_timing "eco3_timing: [file tail $timing_db]"

# Report the port's worst path at each corner
proc port_slack {port corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -to [get_ports $port]]
  if {[llength $paths] == 0} {
    error "eco3_timing: no $side path to $port at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

set channel [open $report w]
puts $channel "# endpoint\tsetup slow\thold slow\tsetup fast\thold fast (ps)"
set slacks [list [port_slack cmd_ready slow max] [port_slack cmd_ready slow min] \
  [port_slack cmd_ready fast max] [port_slack cmd_ready fast min]]
puts $channel [join [concat [list cmd_ready] [lmap slack $slacks {format %.1f $slack}]] "\t"]
close $channel
puts "eco3_timing: cmd_ready [join [lmap slack $slacks {format %.1f $slack}] { }] ps"
report_checks -path_delay max -scenes slow -to [get_ports cmd_ready] -format full_clock_expanded -digits 1

# Report when the ready and the reset reach the gate in front of the port buffer
# The register rises at edge 2 of a core reset where the reset rises, so
# the pin pulses high from the inverted ready's fall at the gate to the
# reset's rise there.
proc arrival_at {pin corner transition} {
  set paths [find_timing_paths -${transition}_through $pin -path_delay max -scenes $corner]
  foreach point [get_property [lindex $paths 0] points] {
    if {[get_property $point pin] eq $pin} {
      return [get_property $point arrival]
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco3_timing: [$net getName] has no driver"
}

set block [ord::get_db_block]
set port_buffer [driver_inst [[$block findBTerm cmd_ready] getNet]]
set gate [driver_inst [[$port_buffer findITerm A] getNet]]
if {[string match "NOR2*" [[$gate getMaster] getName]]} {
  set gate_name [string map {\\ ""} [$gate getName]]
  foreach corner {slow fast} {
    set ready_fall [arrival_at [pin_by_name $gate_name/A] $corner fall]
    set reset_rise [arrival_at [pin_by_name $gate_name/B] $corner rise]
    puts [format "eco3_timing: %s at %s: ready falls at %.1f ps, reset rises at %.1f ps, pulse up to %.1f ps" \
      $gate_name $corner $ready_fall $reset_rise [expr {$reset_rise - $ready_fall}]]
  }
}
puts "eco3_timing: wrote $report"
