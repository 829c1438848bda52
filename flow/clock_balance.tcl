source [file join [file dirname [info script]] common.tcl]

open_stage 12_detailed_route
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the taps were balanced on estimated wires, which misjudge the routed trunk and channel trees by up to 0.3 ns
# apiece, so each tap is balanced again on the extracted slow corner
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES_SLOW)
write_spef $::env(RESULTS)/balance_slow.spef
read_spef -corner slow $::env(RESULTS)/balance_slow.spef

proc leaf_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set output [clock_output [$term getInst]]
        if {$output ne "NULL"} {
            set pins [concat $pins [leaf_pins $output]]
        } else {
            lappend pins [sta::db_to_sta_pin $term]
        }
    }
    return $pins
}

proc mean_latency {net} {
    set pins [leaf_pins $net]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set taps {}
foreach net [$block getNets] {
    if {[regexp {^(clk_tap_(column|east)_\d+|clk_tap_southeast|clk_tap_(large_)?gates|cfg_clk_tap_gates)$} [$net getName]]} {
        lappend taps $net
    }
}
set means [dict create]
foreach net $taps {
    dict set means [$net getName] [mean_latency $net]
}
set target [tcl::mathfunc::max {*}[dict values $means]]

# delay cells ahead of each early tap, the rest of the layout held in place
set report [open $::env(REPORTS)/clock_balance.txt w]
puts $report [format "%-26s %10s %6s %10s" tap "mean ns" cells "after ns"]
set changed {}
set added {}
foreach net $taps {
    set mean [dict get $means [$net getName]]
    if {$target - $mean < $::env(CLOCK_BALANCE_STEP)} {
        puts $report [format "%-26s %10.3f %6d %10.3f" [$net getName] $mean 0 $mean]
        continue
    }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    set input [$driver findITerm A]
    lappend changed [$input getNet]
    lassign [$driver getLocation] x y
    set cell [get_cells [$driver getName]]
    unset_dont_touch $cell
    set count 0
    while {$target - [mean_latency $net] >= $::env(CLOCK_BALANCE_STEP)} {
        set name "[$net getName]_routed_delay"
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [sta::db_to_sta_pin $input]] \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
        if {[mean_latency $net] > $target} {
            remove_delay [get_full_name $buffer]
            break
        }
        lappend added [get_full_name $buffer]
        incr count
    }
    set_dont_touch $cell
    puts $report [format "%-26s %10.3f %6d %10.3f" [$net getName] $mean $count [mean_latency $net]]
}
close $report

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach name $added {
    [$block findInst $name] setPlacementStatus PLACED
}
legalize
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
route_in_detail

save_stage 13_clock_balance
