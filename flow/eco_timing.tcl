# Nadir-EMT ECO timing in one mode

set flow_dir [file dirname [info script]]
set out_dir build/nadir_emt
if {[info exists ::env(PNR_DIR)]} {
  set out_dir $::env(PNR_DIR)
}
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)

read_db $out_dir/$stage.odb
source $flow_dir/platform.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_modes.tcl

# Time the layout on its extraction
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$stage.spef
}
read_mode_sdc $mode
report_stage_timing "ECO $mode $stage"

# List the endpoints short of the hold margin
# Shift mode is timed first. The functional list then also carries the
# endpoints of the shift list, with their functional slack, so that a
# delay cell is judged against setup in both modes.
set endpoints [hold_endpoints $hold_margin]
set other_list $out_dir/${stage}_shift_hold.tsv
if {$mode eq "func" && [file exists $other_list]} {
  dict for {name slacks} [read_endpoints $other_list] {
    if {![dict exists $endpoints $name]} {
      foreach side {slow fast} {
        dict set endpoints $name $side [endpoint_slack $name $side min]
      }
      dict set endpoints $name setup [endpoint_slack $name slow max]
    }
  }
}
write_endpoints $endpoints $out_dir/${stage}_${mode}_hold.tsv
puts "ECO $mode $stage: [dict size $endpoints] endpoints under $hold_margin ps of hold slack, listed in $out_dir/${stage}_${mode}_hold.tsv"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $out_dir/${stage}_${mode}_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -format end >> $out_dir/${stage}_${mode}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $out_dir/${stage}_${mode}_paths.rpt
