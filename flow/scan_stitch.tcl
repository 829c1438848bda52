source [file join [file dirname [info script]] common.tcl]

open_stage 6_place

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# scan flops by clock
set domains [dict create clk {} cfg_clk {}]
foreach clock [dict keys $domains] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            dict lappend domains $clock $inst
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set clocked [expr {[llength [dict get $domains clk]] + [llength [dict get $domains cfg_clk]]}]
if {$clocked != $scan_flops} {
    fail "$scan_flops scan flops, but $clocked of them on exactly one of clk and cfg_clk"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine in bands of 20 um, up the western half of a strip and back down the eastern half
proc chain_order {insts} {
    set band [dbu 20]
    set points {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set order {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
        set keyed {}
        foreach point $part {
            lassign $point inst x y
            set row [expr {$direction * ($y / $band)}]
            set along [expr {($row % 2) ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# chains 0 to 6 in strips of equal count from west to east, chain 7 on the register clock
set pixel_flops {}
foreach inst [dict get $domains clk] {
    lappend pixel_flops [list $inst [lindex [centre $inst] 0]]
}
set pixel_flops [lsort -integer -index 1 $pixel_flops]
set pixel_chains [expr {$::env(SCAN_CHAINS) - 1}]
set chains {}
set count [llength $pixel_flops]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
    set first [expr {$chain * $count / $pixel_chains}]
    set last [expr {($chain + 1) * $count / $pixel_chains - 1}]
    set strip {}
    foreach item [lrange $pixel_flops $first $last] {
        lappend strip [lindex $item 0]
    }
    lappend chains [list clk [chain_order $strip]]
}
lappend chains [list cfg_clk [chain_order [dict get $domains cfg_clk]]]

# a chain never ends on the first stage of a reset synchroniser, whose output would then leave the block unsynchronised
set fixed {}
foreach chain $chains {
    lassign $chain clock order
    set position [expr {[llength $order] - 1}]
    while {$position > 0 && [string match $::env(SYNC_FIRST_STAGE) [[lindex $order $position] getName]]} {
        incr position -1
    }
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
    lappend fixed [list $clock $order]
}
set chains $fixed

proc output_net {inst} {
    set term [$inst findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

# scan_out is tied low in the netlist: its port buffer takes the chain end in place of the tie
proc drive_port {port_net source_net} {
    foreach term [$port_net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set driver [$term getInst]
        if {[string match *__buf_* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $source_net
            remove_if_dangling $old
            return
        }
        $term disconnect
    }
    set name "[$port_net getName]_driver"
    regsub -all {[\[\]]} $name {_} name
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $port_net
}

proc remove_if_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        } else {
            lappend drivers [$term getInst]
        }
    }
    if {$loads > 0} {
        return
    }
    foreach driver $drivers {
        if {[string match *conb* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

# stitch
set order_file [open $::env(RESULTS)/scan_order.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    puts $order_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        puts $order_file "  [$inst getName]"
    }
    drive_port [[$block findBTerm "scan_out\[$index\]"] getNet] $net
    puts "chain $index on $clock: [llength $order] flops"
    incr index
}
close $order_file

# reset and scan enable trees
# the placer's repair strings the synchronised resets through chains of buffers dozens deep, so each such net is
# taken back to its source and rebuilt as a tree by location
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc source_net {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc flatten {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
            set loads [concat $loads [flatten $output]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads $term
        }
    }
    return $loads
}

set roots [list [[$block findBTerm scan_en] getNet]]
foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            set root [source_net $term]
            if {$root ni $roots} {
                lappend roots $root
            }
        }
    }
}
foreach root $roots {
    set loads [flatten $root]
    foreach term $loads {
        $term disconnect
        $term connect $root
    }
    if {[llength $loads] > $::env(FANOUT_TREE_SINKS)} {
        set levels [build_tree $root $loads [$root getName] $::env(FANOUT_BUFFER) $::env(FANOUT_LEAF_SIZE) $::env(FANOUT_LIMIT)]
        puts "tree on [$root getName]: [llength $loads] pins in $levels levels"
    }
}

# scan_en is held at 0 by case analysis, which repair passes over, so it is released here to get its buffer tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# drivers beside the macro address and mask pins
set drivers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    set reach [dbu [expr {$::env(MACRO_HALO) + 3}]]
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} {
            continue
        }
        set matched 0
        foreach pattern $::env(MACRO_SLEW_PINS) {
            if {[string match $pattern $pin]} {
                set matched 1
            }
        }
        if {!$matched || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set constant 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {$constant} {
            continue
        }
        lassign [$term getAvgXY] - x y
        if {$y <= [$box yMin] + 2000} {
            set y [expr {[$box yMin] - $reach}]
        } elseif {$y >= [$box yMax] - 2000} {
            set y [expr {[$box yMax] + $reach}]
        } elseif {$x <= [$box xMin] + 2000} {
            set x [expr {[$box xMin] - $reach}]
        } else {
            set x [expr {[$box xMax] + $reach}]
        }
        set name [string map {\\ {} [ _ ] _} "[$inst getName]_${pin}_driver"]
        insert_buffer -buffer_cell $::env(MACRO_PIN_DRIVER) -load_pins [list [sta::db_to_sta_pin $term]] \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"
        set_dont_touch [get_cells "${name}*"]
        incr drivers
    }
}
puts "macro pin drivers: $drivers"

# setup repair on failing paths alone, such as the register-domain reset, whose synchroniser stands at the reset
# pins in the southeast corner and feeds configuration registers far to the north
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -few_cells

legalize
check_placement -verbose
global_connect

save_stage 7_scan_stitch
write_verilog $::env(RESULTS)/placed.v

# placement figures
estimate_parasitics -placement
set report [open $::env(REPORTS)/placement.txt w]
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
set figures [sta::redirect_string_end]
puts $report [string trim $figures]

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $report [format "cells %d, %.3f mm2, taps %.3f mm2, macros %.3f mm2" [llength [$block getInsts]] \
    [expr {$cell_area / 1e6}] [expr {$tap_area / 1e6}] [expr {$macro_area / 1e6}]]
puts $report [format "utilization %.2f %% of the core, %.2f %% with taps" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

file delete $::env(REPORTS)/congestion.rpt
sta::redirect_string_begin
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
set routing [sta::redirect_string_end]
set log [open $::env(REPORTS)/global_route.txt w]
puts $log $routing
close $log
set edges 0
set overflow 0
set worst 0.0
set lines {}
if {[file exists $::env(REPORTS)/congestion.rpt]} {
    set congestion [open $::env(REPORTS)/congestion.rpt]
    set lines [split [read $congestion] "\n"]
    close $congestion
}
foreach line $lines {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line - capacity usage] && $usage > $capacity} {
        incr edges
        incr overflow [expr {$usage - $capacity}]
        if {$capacity > 0} {
            set worst [expr {max($worst, double($usage) / $capacity)}]
        }
    }
}
puts $report [format "global route: %d gcell edges over capacity, overflow %d tracks, worst %.0f %% of capacity" \
    $edges $overflow [expr {100 * $worst}]]
close $report

# checks for continuous integration
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
    puts $problems
    fail "timing checks are not all constrained"
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            fail "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
        }
    }
}
foreach name {VDD VSS} {
    check_power_grid -net $name
}
