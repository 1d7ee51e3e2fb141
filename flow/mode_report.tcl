source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the mode's own constraints in place of the flow's
set mode $::env(CLE_MODE)
set sdc_file $::env(MODE_SDC)
read_sdc $sdc_file
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

foreach corner { slow fast } {
  puts "mode $mode corner $corner setup [format %.1f [sta::worst_slack -max -corner $corner]] ps"
  puts "mode $mode corner $corner hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
}
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > $reports/3_place_ends_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields { slew cap fanout } \
  > $reports/3_place_paths_$mode.rpt
