source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with several loaded the model takes another corner's clock to output
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/final.odb
set_thread_count $::env(THREADS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $::env(VIEWS)/$::env(DESIGN_TOP)_$::env(CORNER).spef
read_spef $::env(VIEWS)/$::env(DESIGN_TOP)_$::env(CORNER).spef

set ::clock_tree_built 1
read_constraints
read_spef $::env(VIEWS)/$::env(DESIGN_TOP)_$::env(CORNER).spef
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(CORNER) $::env(VIEWS)/$::env(DESIGN_TOP)_$::env(CORNER).lib
