# Gap of release 1.1's layout at the grade's core period
#
# Times the routed ECO 1 layout on its own extraction at the slow corner
# under the grade's functional or BIST constraints, and lists every setup
# endpoint with less than 50 ps of slack, so that the classes near failing
# show too: its slack, start point, the number of cells on the path and how
# many of them are SLVT. grade1g/gap_table.py sorts the list into classes.

set flow_dir flow
set layout $::env(GAP_LAYOUT)
set sdc $::env(GAP_SDC)
set out $::env(GAP_OUT)
set slack_max 50.0

read_db $layout/7_eco.odb
source $flow_dir/platform.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $layout/7_eco.spef
}
set ::clock_tree_built 1
read_sdc $sdc

set paths [find_timing_paths -path_delay max -sort_by_slack -corner slow \
  -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
set channel [open $out w]
puts $channel "endpoint\tstartpoint\tslack_ps\tcells\tslvt_cells\tarrival_ps\trequired_ps"
foreach path $paths {
  set end_pin [get_full_name [get_property $path endpoint]]
  set start_pin [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set cells {}
  set launch_ps ""
  set data_start ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  set slvt 0
  foreach name $cells {
    if {[string match *_ASAP7_75t_SL [get_property [get_cells $name] ref_name]]} {
      incr slvt
    }
  }
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set required [sta::time_sta_ui [$path data_required_time]]
  puts $channel [join [list $end_pin $start_pin [format %.1f $slack] [llength $cells] $slvt \
    [format %.1f $arrival] [format %.1f $required]] \t]
}
close $channel
puts "gap: [llength $paths] setup endpoints under $slack_max ps in $out"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out.paths
report_tns -digits 1
report_wns -digits 1
