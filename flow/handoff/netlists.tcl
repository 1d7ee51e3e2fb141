read_db $::env(HANDOFF_DB)

# logic only, for timing and simulation at the top
write_verilog -remove_cells { TAPCELL* FILLER* DECAP* } $::env(HANDOFF_NETLIST)

# every cell with its supply connections, for the top's layout checks
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
