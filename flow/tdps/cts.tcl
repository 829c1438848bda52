source [file join [file dirname [info script]] .. common.tcl]

open_stage 7_scan_stitch

set block [ord::get_db_block]
set core [$block getCoreArea]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# read channels, each with the columns of the macros that read into it
set macros {}
set cluster_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        lappend macros $inst
        set cluster_east [expr {max($cluster_east, [[$inst getBBox] xMax])}]
    }
}
set cluster_east [expr {$cluster_east + [dbu $::env(MACRO_HALO)]}]

proc read_channel {inst} {
    global macros core
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MY}} {
        set low [$box yMax]
        set high [$core yMax]
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] == [$box xMin] && [$other_box yMin] >= $low} {
                set high [expr {min($high, [$other_box yMin])}]
            }
        }
    } else {
        set low [$core yMin]
        set high [$box yMin]
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] == [$box xMin] && [$other_box yMax] <= $high} {
                set low [expr {max($low, [$other_box yMax])}]
            }
        }
    }
    return [list $low $high]
}

set channels [dict create]
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend channels [read_channel $inst] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set channels [dict map {range columns} $channels {lsort -integer -unique $columns}]

proc centroid {terms} {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        lassign [$term getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

proc sink_terms {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    return $sinks
}

proc move_sinks {terms net} {
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
}

proc pin_point {name} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + [dbu 20]}]]
}

# one trunk cell at a point, fed from a net, driving a new one
set trunk_cells {}
set trunk_nets {}
proc stage {name cell input x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] "${name}_driver"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] $name]
    $output setSigType CLOCK
    foreach pin {X Y} {
        if {[$inst findITerm $pin] ne "NULL"} {
            [$inst findITerm $pin] connect $output
        }
    }
    lappend ::trunk_cells $inst
    lappend ::trunk_nets $output
    return $output
}

# clock gates and the registers on each clock pin
# a gate goes to the middle of its own sinks, where its tree starts
set gated_nets {}
set big_gates {}
set gates [dict create clk {} cfg_clk {}]
set registers [dict create clk {} cfg_clk {}]
foreach clock {clk cfg_clk} {
    foreach term [sink_terms [[$block findBTerm $clock] getNet]] {
        set gate [$term getInst]
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            dict lappend registers $clock $term
            continue
        }
        set gated_sinks [sink_terms [$output getNet]]
        $gate setLocation {*}[centroid $gated_sinks]
        lappend gated_nets [$output getNet]
        if {[llength $gated_sinks] > $::env(CLOCK_GATE_TAP)} {
            lappend big_gates $term
            puts [format "clock gate %s: %d sinks, fed from the trunk" [$gate getName] [llength $gated_sinks]]
        } else {
            dict lappend gates $clock $term
        }
    }
}

# pixel clock registers west of the east region to the nearest column of the nearest read channel, the rest to
# the east region
set channel_sinks [dict create]
set east_sinks {}
foreach term [dict get $registers clk] {
    lassign [$term getAvgXY] - x y
    if {$x >= $cluster_east} {
        lappend east_sinks [list $term $x $y]
        continue
    }
    set best ""
    set best_distance 0
    dict for {range columns} $channels {
        lassign $range low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $range
            set best_distance $distance
        }
    }
    set columns [dict get $channels $best]
    set nearest 0
    for {set k 1} {$k < [llength $columns]} {incr k} {
        if {abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $nearest])} {
            set nearest $k
        }
    }
    dict lappend channel_sinks [list $best $nearest] $term
}

# inverters carry the edge about 0.2 ns/mm faster than clkbuf_16 at the slow corner, so the trunk is built of them,
# with an even count on every path from a pin to a tap
set inverter $::env(TRUNK_INVERTER)
set buffer $::env(TRUNK_BUFFER)

# each read channel from its middle to a tap over each column, an inverter at every stage so that every path from
# the pin passes four; the taps are numbered over all channels, as the routed balance finds column taps by name
set tap_nets {}
set column_tap 0
# one inverter on the pin feeds every trunk, since five trunk inverters on the port cost 0.43 ns behind its driver
# and one costs 0.11 ns
set pin [pin_point clk]
set clock_net [stage clk_root $inverter [[$block findBTerm clk] getNet] {*}$pin]
set index 0
dict for {range columns} $channels {
    lassign $range low high
    set channel_y [expr {($low + $high) / 2}]
    set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
    set net [stage clk_trunk_channel_$index $inverter $clock_net {*}$pin]
    set net [stage clk_trunk_channel_${index}_centre $inverter $net $middle $channel_y]
    for {set column 0} {$column < [llength $columns]} {incr column} {
        if {![dict exists $channel_sinks [list $range $column]]} {
            continue
        }
        set terms [dict get $channel_sinks [list $range $column]]
        set tap [stage clk_tap_column_$column_tap $inverter $net [lindex $columns $column] $channel_y]
        move_sinks $terms $tap
        lappend tap_nets $tap
        puts [format "tap column %d, channel %d column %d: %d sinks" $column_tap $index $column [llength $terms]]
        incr column_tap
    }
    incr index
}

# halves of a group, and halves of those while their registers spread over more than the tap limit (half perimeter),
# since a sparse tap needs a deeper tree than the rest
proc split_spread {loads} {
    set groups {}
    foreach group [split_groups $loads [expr {int(ceil([llength $loads] / 2.0))}]] {
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] > 1 && $spread > [dbu $::env(CLOCK_TAP_SPREAD)]} {
            set groups [concat $groups [split_spread $group]]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# east region, from its middle to a tap in each eighth of its registers, or in parts of an eighth where it spreads wide
# equal counts leave the sparse west end of the region to one tap, whose tree then sets the insertion delay, so each
# quarter ends in two taps
set net [stage clk_trunk_east $inverter $clock_net {*}$pin]
set net [stage clk_trunk_east_centre $inverter $net {*}[centroid [lmap load $east_sinks {lindex $load 0}]]]
set index 0
set side 0
foreach half [split_groups $east_sinks [expr {int(ceil([llength $east_sinks] / 2.0))}]] {
    set terms [lmap load $half {lindex $load 0}]
    set branch [stage clk_trunk_east_$side $inverter $net {*}[centroid $terms]]
    foreach quarter [split_groups $half [expr {int(ceil([llength $half] / 2.0))}]] {
        set terms [lmap load $quarter {lindex $load 0}]
        set quarter_net [stage clk_trunk_east_quarter_$index $inverter $branch {*}[centroid $terms]]
        foreach eighth [split_spread $quarter] {
            set terms [lmap load $eighth {lindex $load 0}]
            set tap [stage clk_tap_east_$index $inverter $quarter_net {*}[centroid $terms]]
            move_sinks $terms $tap
            lappend tap_nets $tap
            puts [format "tap east %d: %d sinks" $index [llength $terms]]
            incr index
        }
    }
    incr side
}

# clock gates three stages from the pin, since each adds its own delay and a tree below it, the large ones on a
# branch of their own
set net [stage clk_trunk_large_gates $inverter $clock_net {*}$pin]
set net [stage clk_tap_large_gates $buffer $net {*}[centroid $big_gates]]
move_sinks $big_gates $net

set terms [dict get $gates clk]
set net [stage clk_trunk_gates $inverter $clock_net {*}$pin]
set tap [stage clk_tap_gates $buffer $net {*}[centroid $terms]]
move_sinks $terms $tap
lappend tap_nets $tap
puts [format "tap gates: %d clock gates" [llength $terms]]

# register clock, with its gates two stages from the pin and its registers a buffer further
set gate_terms [dict get $gates cfg_clk]
set register_terms [dict get $registers cfg_clk]
set net [stage cfg_clk_trunk $inverter [[$block findBTerm cfg_clk] getNet] {*}[pin_point cfg_clk]]
set tap [stage cfg_clk_tap_gates $inverter $net {*}[centroid $gate_terms]]
move_sinks $gate_terms $tap
lappend tap_nets $tap
set tap [stage cfg_clk_tap_registers $buffer $tap {*}[centroid $register_terms]]
move_sinks $register_terms $tap
set top_taps $tap_nets
lappend tap_nets $tap

# wide trunk wires
create_ndr -name trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
    if {$net ni $tap_nets} {
        assign_ndr -ndr trunk -net [$net getName]
    }
}

legalize
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]

# trees below the taps and every clock gate
set tree_nets [lmap net [concat $tap_nets $gated_nets] {$net getName}]
clock_tree_synthesis -clk_nets $tree_nets -max_skew $::env(CLOCK_MAX_SKEW) \
    -sink_clustering_size $::env(CLOCK_LEAF_SIZE) -max_slew $::env(CLOCK_MAX_SLEW) {*}$::env(TREE_OPTIONS)

# the trees are built one net at a time and are not balanced against each other, nor are the branches behind
# clock gates, so delay cells go ahead of the early ones: first the gates on each gate tap among themselves, then
# every tap and large gate against the latest
proc register_pins {net} {
    set pins {}
    foreach term [sink_terms $net] {
        set output [clock_output [$term getInst]]
        if {$output ne "NULL"} {
            set pins [concat $pins [register_pins $output]]
        } else {
            lappend pins [sta::db_to_sta_pin $term]
        }
    }
    return $pins
}

# inputs of the gates and trunk cells that a tap's tree reaches through the tree builder's own cells
proc branch_inputs {net} {
    set inputs {}
    foreach term [sink_terms $net] {
        set inst [$term getInst]
        set output [clock_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        if {[$inst findITerm GCLK] ne "NULL" || $inst in $::trunk_cells} {
            lappend inputs $term
        } else {
            set inputs [concat $inputs [branch_inputs $output]]
        }
    }
    return $inputs
}

proc mean_arrival {term} {
    set pins [register_pins [clock_output [$term getInst]]]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# delay cells ahead of each input while the mean of its registers is a step or more before the target
# a delay cell adds 0.25 to 0.55 ns, depending on the edge it gets, so one that would take the input past the
# target comes out again: the latest input sets the insertion delay, and an early one uses the skew budget
proc balance {inputs target} {
    set added 0
    foreach term $inputs {
        set inst [$term getInst]
        lassign [$inst getLocation] x y
        set name "[[clock_output $inst] getName]_delay"
        while {$target - [mean_arrival $term] >= $::env(CLOCK_BALANCE_STEP)} {
            set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [sta::db_to_sta_pin $term]] \
                -location [list [um $x] [um $y]] -buffer_name $name -net_name $name]
            estimate_parasitics -placement
            if {[mean_arrival $term] > $target} {
                remove_delay [get_full_name $buffer]
                estimate_parasitics -placement
                break
            }
            incr added
        }
    }
    return $added
}

proc trunk_input {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] findITerm A]
        }
    }
}

set trunk_names [lmap inst $trunk_cells {$inst getName}]
unset_dont_touch [get_cells $trunk_names]
set delay_cells 0
estimate_parasitics -placement
foreach name {clk_tap_gates cfg_clk_tap_gates} {
    set inputs [branch_inputs [$block findNet $name]]
    set target [tcl::mathfunc::max {*}[lmap term $inputs {mean_arrival $term}]]
    set added [balance $inputs $target]
    puts [format "balance %s: %d branches to %.3f ns, %d delay cells" $name [llength $inputs] $target $added]
    incr delay_cells $added
}

set inputs [concat $big_gates [lmap net $top_taps {trunk_input $net}]]
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap term $inputs {mean_arrival $term}]]
foreach term $inputs {
    puts [format "tree %-28s %.3f ns" [[clock_output [$term getInst]] getName] [mean_arrival $term]]
}
# estimated wires misjudge a routed tap by up to 0.2 ns either way, so the taps stop a step short here and the
# routed balance brings them up to the latest on extracted wires
set target [expr {$target - $::env(CLOCK_BALANCE_STEP)}]
set added [balance $inputs $target]
puts [format "balance taps: %d trees to %.3f ns, %d delay cells" [llength $inputs] $target $added]
incr delay_cells $added
set_dont_touch [get_cells $trunk_names]
set_dont_touch [get_cells -quiet *_delay*]
puts "clock balance: $delay_cells delay cells"

estimate_parasitics -placement
report_clock_latency
report_clock_skew

legalize
check_placement -verbose
global_connect

save_stage 8_cts
