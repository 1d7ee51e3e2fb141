read_db $::env(HANDOFF_DB)

# cut resistance in ohms a cut, as setRC.tcl gives it; the technology LEF has none
foreach { layer ohms } { V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3 } {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the platform has one set of rules, so the slow and the fast corner share one extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
