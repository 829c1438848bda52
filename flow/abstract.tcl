read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
