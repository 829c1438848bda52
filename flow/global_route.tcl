source [file join [file dirname [info script]] common.tcl]

open_built_stage 10_shift_repair
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the placer reads these adjustments too, so they are set in this stage alone
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# edges over the adjusted capacity, which the router still fits into free tracks
proc crowded_edges {path} {
    set edges 0
    set tracks 0
    if {[file exists $path]} {
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line - capacity usage] && $usage > $capacity} {
                incr edges
                incr tracks [expr {$usage - $capacity}]
            }
        }
        close $file
    }
    return [list $edges $tracks]
}

# the router stops on an overflow of real tracks
file delete $::env(REPORTS)/congestion.rpt
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
lassign [crowded_edges $::env(REPORTS)/congestion.rpt] edges tracks
puts "global route: $edges gcell edges over the adjusted capacity by $tracks tracks"

estimate_parasitics -global_routing
report_corners $::env(REPORTS)/global_route_before.txt "at global route, before repair"

# repair on global routes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt

# antennas
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
set antennas [check_antennas -report_file $::env(REPORTS)/antenna_global_route.txt]

file delete $::env(REPORTS)/congestion.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt
lassign [crowded_edges $::env(REPORTS)/congestion.rpt] edges tracks

estimate_parasitics -global_routing
report_corners $::env(REPORTS)/global_route_timing.txt "at global route, after repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {capacitance slew fanout} \
    > $::env(REPORTS)/global_route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS)/global_route_hold_paths.txt

set report [open $::env(REPORTS)/global_route.txt w]
puts $report "global route: no overflow, $edges gcell edges over the adjusted capacity by $tracks tracks"
puts $report "antenna violations after repair: $antennas"
close $report

save_stage 11_global_route
