source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with several loaded the model takes another corner's clock to output
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set_thread_count $::env(THREADS)
read_spef $::env(SPEF)

read_constraints
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) $::env(LIBERTY)
