read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)

# late arrival of the rising edge at every register and macro clock pin, by clock
set arrivals [dict create]
foreach clock {clk cfg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set arrivals [get_full_name $pin] [list $clock [get_property $pin arrival_max_rise]]
    }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(MACRO_MASTER)"] -filter "lib_pin_name =~ clk*"] {
    if {![dict exists $arrivals [get_full_name $pin]]} {
        dict set arrivals [get_full_name $pin] [list clk [get_property $pin arrival_max_rise]]
    }
}

set report [open $::env(REPORT) a]
foreach clock {clk cfg_clk both} {
    set values {}
    dict for {name value} $arrivals {
        if {$clock eq "both" || [lindex $value 0] eq $clock} {
            lappend values [lindex $value 1]
        }
    }
    set values [lsort -real $values]
    puts $report [format "%-14s %-8s %6d %9.3f %9.3f %8.3f" $::env(CORNER) $clock [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $report
