read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)

# the trial tree by estimate, or the routed one by its extracted slow-corner parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
    read_db $::env(RESULTS)/final.odb
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(CLOCK_SPEF)
    set report_name clock_routed.txt
} else {
    read_db $::env(RESULTS)/8_cts.odb
    read_sdc $::env(SDC_FILE)
    source $::env(RC_TCL)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set report_name clock.txt
}

set block [ord::get_db_block]

# every register and macro clock pin, by the clock that reaches it
set latency [dict create]
set location [dict create]
foreach clock {clk cfg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set latency [get_full_name $pin] [list $clock [get_property $pin arrival_max_rise]]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} {
            dict set location [get_full_name $pin] [$inst getLocation]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    foreach name {clk0 clk1} {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $name"]
        if {![dict exists $latency [get_full_name $pin]]} {
            dict set latency [get_full_name $pin] [list clk [get_property $pin arrival_max_rise]]
        }
    }
}

proc spread {names} {
    set values [lsort -real [lmap name $names {lindex [dict get $::latency $name] 1}]]
    return [list [lindex $values 0] [lindex $values end]]
}

set failed 0
set report [open $::env(REPORTS)/$report_name w]
puts $report "slow corner, late arrivals of the rising edge, derates included"
puts $report ""
puts $report [format "%-10s %7s %10s %10s %8s" clock pins "least ns" "most ns" "skew ns"]
set everything [dict keys $latency]
foreach clock {clk cfg_clk both} {
    set names [dict keys [dict filter $latency script {name value} {
        expr {$clock eq "both" || [lindex $value 0] eq $clock}
    }]]
    lassign [spread $names] least most
    puts $report [format "%-10s %7d %10.3f %10.3f %8.3f" $clock [llength $names] $least $most [expr {$most - $least}]]
}
lassign [spread $everything] least most
if {$most > $::env(LATENCY_LIMIT)} {
    puts $report "FAIL insertion delay [format %.3f $most] ns over $::env(LATENCY_LIMIT) ns"
    set failed 1
}
if {$most - $least > $::env(SKEW_LIMIT)} {
    puts $report "FAIL skew [format %.3f [expr {$most - $least}]] ns over $::env(SKEW_LIMIT) ns"
    set failed 1
}

# capture flops and macro clock pins of each lane
set lanes [dict create]
foreach name $everything {
    set plain [string map {\\ {}} $name]
    if {[regexp {\[(\d+)\]} $plain - lane] && ([string match $::env(CAPTURE_FLOPS) $plain] || [string match $::env(HISTORY_MACROS)/* $plain])} {
        dict lappend lanes $lane $name
    }
}
puts $report ""
puts $report [format "%-5s %8s %10s %10s %10s %10s" lane captures "least ns" "most ns" "clk0 ns" "clk1 ns"]
set far {}
foreach lane [lsort -integer [dict keys $lanes]] {
    set captures {}
    set macro {}
    foreach name [dict get $lanes $lane] {
        if {[string match $::env(HISTORY_MACROS)/* [string map {\\ {}} $name]]} {
            dict set macro [lindex [split $name /] end] [lindex [dict get $latency $name] 1]
        } else {
            lappend captures $name
        }
    }
    lassign [spread $captures] least most
    puts $report [format "%-5d %8d %10.3f %10.3f %10.3f %10.3f" $lane [llength $captures] $least $most \
        [dict get $macro clk0] [dict get $macro clk1]]
    if {$lane in $::env(FAR_LANES)} {
        set far [concat $far [dict get $lanes $lane]]
    }
}

# the east region is all outside the history rows
set cluster_east 0
set cluster_top 0
foreach inst [$block getInsts] {
    if {[string match $::env(HISTORY_MACROS) [string map {\\ {}} [$inst getName]]]} {
        set cluster_east [expr {max($cluster_east, [[$inst getBBox] xMax])}]
        set cluster_top [expr {max($cluster_top, [[$inst getBBox] yMax])}]
    }
}
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set nearest ""
set best 1e18
dict for {name point} $location {
    lassign $point x y
    if {($x <= $cluster_east && $y <= $cluster_top) || [lindex [dict get $latency $name] 0] ne "clk"} {
        continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best} {
        set best $distance
        set nearest $name
    }
}
puts $report ""
if {[llength $far] == 0 || $nearest eq ""} {
    puts $report "FAIL far lane pins or the nearest east-region register not found"
    set failed 1
} else {
    lassign [spread $far] far_least far_most
    set near [lindex [dict get $latency $nearest] 1]
    puts $report [format "far lanes %s: %d pins, %.3f to %.3f ns (limit %.1f ns)" $::env(FAR_LANES) [llength $far] $far_least $far_most $::env(FAR_LANE_LIMIT)]
    puts $report [format "nearest east-region register %s, %.0f um from the clock pin: %.3f ns, latest far-lane pin %+.3f ns from it" \
        $nearest [expr {$best / [$block getDbUnitsPerMicron]}] $near [expr {$far_most - $near}]]
    # the far-lane bar judges the trial tree, which decides the floorplan, and the routed tree answers to the
    # insertion and skew limits alone
    if {$far_most > $::env(FAR_LANE_LIMIT) && ![info exists ::env(CLOCK_SPEF)]} {
        puts $report "FAIL far lanes [format %.3f $far_most] ns over $::env(FAR_LANE_LIMIT) ns"
        set failed 1
    }
}
puts $report [expr {$failed ? "clock tree FAILS its limits" : "clock tree passes its limits"}]
close $report
exit $failed
