source $::env(SCRIPTS_DIR)/load.tcl
# the flow's SDC of the stage names the slow libraries, which a fast session lacks
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# one mode and one corner a session, on the extracted wires, as sign-off times it
set mode $::env(CLE_MODE)
set corner $::env(CORNERS)
set ::clock_tree_built 1
set_mode $mode
read_sdc $::env(CLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set reports $::env(REPORTS_DIR)

puts "mode $mode corner $corner setup [format %.1f [sta::worst_slack -max]] ps"
puts "mode $mode corner $corner hold [format %.1f [sta::worst_slack -min]] ps"
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/6_route_ends_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/6_route_ends_${mode}_$corner.rpt
report_checks -path_delay min_max -group_path_count 2 -format full_clock_expanded -fields { slew cap fanout } \
  > $reports/6_route_paths_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical_${mode}_$corner.rpt
set file [open $reports/6_route_electrical_${mode}_$corner.rpt]
puts "electrical: [llength [regexp -all -inline {\(VIOLATED\)} [read $file]]] violators of slew, capacitance and fanout"
close $file

# cells by threshold voltage, taps and fill left out
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "cells by Vt: $counts, SLVT [format %.1f [expr { 100.0 * [dict get $counts SL] / $total }]]%"
report_design_area
