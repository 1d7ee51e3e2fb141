source [file dirname [info script]]/modes.tcl

# Every mode holds scan_en constant, so the timer leaves the scan enable's nets without slews and
# repair never sees them, while the sign-off times their slew all the same. With REPAIR_SCAN_ENABLE set,
# one more electrical repair runs with scan_en free in every mode, and the guides are written again
# for the nets that it changes.
if { [info exists ::env(REPAIR_SCAN_ENABLE)] && $::env(REPAIR_SCAN_ENABLE) } {
  set scan_en_values { func_hi 0 func_lo 0 scan_shift 1 }
  foreach { mode value } $scan_en_values {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func_hi
  global_route -start_incremental
  repair_design -verbose
  detailed_placement
  global_route -end_incremental
  write_guides $::env(RESULTS_DIR)/route.guide
  foreach { mode value } $scan_en_values {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
  }
  set_mode func_hi
}

# timing after repair on the global routes
estimate_parasitics -global_routing
report_modes
report_design_area
