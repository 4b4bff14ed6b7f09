# Picture of release 2.0's signed-off layout for the run records
# make r2-picture writes runs/layout_r2.png from the skew ECO's layout, at
# 0.5 um a pixel, with the supply nets hidden as in the flow's own pictures.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
read_db $::env(PNR_DIR)/8_skew.odb
source $flow_dir/platform.tcl
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "r2-picture: wrote $::env(PICTURE)"
