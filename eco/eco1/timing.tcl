# ECO 1 timing of the changed endpoints

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set eco_dir [file normalize [file dirname [info script]]]
set timing_db $::env(ECO1_TIMING_DB)
set out_dir $::env(ECO1_TIMING_OUT)
set label [file rootname [file tail $timing_db]]
file mkdir $out_dir

proc note {text} {
  puts "eco1_timing: $text"
}

read_db $timing_db
source $flow_dir/platform.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_modes.tcl
set block [ord::get_db_block]

# Time routed nets on the release extraction
# A net without wires, one whose pins the ECO changed, gets a placement
# estimate in place of its extracted section.
set edited_nets {}
if {[info exists ::env(ECO1_TIMING_NETS)]} {
  set channel [open $::env(ECO1_TIMING_NETS)]
  set edited_nets [lsearch -all -inline -not [split [read $channel] "\n"] {}]
  close $channel
}
set unrouted [lmap name $edited_nets {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    continue
  }
  set name
}]
note "[llength $unrouted] of [llength $edited_nets] listed nets have no wires and are estimated"
if {[llength $unrouted] > 0} {
  set channel [open $out_dir/${label}_unrouted.txt w]
  puts $channel [join $unrouted "\n"]
  close $channel
  estimate_parasitics -placement -spef_file $out_dir/${label}_estimate.spef
}
foreach corner {slow fast} {
  set extracted $::env(ECO1_SPEF_[string toupper $corner])
  if {[llength $unrouted] == 0} {
    read_spef -corner $corner $extracted
    continue
  }
  exec python3 $eco_dir/merge_spef.py $extracted $out_dir/${label}_estimate_$corner.spef \
    $out_dir/${label}_unrouted.txt $out_dir/${label}_$corner.spef >@ stdout
  read_spef -corner $corner $out_dir/${label}_$corner.spef
}
read_mode_sdc func
report_stage_timing "eco1_timing: $label"

# Report the changed endpoints
set endpoints {}
foreach pattern {{g_bank[*].u_slice.parity_error$*} {u_result_merge.stage4_error$*} {ev_lookup_error$*}} {
  foreach cell [get_cells -quiet $pattern] {
    lappend endpoints [get_full_name $cell]/D
  }
}
if {[llength $endpoints] != 10} {
  error "eco1_timing: found [llength $endpoints] changed endpoints, not 10"
}
set channel [open $out_dir/${label}_endpoints.tsv w]
puts $channel "# endpoint\tsetup slow\thold slow\tsetup fast\thold fast (ps)"
foreach name $endpoints {
  set slacks [list [endpoint_slack $name slow max] [endpoint_slack $name slow min] \
    [endpoint_slack $name fast max] [endpoint_slack $name fast min]]
  puts $channel [join [concat [list $name] [lmap slack $slacks {format %.1f $slack}]] "\t"]
  note [format "%s setup %.1f hold %.1f ps at SS, setup %.1f hold %.1f ps at FF" $name {*}$slacks]
}
close $channel

# Report the worst paths through the edited nets
foreach name $edited_nets {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  set figures {}
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -through $net]
    if {[llength $paths] == 0} {
      break
    }
    lappend figures [get_property [lindex $paths 0] slack]
  }
  if {[llength $figures] == 2} {
    note [format "through %s: setup %.1f ps at SS, hold %.1f ps at FF" $name {*}$figures]
  } else {
    note "through $name: no timed path"
  }
}
