# ECO timing by mode

# Hold margin
# Every endpoint under this hold slack in either mode, at either corner,
# gets a delay cell. The flow's corners and port budgets read the scan
# inputs within 0.3 ps of sign-off, and sign-off's typical corner lies
# between them.
set hold_margin 10.0
# A grade whose routed layout reads its hold with a margin of its own names
# it in ECO_HOLD_MARGIN, in ps.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Read one mode's constraints on the extracted layout
# In shift mode the case on scan_en moves from the port to the SE pins, so
# that the clock gates pass the clock and their registers are timed as in
# sign-off. The port budgets are then set again from the register nearest
# the mean arrival, because shift.sdc picked it while the gates were still
# closed, and the scan inputs then read 19 ps more hold slack at the slow
# corner than in sign-off. The resets keep their own bound.
proc read_mode_sdc {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode ne "shift"} {
    return
  }

  unset_case_analysis [get_ports scan_en]
  set scan_cells [get_cells -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "name == SE"]
  puts "ECO shift: scan enable held at [llength $scan_cells] flip-flops"

  set outside [at_mean_arrival scan_clk]
  set inputs [get_ports -filter "direction == input" *]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(core_clk|ring_clk|core_rst_n|ring_rst_n)$}]
  set inputs [get_ports $inputs]
  set outputs [all_outputs]
  set_input_delay {*}$outside -max 3000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 3000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
  puts "ECO shift: port budgets from [get_full_name [lindex $outside 3]]"
}

# Return {pin {slow slack fast slack setup slack}} for every register pin
# whose hold slack is under the margin at either corner, in ps
proc hold_endpoints {margin} {
  set found {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[$endpoint is_top_level_port]} {
        puts "ECO: hold at port [get_full_name $endpoint] is left alone"
        continue
      }
      dict set found [get_full_name $endpoint] $corner [get_property $path slack]
    }
  }
  dict for {name slacks} $found {
    foreach corner {slow fast} {
      if {![dict exists $slacks $corner]} {
        dict set found $name $corner [endpoint_slack $name $corner min]
      }
    }
    dict set found $name setup [endpoint_slack $name slow max]
  }
  return $found
}

# Return the worst slack at one endpoint pin, in ps
proc endpoint_slack {name corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -to [pin_by_name $name]]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Write or read an endpoint list, one pin a line
proc write_endpoints {endpoints file_name} {
  set channel [open $file_name w]
  puts $channel "# pin\thold slow\thold fast\tsetup slow (ps)"
  dict for {name slacks} $endpoints {
    puts $channel [join [list $name [dict get $slacks slow] [dict get $slacks fast] [dict get $slacks setup]] "\t"]
  }
  close $channel
}

proc read_endpoints {file_name} {
  set found {}
  set channel [open $file_name]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name slow fast setup
    dict set found $name [dict create slow $slow fast $fast setup $setup]
  }
  close $channel
  return $found
}
