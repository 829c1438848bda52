source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_swap

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 6_place
