source [file join [file dirname [info script]] common.tcl]

read_views
read_db $::env(RESULTS)/final.odb
read_constraints
set_thread_count $::env(THREADS)

read_routed_parasitics

set mode $::env(MODE)
report_corners $::env(REPORTS)/timing_$mode.txt "$mode mode, [file tail $::env(SDC_FILE)], routed, extracted"
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {capacitance slew fanout} > $::env(REPORTS)/timing_${mode}_${corner}_setup_paths.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        > $::env(REPORTS)/timing_${mode}_${corner}_hold_paths.txt
}
