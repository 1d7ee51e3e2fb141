../../rtl/cle_reset_sync.sv
../../rtl/cle_clock_mux.sv
sync_stats.sv
sync_model.sv
core_model.sv
clock_mux_checker.sv
tb.sv
