source [file join [file dirname [info script]] common.tcl]

open_built_stage 11_global_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

route_in_detail -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

set violations 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
    set file [open $::env(REPORTS)/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set report [open $::env(REPORTS)/detailed_route.txt w]
puts $report "router violations: $violations"
close $report

save_stage 12_detailed_route
