source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# setup and hold at the ECO's end points, one mode and one corner a session, on the extracted wires
set mode $::env(CLE_MODE)
set corner $::env(CORNERS)
set ::clock_tree_built 1
set_mode $mode
read_sdc $::env(CLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

source $::env(ECO_EDITS)
# names hold brackets, so the end points are matched as strings, not as patterns
set wanted {}
foreach entry $eco_connect {
  dict set wanted "[lindex $entry 0]/[lindex $entry 1]" 1
}
set pins {}
foreach pin [get_pins -hierarchical *] {
  if { [dict exists $wanted [get_full_name $pin]] } {
    lappend pins $pin
  }
}
set slacks {}
foreach delay { max min } {
  set path [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] 0]
  lappend slacks [format %.1f [get_property $path slack]]
}
puts "eco end points [llength $pins] of [dict size $wanted], variant $::env(FLOW_VARIANT), $mode $corner: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
report_checks -path_delay max -to $pins -format end -group_path_count 3
report_checks -path_delay min -to $pins -format end -group_path_count 3
