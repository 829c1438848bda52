source [file join [file dirname [info script]] common.tcl]

open_built_stage 11_global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

route_in_detail

save_stage 12_detailed_route
