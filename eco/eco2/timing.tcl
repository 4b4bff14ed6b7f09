# ECO 2 timing of the changed endpoints

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set timing_db $::env(ECO2_TIMING_DB)
set report $::env(ECO2_TIMING_REPORT)

read_db $timing_db
source $flow_dir/platform.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_modes.tcl
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $timing_db].spef
}
read_mode_sdc func
report_stage_timing "eco2_timing: [file tail $timing_db]"

# Report the free and parity registers of every bank
set channel [open $report w]
puts $channel "# endpoint\tsetup slow\thold slow\tsetup fast\thold fast (ps)"
for {set bank 0} {$bank < 8} {incr bank} {
  foreach register {free parity_error} {
    set name "g_bank\[$bank\].u_slice.$register\$_DFF_P_/D"
    set slacks [list [endpoint_slack $name slow max] [endpoint_slack $name slow min] \
      [endpoint_slack $name fast max] [endpoint_slack $name fast min]]
    puts $channel [join [concat [list $name] [lmap slack $slacks {format %.1f $slack}]] "\t"]
  }
}
close $channel
puts "eco2_timing: wrote $report"
