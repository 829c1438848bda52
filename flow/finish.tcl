source [file join [file dirname [info script]] common.tcl]

open_stage 13_clock_balance
set block [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS)/antenna.txt]

# figures
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set file [open $::env(REPORTS)/detailed_route.txt]
set routing [string trim [read $file]]
close $file
set report [open $::env(REPORTS)/final.txt w]
puts $report [format "cells %d, %.3f mm2, taps %.3f mm2, macros %.3f mm2" $cells \
    [expr {$cell_area / 1e6}] [expr {$tap_area / 1e6}] [expr {$macro_area / 1e6}]]
puts $report [format "utilization %.2f %% of the core, %.2f %% with taps" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report $routing
puts $report "antenna violations: $antennas"
close $report

# written ahead of the extraction, which drops the router's patches
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# extracted timing at both corners
foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS)/final_$corner.spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/final_$corner.spef
}
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/final_$corner.spef
}
report_corners $::env(REPORTS)/final_timing.txt "routed, extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout} \
    > $::env(REPORTS)/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS)/final_hold_paths.txt
