source [file join [file dirname [info script]] common.tcl]

# scan shift on the routed layout, with the parasitics that the finish stage extracted
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
read_views
read_db $::env(RESULTS)/final.odb
set_thread_count $::env(THREADS)
read_routed_parasitics
report_corners $::env(REPORTS)/final_shift_timing.txt "routed, extracted, scan shift"
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS)/final_shift_hold_paths.txt
