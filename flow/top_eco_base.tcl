read_db $::env(ECO_BASE)
write_def $::env(ECO_BASE_DEF)
