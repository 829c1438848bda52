source [file join [file dirname [info script]] common.tcl]

# scan shift, whose paths from the reset pins to the synchronisers the functional constraints leave without hold
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
open_built_stage 9_repair
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $::env(REPORTS)/shift_repair_timing.txt "scan shift, after hold repair"

save_stage 10_shift_repair
