../../rtl/cle_sync.sv
../../rtl/cle_reset_sync.sv
../../rtl/cle_clock_mux.sv
sync_stats.sv
core_model.sv
clock_mux_checker.sv
tb.sv
