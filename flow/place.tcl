# Nadir-EMT placement

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}

read_db $out_dir/2_pdn.odb
source $flow_dir/platform.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Free the scan enable
# The functional SDC holds scan_en at 0, which hides its fanout from
# repair_design and leaves the new scan enable tree unbuffered.
unset_case_analysis [get_ports scan_en]

# Drop the synthesis buffers
remove_buffers

# Place roughly for stitching
global_placement -density 0.60

# Stitch the scan chains
source $flow_dir/scan_stitch.tcl

# Buffer the ports
# buffer_ports skips inputs that case analysis holds, as func.sdc holds
# scan_in, so each scan input gets its buffer by name.
buffer_ports
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $buffer_cell -net [[$bterm getNet] getName] \
    -buffer_name scan_in_buffer_$bit -net_name scan_in_buffered_$bit
}

# Place with timing
global_placement -timing_driven -skip_initial_place -density 0.60

# Cells that a derived level adds once the logic is placed: the 1 GHz grade
# places its spare cells here, outside the scan chains (PLACE_HOOK names
# the script)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# Repair slew, capacitance and fanout
# Legalization moves cells after this repair, so it keeps a 10% margin on
# the slew and capacitance limits.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 1.0 $tie_low_cell/L
repair_tie_fanout -separation 1.0 $tie_high_cell/H

# Legalize
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end \
  > $out_dir/3_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  >> $out_dir/3_place_paths.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/3_place_drv.rpt
puts [format "Place: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Count cells by Vt
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Place: %d cells, %.1f um2, SLVT %.1f%% of cells" $cells $cell_area [expr {100.0 * $slvt / $cells}]]

# Write the checkpoint
write_db $out_dir/3_place.odb

# Save the layout picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/3_place.png
puts "Place: wrote $out_dir/3_place.odb, $out_dir/3_place_paths.rpt and $out_dir/3_place.png"
