# Nadir-EMT extraction for the ECO round
#
# A session of its own: the extraction reorders each net's wire in the
# database, and a database written after it lost its patches and via
# enclosures (14,234 minimum-area markers on M2 in sign-off's routing
# check). This session writes the SPEF and leaves the database alone.

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}
set stage 6_final
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
  set stage $::env(ECO_STAGE)
}

read_db $out_dir/$stage.odb
source $flow_dir/platform.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
puts "ECO extraction: wrote $out_dir/$stage.spef"
