read_db $::env(DRC_DB)
drt::check_drc -output_file $::env(DRC_OUT) -fixed_pairs on -fixed_pairs_spacing on
