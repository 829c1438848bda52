read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

proc other {edge} {
    return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# stages from the clock port to one sink, each with its cell delay, the wire delay to the next stage's input and the
# late arrival there; an inverter's input takes the other edge
proc stages {sink} {
    set rows {}
    set pin $sink
    set edge rise
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach load [get_pins -of_objects $net] {
            if {[get_property $load direction] eq "output"} {
                set driver $load
            }
        }
        set arrival [get_property $pin arrival_max_$edge]
        set fanout [expr {[llength [get_pins -of_objects $net]] - ($driver ne "")}]
        if {$driver eq ""} {
            lappend rows [list port [get_full_name [get_ports -of_objects $net]] - $fanout $arrival 0.0 $arrival]
            break
        }
        set inst [get_cells -of_objects $driver]
        set cell [string map {sky130_fd_sc_hd__ {}} [get_property $inst ref_name]]
        set output_arrival [get_property $driver arrival_max_$edge]
        if {[string match *inv* $cell]} {
            set edge [other $edge]
        }
        set input ""
        foreach candidate [get_pins -of_objects $inst] {
            if {[get_property $candidate direction] eq "input" && [get_property $candidate lib_pin_name] in {A CLK}} {
                set input $candidate
            }
        }
        lassign [[sta::sta_to_db_inst $inst] getLocation] x y
        set place [format "%.0f,%.0f" [um $x] [um $y]]
        lappend rows [list $cell [get_full_name $inst] $place $fanout \
            [expr {$output_arrival - [get_property $input arrival_max_$edge]}] [expr {$arrival - $output_arrival}] $arrival]
        set pin $input
    }
    return [lreverse $rows]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc print {report title sink} {
    puts $report "$title: [get_full_name $sink]"
    puts $report [format "%-14s %-48s %-10s %6s %8s %8s %8s" cell instance "x,y um" fanout "cell ns" "wire ns" "at ns"]
    foreach row [stages $sink] {
        lassign $row cell name place fanout cell_delay wire_delay arrival
        if {[string length $name] > 48} {
            set name ...[string range $name end-44 end]
        }
        puts $report [format "%-14s %-48s %-10s %6d %8.3f %8.3f %8.3f" $cell $name $place $fanout $cell_delay $wire_delay $arrival]
    }
    puts $report ""
}

# latest sink, latest far-lane capture flop, and the latest sink of each tap
set sinks {}
foreach clock {clk cfg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend sinks [list $pin [get_property $pin arrival_max_rise]]
    }
}
set sinks [lsort -real -index 1 -decreasing $sinks]
set report [open $::env(REPORTS)/clock_paths.txt w]
puts $report "slow corner, late arrivals, derates included, routed and extracted"
puts $report ""
print $report "latest sink" [lindex $sinks 0 0]
foreach row $sinks {
    set name [string map {\\ {}} [get_full_name [lindex $row 0]]]
    if {[regexp {\[(\d+)\]} $name - lane] && $lane in $::env(FAR_LANES) && [string match $::env(CAPTURE_FLOPS) $name]} {
        print $report "latest far-lane capture flop" [lindex $row 0]
        break
    }
}
puts $report [format "%-28s %-60s %8s" tap "latest sink" "at ns"]
set taps [dict create]
foreach row $sinks {
    set tap ""
    foreach stage [stages [lindex $row 0]] {
        regexp {^((cfg_)?clk_tap_\w+)_driver$} [lindex $stage 1] - tap
    }
    if {$tap ne "" && ![dict exists $taps $tap]} {
        dict set taps $tap 1
        puts $report [format "%-28s %-60s %8.3f" $tap [get_full_name [lindex $row 0]] [lindex $row 1]]
    }
}
close $report
