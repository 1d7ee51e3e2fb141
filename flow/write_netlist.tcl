read_db $::env(FLOW_DB)
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_OUT)
