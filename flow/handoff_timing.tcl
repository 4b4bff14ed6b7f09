# Nadir-EMT clock arrivals for the hand-off constraints

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}
set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set stage 7_eco
if {[info exists ::env(HANDOFF_STAGE)]} {
  set stage $::env(HANDOFF_STAGE)
}
set analysis_corner $::env(CORNER)
set mode $::env(MODE)

# Take the kit's file lists
# The platform script loads both corners when it finds no Liberty, so its
# lists are read in a child interpreter and one corner is loaded here.
set kit [interp create]
$kit eval [list source $flow_dir/platform.tcl]
set platform_dir [$kit eval {set platform_dir}]
set kit_libs [$kit eval [list set lib_files($analysis_corner)]]
interp delete $kit

# Time the layout at one corner
puts "handoff_timing: $mode mode at the $analysis_corner corner, $out_dir/$stage.odb"
read_db $out_dir/$stage.odb
define_corners $analysis_corner
source $platform_dir/liberty_suppressions.tcl
foreach lib $kit_libs {
  read_liberty -corner $analysis_corner $lib
}
source $flow_dir/platform.tcl
read_spef -corner $analysis_corner $handoff_dir/nadir_emt_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Let the clock through the clock gates in shift mode
# OpenSTA passes no edge through an ICG whose SE is held at 1, which would
# leave every gated register out of the mean. Only clock arrivals are read
# in this session, so the case analysis on scan_en is taken off.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Record the arrivals that the port budgets count from
# A budget counts from the mean register clock arrival, with the SDC's
# drivers and derates. Sign-off takes the register nearest the mean, at its
# early arrival on a min path and its late arrival on a max path, which
# are about 5% either side of the mean.
set facts [open $out_dir/handoff_timing_${mode}_$analysis_corner.tcl w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latency [mean_clock_arrival $name]
  set reference [lindex [at_mean_arrival $name] end]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  puts $facts [list reference $name $early $late]
  puts [format "handoff_timing: %s mean register arrival %.1f ps, %s early %.1f ps, late %.1f ps" \
    $name $latency [get_full_name $reference] $early $late]
}

# Record the insertion delay of each tree
# Derates are removed, so these are the tree's own figures. Clock gates are
# not sinks. The macros' clock pins are a group of their own.
if {$mode eq "func"} {
  unset_timing_derate
  set macro_cells [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeregfile_128x64"]
  set macro_names [lmap cell $macro_cells {get_full_name $cell}]
  set macro_pins [get_pins -of_objects $macro_cells -filter "name == clk || name == rclk || name == wclk"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] ni $macro_names && ![string match ICG* [get_property $cell ref_name]]} {
        lappend registers $pin
      }
    }
    set macros [lsearch -all -inline -not [lmap pin $macro_pins {
      expr {$name in [lmap other [get_property $pin clocks] {get_name $other}] ? $pin : ""}
    }] {}]
    foreach {group pins} [list registers $registers macros $macros] {
      if {[llength $pins] == 0} {
        continue
      }
      set times [lmap pin $pins {get_property $pin arrival_max_rise}]
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $facts [list insertion $name $group [llength $pins] $low $mean $high]
      puts [format "handoff_timing: %s %s, %d pins, %.1f / %.1f / %.1f ps" $name $group [llength $pins] $low $mean $high]
    }
  }
}
close $facts
