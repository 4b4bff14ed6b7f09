# Nadir-EMT ECO Vt swap
#
# The metal-free step of the ECO round, after the hold repair of
# flow/eco_reroute.tcl: cells on setup paths short of the margin, and the
# drivers of nets over the slew margin, change from LVT to the SLVT cell of
# the same name. Both flavours share each cell's footprint and pins, so no
# cell moves and no wire changes, and the extraction of the rerouted layout
# stays valid for the result.

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}

read_db $out_dir/7_1_eco_route.odb
source $flow_dir/platform.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Margins
# Setup paths within 15 ps of failing at the slow corner are swapped, and
# nets over 290 ps of slew, against the 320 ps limit, get an SLVT driver.
# Sign-off read the finished layouts within 3 ps of this extraction.
set setup_margin 15.0
set slew_margin_ps 290
set max_passes 6

# Time the rerouted layout
# flow/eco_extract.tcl extracts it in a session of its own, and the SPEF
# is read once per corner. The SDC is read after it, so that the port
# budgets count from the same register as in sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_1_eco_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_stage_timing "ECO before"

# Return the SLVT twin of an LVT standard cell, or NULL
proc slvt_twin {inst} {
  global db
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return NULL
  }
  # Clock gates, latches and the tree's buffers keep their flavour
  if {[regexp {^(ICG|DLL|DHL|TAPCELL|FILLER|DECAP)} $base]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  return [$db findMaster ${base}_ASAP7_75t_SL]
}

proc swap_to_slvt {inst} {
  global swapped
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  lappend swapped [$inst getName]
  return 1
}

# Instances on the data part of a path
proc path_instances {path} {
  set names {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne ""} {
      lappend names $cell
    }
  }
  return $names
}

# Pins over a slew limit, read from the checker's own report
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set swapped {}
set_max_transition $slew_margin_ps [current_design]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set changed 0

  # Setup paths short of the margin at the slow corner
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  foreach path $paths {
    foreach cell [path_instances $path] {
      incr changed [swap_to_slvt [sta::sta_to_db_inst $cell]]
    }
  }

  # Drivers of nets over the slew margin
  foreach pin_name [slew_violators $out_dir/7_eco_slew.rpt] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      incr changed [swap_to_slvt [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
    }
  }

  puts "ECO: pass $pass swapped $changed cells to SLVT"
  if {$changed == 0} {
    break
  }
}
# Back to the Liberty limit of 320 ps for the report
set_max_transition 320 [current_design]
puts "ECO: [llength [lsort -unique $swapped]] cells swapped to SLVT in all"

# Report what the round leaves
report_stage_timing "ECO after"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/7_eco_drv.rpt
puts [format "ECO after: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $out_dir/7_eco_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $out_dir/7_eco_paths.rpt
set channel [open $out_dir/7_eco_swaps.txt w]
puts $channel [join [lsort -unique $swapped] "\n"]
close $channel

# Write the database, DEF and netlist
set fillers {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog -remove_cells $fillers $out_dir/7_eco.v
puts "ECO: wrote $out_dir/7_eco.odb, $out_dir/7_eco.def and $out_dir/7_eco.v"
