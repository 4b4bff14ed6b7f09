# Nadir-EMT global-route congestion map
#
# Runs in OpenROAD's GUI mode (QT_QPA_PLATFORM=offscreen), since the
# routing congestion heat map is filled only there. It routes the clock
# tree database globally with the route stage's layers and adjustments and
# writes each global-route cell's usage, in percent of its capacity, as
# CSV for flow/congestion_map.py.

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}

read_db $out_dir/4_cts.odb
source $flow_dir/platform.tcl

# The layers and adjustments of flow/route.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.30 M5 0.25 M6 0.15 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $out_dir/congestion.csv
puts "Congestion: wrote $out_dir/congestion.csv"
exit
