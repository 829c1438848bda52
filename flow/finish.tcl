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

save_routed

# extracted timing at both corners
read_routed_parasitics
report_corners $::env(REPORTS)/final_timing.txt "routed, extracted"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout} \
    > $::env(REPORTS)/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS)/final_hold_paths.txt
