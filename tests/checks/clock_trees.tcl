# Clock trees

set odb $::env(CHECK_ODB)
set check_corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set lead_min_ps 45.0
set queue_lead_min_ps 20.0
file mkdir $out_dir
set failures {}

# Take the kit's file lists
# The platform script loads both corners when it finds no Liberty, so its
# lists are read in a child interpreter and one corner is loaded here. Each
# corner then gets a session of its own, as in sign-off. The platform script
# also sets globals such as corner and macro_names, which this script avoids.
set kit [interp create]
$kit eval [list source flow/platform.tcl]
set platform_dir [$kit eval {set platform_dir}]
set kit_libs [$kit eval [list set lib_files($check_corner)]]
interp delete $kit

puts "clock_trees: $check_corner corner, reading $odb"
read_db $odb
define_corners $check_corner
source $platform_dir/liberty_suppressions.tcl
foreach lib $kit_libs {
  read_liberty -corner $check_corner $lib
}
source flow/platform.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Annotate parasitics
# The kit's extraction rules hold no via resistance. On a clock net, with
# loads of a few fF, that is well under a picosecond.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clock_trees: extracting parasitics from the routed layout"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$check_corner.spef
  read_spef -corner $check_corner $out_dir/$check_corner.spef
} else {
  puts "clock_trees: the layout is not routed, so wires are placement estimates"
  estimate_parasitics -placement
}

# Count the buffers of each tree
# A clock port that reaches its registers through no buffer has no tree,
# and the figures below would only describe the raw net.
proc tree_buffers {port_name} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port_name] getNet]]
  set buffers 0
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
          continue
        }
        if {![string match ICG* $master]} {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $buffers
}

foreach port {core_clk ring_clk} {
  set buffers [tree_buffers $port]
  puts "clock_trees: $port tree has $buffers buffers and inverters"
  if {$buffers == 0} {
    lappend failures "$port has no clock tree"
  }
}

# Collect the sinks
set macro_cells [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_128x64"]
if {[llength $macro_cells] != 9} {
  puts "clock_trees: FAIL, found [llength $macro_cells] SRAM macros instead of 9"
  exit 1
}
set macro_instances [lmap cell $macro_cells {get_full_name $cell}]
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "name == clk || name == rclk || name == wclk"]

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $::macro_instances} {
      lappend pins $pin
    }
  }
  return $pins
}
set core_registers [register_clock_pins core_clk]
set ring_registers [register_clock_pins ring_clk]
puts "clock_trees: [llength $core_registers] core_clk registers, [llength $macro_clock_pins] macro clock pins,\
  [llength $ring_registers] ring_clk registers"

# Measure the macro clock lead
# The lead is the earliest launching register's early arrival less the
# macro clock pin's late arrival, both with the SDC's derates. Common clock
# path pessimism is not credited, so the figure is the conservative one.
# The queue's read port (ren_in, raddr_in) is sampled on rclk and its write
# port on wclk, so each port is judged against its own clock pin.
set register_names [dict create]
foreach pin $core_registers {
  dict set register_names [get_full_name $pin] 1
}
set short_leads {}
puts "clock_trees: macro clock lead at the $check_corner corner, after OCV"
puts [format "clock_trees:   %-57s %8s %9s %8s %8s %8s" "macro clock pin" "macro ps" "launch ps" launches "lead ps" "min ps"]
foreach cell $macro_cells {
  set clock_pins [get_pins -of_objects $cell -filter "name == clk || name == rclk || name == wclk"]
  foreach clock_pin $clock_pins {
    set clock_name [get_property $clock_pin name]
    set name [get_full_name $cell]/$clock_name
    set filter "direction == input && name != clk && name != rclk && name != wclk"
    if {[llength $clock_pins] > 1} {
      append filter " && name =~ [string index $clock_name 0]*"
    }
    set macro_late [get_property $clock_pin arrival_max_rise]
    set launch_early Inf
    set launches 0
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter $filter] -startpoints_only -flat] {
      if {![dict exists $register_names [get_full_name $start]]} {
        continue
      }
      incr launches
      set launch_early [expr {min($launch_early, [get_property $start arrival_min_rise])}]
    }
    if {$launches == 0} {
      lappend failures "$name has no launching register"
      continue
    }
    set lead [expr {$launch_early - $macro_late}]
    set lead_min [expr {[get_property $cell ref_name] eq "fakeregfile_128x64" ? $queue_lead_min_ps : $lead_min_ps}]
    if {$lead < $lead_min} {
      lappend short_leads [format "%s %.1f ps below %.0f ps" $name $lead $lead_min]
    }
    puts [format "clock_trees:   %-57s %8.1f %9.1f %8d %8.1f %8.1f" $name $macro_late $launch_early $launches $lead $lead_min]
  }
}
if {$check_corner eq "fast"} {
  foreach short $short_leads {
    lappend failures "macro clock lead of $short at the fast corner"
  }
} else {
  puts "clock_trees: the lead is judged at the fast corner only"
}

# Measure insertion delay and skew
# Derates are removed here, so that these are the tree's own figures.
unset_timing_derate
proc arrivals {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

puts "clock_trees: insertion delay and skew at the $check_corner corner, no derates"
puts [format "clock_trees:   %-28s %6s %8s %8s %8s %8s" tree sinks "min ps" "mean ps" "max ps" "skew ps"]
set means [dict create]
foreach {tree label pins} [list core "core_clk registers" $core_registers macro "core_clk macro clock pins" \
  $macro_clock_pins ring "ring_clk registers" $ring_registers] {
  if {[llength $pins] == 0} {
    lappend failures "no sinks in $label"
    continue
  }
  lassign [arrivals $pins] low mean high skew
  dict set means $tree $mean
  puts [format "clock_trees:   %-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $pins] $low $mean $high $skew]
}

# Compare the ring tree with the core tree
# In shift mode one clock drives both ports, so the ring tree must match
# the core tree's insertion delay. The tolerance is 10% of the core tree's
# mean insertion delay, about one buffer stage of a tree this deep, which
# leaves the shift-mode hold repair a buffer or so on each ring-to-core path.
if {[dict exists $means core] && [dict exists $means ring]} {
  set core_mean [dict get $means core]
  set difference [expr {[dict get $means ring] - $core_mean}]
  set tolerance [expr {0.10 * $core_mean}]
  puts [format "clock_trees: ring tree mean minus core tree mean %.1f ps, tolerance %.1f ps" $difference $tolerance]
  if {abs($difference) > $tolerance} {
    lappend failures [format "ring tree differs from the core tree by %.1f ps at the %s corner" $difference $check_corner]
  }
}

# Give the verdict
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock_trees: $failure"
  }
  puts "clock_trees: FAIL at the $check_corner corner"
  exit 1
}
puts "clock_trees: PASS at the $check_corner corner"
