source [file join [file dirname [info script]] common.tcl]

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/final.odb
set_thread_count $::env(THREADS)
read_spef $::env(RESULTS)/final_slow.spef
set ::clock_tree_built 1
read_constraints

write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN_TOP).lef
write_sdc $::env(VIEWS)/$::env(DESIGN_TOP).sdc
