# Nadir-EMT hand-off constraints and pin order

set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}
set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set constraints_dir constraints
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
  set constraints_dir $::env(HANDOFF_CONSTRAINTS)
}
set top nadir_emt
set port_clocks [dict create]

# Read the pin positions
set channel [open $out_dir/handoff_pins.tsv]
gets $channel
set pins [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  dict set pins [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

# Read the measured arrivals
foreach path [glob $out_dir/handoff_timing_*.tcl] {
  regexp {handoff_timing_(\w+)_(\w+)\.tcl$} $path -> mode corner
  set channel [open $path]
  foreach fact [split [string trim [read $channel]] "\n"] {
    switch [lindex $fact 0] {
      reference {
        lassign [lrange $fact 1 end] clock early late
        set arrival($mode,$corner,$clock,-min) $early
        set arrival($mode,$corner,$clock,-max) $late
      }
      insertion {
        lappend insertion($corner) [lrange $fact 1 end]
      }
    }
  }
  close $channel
}

# Ports that a query names
proc matching_ports {query} {
  set names {}
  set command [lindex $query 0]
  foreach name [dict keys $::pins] {
    set direction [lindex [dict get $::pins $name] 0]
    switch $command {
      get_ports {
        foreach pattern [concat {*}[lrange $query 1 end]] {
          if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            lappend names $name
            break
          }
        }
      }
      all_inputs {
        if {$direction eq "input"} {
          lappend names $name
        }
      }
      all_outputs {
        if {$direction eq "output"} {
          lappend names $name
        }
      }
    }
  }
  return $names
}

# Write one argument of a command
# A query stays a query, and any other word is quoted as Tcl needs it.
proc word {argument} {
  if {[dict exists $::queries $argument] || [regexp {^[-\w.]+$} $argument]} {
    return $argument
  }
  return [list $argument]
}

proc query {command args} {
  set text "\[[join [concat $command [lmap argument $args {word $argument}]]]\]"
  dict set ::queries $text [concat $command $args]
  return $text
}

# Copy the comments of the paragraph that a command stands in
proc comments {} {
  lassign [$::recorder eval ::where] file line
  if {$file eq ""} {
    return
  }
  if {![info exists ::source_lines($file)]} {
    set channel [open $file]
    set ::source_lines($file) [split [read $channel] "\n"]
    close $channel
  }
  set lines $::source_lines($file)
  set start [expr {$line - 1}]
  while {$start > 0 && [string trim [lindex $lines $start-1]] ne ""} {
    incr start -1
  }
  if {[dict exists $::paragraphs $file,$start]} {
    return
  }
  dict set ::paragraphs $file,$start 1
  lappend ::output ""
  for {set index $start} {[string match #* [string trim [lindex $lines $index]]]} {incr index} {
    lappend ::output [lindex $lines $index]
  }
}

proc emit {command args} {
  if {$command in $::skipped} {
    return
  }
  comments
  lappend ::output [join [concat $command [lmap argument $args {word $argument}]]]
  if {$command eq "create_clock"} {
    set name [lindex $args [lsearch $args -name]+1]
    foreach port [matching_ports [dict get $::queries [lindex $args end]]] {
      dict set ::port_clocks $::mode $port $name
    }
  }
}

# Resolve a port budget to a plain number on its clock
# An input's budget counts from the mean register clock arrival, so that
# arrival is added. An output's budget is the time before the mean arrival,
# so it is subtracted. Setup budgets take the slow corner's arrival and hold
# budgets the fast corner's, where each of the two checks binds. As in
# sign-off, the arrival is that of the register nearest the mean, late for
# a setup budget and early for a hold budget.
proc port_delay {command args} {
  set clock ""
  set side ""
  set measured ""
  set words {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set argument [lindex $args $index]
    switch -- $argument {
      -clock {
        set clock [lindex $args [incr index]]
      }
      -at_mean_arrival {
        set measured [lindex $args [incr index]]
      }
      -reference_pin {
        error "$command names a reference pin, which the hand-off constraints cannot carry"
      }
      -max - -min {
        set side $argument
        lappend words $argument
      }
      default {
        if {[string match -* $argument]} {
          lappend words $argument
        } else {
          lappend positional $argument
        }
      }
    }
  }
  lassign $positional value objects
  if {$measured ne ""} {
    if {$side eq ""} {
      error "$command on $objects counts from the mean arrival without -max or -min"
    }
    set corner [expr {$side eq "-max" ? "slow" : "fast"}]
    set key $::timing_mode,$corner,$measured,$side
    if {![info exists ::arrival($key)]} {
      error "no measured arrival of $measured in the $::timing_mode mode at the $corner corner"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.1f [expr {$value + $sign * $::arrival($key)}]]
  }
  emit $command -clock $clock {*}$words $value $objects
  foreach port [matching_ports [dict get $::queries $objects]] {
    dict set ::port_clocks $::mode $port $clock
  }
}

# Replay a mode's constraints and write them with plain numbers
# The committed constraints are sourced in a child interpreter in which every
# SDC command writes itself out instead of acting. The sign-off helper is
# not sourced, and its at_mean_arrival hands its clock on to port_delay.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
  set_clock_transition set_clock_groups set_timing_derate set_case_analysis set_driving_cell
  set_input_transition set_load set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs all_registers}

proc replay {mode timing_mode skipped} {
  set ::mode $mode
  set ::timing_mode $timing_mode
  set ::skipped $skipped
  set ::output {}
  set ::queries [dict create]
  set ::paragraphs [dict create]
  set ::recorder [interp create]
  $::recorder eval [list set ::own [file normalize [info script]]]
  $::recorder eval {
    set ::clock_tree_built 1
    rename source real_source
    proc ::where {} {
      for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file] && [file normalize [dict get $frame file]] ne $::own} {
          return [list [dict get $frame file] [dict get $frame line]]
        }
      }
      return {}
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock -at_mean_arrival $clock]
    }
  }
  $::recorder alias source source_constraints
  foreach command $::sdc_commands {
    $::recorder alias $command emit $command
  }
  foreach command $::query_commands {
    $::recorder alias $command query $command
  }
  $::recorder alias set_input_delay port_delay set_input_delay
  $::recorder alias set_output_delay port_delay set_output_delay
  $::recorder eval [list real_source [file normalize $::constraints_dir/$mode.sdc]]
  interp delete $::recorder
  return $::output
}

proc source_constraints {path} {
  if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
    return
  }
  $::recorder eval [list real_source $path]
}

# Write the constraints of each mode
set titles {func "functional mode" shift "scan shift mode" mbist "memory BIST mode"}
foreach {mode timing_mode} {func func shift shift mbist func} {
  set lines [replay $mode $timing_mode {}]
  set channel [open $handoff_dir/${top}_$mode.sdc w]
  puts $channel "# Nadir-EMT [dict get $titles $mode], hand-off constraints"
  puts $channel "# Generated by make handoff (flow/handoff_sdc.tcl) from $constraints_dir/$mode.sdc and the layout"
  puts $channel [join $lines "\n"]
  close $channel
  puts "handoff_sdc: wrote $handoff_dir/${top}_$mode.sdc"
}

# Stop here for a set at another clock
# The timing model, pin order and insertion delays belong to the views'
# own clock. The model's constraints sit in the layout folder, where a
# second set would overwrite them.
if {[info exists ::env(HANDOFF_MODES_ONLY)] && $::env(HANDOFF_MODES_ONLY)} {
  exit 0
}

# Write the constraints of the timing model
# write_timing_model counts an input's driving cell into every arc, the
# clock port's included, and the block's user adds its own drivers on top,
# so the model is written without set_driving_cell.
set lines [replay func func set_driving_cell]
set channel [open $out_dir/handoff_model.sdc w]
puts $channel "# Nadir-EMT functional mode for the timing model"
puts $channel [join $lines "\n"]
close $channel

# Write the pin order with each pin's clock
# A pin takes the clock of its functional budget, a scan pin that of its
# shift budget, and a clock pin its own clock. A pin without any is
# asynchronous (the resets).
set order {west north east south}
set rows {}
dict for {name fields} $pins {
  lassign $fields direction side layer x y
  set clock async
  foreach mode {func shift} {
    if {[dict exists $port_clocks $mode $name]} {
      set clock [dict get $port_clocks $mode $name]
      break
    }
  }
  set along [expr {$side in {west east} ? $y : $x}]
  lappend rows [list [lsearch $order $side] $along $name $direction $side $layer $x $y $clock]
}
set channel [open $handoff_dir/${top}_pins.txt w]
puts $channel "# Generated by make handoff (flow/handoff_sdc.tcl) from the layout and constraints"
puts $channel [format "%-20s %-9s %-6s %-6s %10s %10s  %s" pin direction side layer x_um y_um clock]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $channel [format "%-20s %-9s %-6s %-6s %10s %10s  %s" {*}[lrange $row 2 end]]
}
close $channel
puts "handoff_sdc: wrote [llength $rows] pins to $handoff_dir/${top}_pins.txt"

# Write the clock insertion delays
set channel [open $handoff_dir/${top}_clocks.txt w]
puts $channel "# Generated by make handoff (flow/handoff_sdc.tcl) from the layout"
puts $channel [format "%-6s %-9s %-10s %6s %8s %8s %8s %9s %9s" corner clock sinks count min_ps mean_ps max_ps early_ps late_ps]
foreach {corner label} {slow SS typical TT fast FF} {
  if {![info exists insertion($corner)]} {
    error "no insertion delays measured at the $corner corner"
  }
  foreach row $insertion($corner) {
    lassign $row clock group count low mean high
    set early -
    set late -
    if {$group eq "registers" && [info exists arrival(func,$corner,$clock,-min)]} {
      set early [format %.1f $arrival(func,$corner,$clock,-min)]
      set late [format %.1f $arrival(func,$corner,$clock,-max)]
    }
    puts $channel [format "%-6s %-9s %-10s %6d %8.1f %8.1f %8.1f %9s %9s" $label $clock $group $count $low $mean $high $early $late]
  }
}
close $channel
puts "handoff_sdc: wrote $handoff_dir/${top}_clocks.txt"
