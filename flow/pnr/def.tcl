read_db $::env(PNR_IN)
write_def $::env(PNR_DEF)
