# Nadir-EMT shift-mode hold repair

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}

read_db $out_dir/4_1_cts.odb
source $flow_dir/platform.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]

# Estimate the wires before reading the SDC
# The port budgets count from the register whose clock arrival is nearest
# the mean, picked when the SDC is read. Picked on unestimated wires, that
# register lay 70 ps ahead of the latest first stage of a chain, so the
# scan inputs were repaired here against a budget that sign-off does not
# use, and missed hold there by 69 ps.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# Hold the scan enable at the flip-flops alone
# shift.sdc holds scan_en at 1, which also holds the test enable of every
# clock gate at 1, and OpenROAD's timer then passes no clock edge through
# the gate: the registers behind the gates go untimed here while sign-off
# times them. On the second layout 14 scan-input paths into the stash's
# gated registers missed hold by up to 61 ps for that reason. The case is
# therefore moved from the port to the SE pins of the scan flip-flops, so
# that the gates pass the clock.
# The pins are found through their cells, since a pin path built from an
# instance name with escaped brackets matches nothing: the first version
# held 91 of 4,007 flip-flops this way.
unset_case_analysis [get_ports scan_en]
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set_case_analysis 1 $scan_enables
puts "CTS shift: scan enable held at [llength $scan_enables] flip-flops"
estimate_parasitics -placement
report_stage_timing "CTS shift before repair"

# Repair hold with one clock on both trees
# The functional SDC cannot be read again in this session, since its port
# delays name other clocks, so shift mode gets a session of its own.
# No later stage repairs shift-mode hold. The margin is 10 ps, as in the
# functional repair, except on the scan inputs. Their wires are long, and
# the placement estimate reads about twice the capacitance that extraction
# finds on them, so their hold fell by up to 57.1 ps at SS from here to
# sign-off over the second and third layouts (16 inputs each), while global
# route read them no closer. Their minimum input delay is therefore lowered
# by 55 ps for the repair alone. A 20 ps margin on every path took 2,132
# hold buffers. Shift setup has over 1 ns to spare.
set_input_delay {*}[at_mean_arrival scan_clk] -min -55 [get_ports {scan_in[*]}]
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
set_dont_use $delay_cells
puts "CTS shift: $hold_buffers hold buffers in shift mode"

# Legalize the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing "CTS shift"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $out_dir/4_cts_shift_paths.rpt

write_db $out_dir/4_cts.odb
puts "CTS shift: wrote $out_dir/4_cts.odb"
