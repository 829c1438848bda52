source [file join [file dirname [info script]] .. flow common.tcl]

open_judged_layout

# hold of each listed scan link, from a flip-flop's clock to the scan data pin of the next, in shift mode at the fast
# corner
set report [open $::env(REPORT) w]
puts $report [format "%-58s %-58s %9s" "from" "to (SCD)" "slack ns"]
foreach {from to} $::env(LINKS) {
    set paths [find_timing_paths -path_delay min -scenes fast -from [get_cells $from] -to [get_pins $to/SCD]]
    if {[llength $paths] == 0} {
        fail "no scan path from $from to $to/SCD"
    }
    puts $report [format "%-58s %-58s %9.3f" $from $to [get_property [lindex $paths 0] slack]]
}
close $report
