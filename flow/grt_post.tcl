source [file dirname [info script]]/modes.tcl

# timing after repair on the global routes
estimate_parasitics -global_routing
report_modes
report_design_area
