source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# setup at the slow corner, worst paths by start and end point
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/3_place_ends.rpt
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 5 -fields { slew cap fanout } \
  > $reports/3_place_paths.rpt
# functional paths alone: scan_in and scan_out are timed against clk_scan in the functional modes;
# the exception lives in this session only
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
report_checks -path_delay max -corner slow -format slack_only
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/3_place_ends_functional.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields { slew cap fanout } \
  > $reports/3_place_paths_functional.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# cells by threshold voltage
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] } {
    dict incr counts $vt
  }
}
puts "cells by Vt: $counts"

# congestion from a trial global route, not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose
