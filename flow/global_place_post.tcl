set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
estimate_parasitics -placement
if { [catch { source $scripts/checks.tcl } message] } {
  write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  error $message
}
