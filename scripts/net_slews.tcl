read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)

# the worst transition over the pins of each listed net, rise or fall, at this corner
set file [open $::env(NETS)]
set names [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
set report [open $::env(REPORT) a]
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts stderr "error: no net $name"
        exit 1
    }
    set worst 0.0
    set where ""
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $worst} {
                set worst $value
                set where [get_full_name $pin]
            }
        }
    }
    if {$where eq ""} {
        puts stderr "error: no slew on the pins of $name"
        exit 1
    }
    puts $report [format "%-14s %-48s %7.3f  %s" $::env(CORNER) $name $worst $where]
}
close $report
