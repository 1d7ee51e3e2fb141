read_db $::env(FLOW_DB)
write_def $::env(FLOW_OUT)
