read_db $::env(PNR_IN)
write_abstract_lef -bloat_occupied_layers $::env(PNR_OUT)
