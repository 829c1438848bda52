source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

# a session from the DEF, since the held wires become special wiring here and nowhere else
set block [open_eco_session $::env(RESULTS)/edited.def $::env(MIN_CLOCK_ROUTING_LAYER)]

set file [open $::env(RESULTS)/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        fail "changed net $name is not in the edited database"
    }
    dict set changed $name 1
}
close $file
set new_nets [dict keys $changed]
puts "changed nets: [dict size $changed]"

# the pins that get a branch after this session, where the edit stage lists them, are kept clear of its new wires on
# met1 and met2, so that each branch can reach its pin
set branch_pins {}
set branch_list $::env(RESULTS)/branch/changed_nets.txt
if {[file exists $branch_list]} {
    set file [open $branch_list]
    foreach line [split [read $file] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "gained"} {
            lappend branch_pins [lrange $words 1 2]
        }
    }
    close $file
}

# the nets beside the changed cells that the edit stage chose for pin access, from its list of allowed changes
source [file join [file dirname [info script]] eco_access.tcl]
set access_listed [dict create]
set file [open $::env(RESULTS)/allowed_changes.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "access"} {
        dict set access_listed [lindex $line 1] 1
    }
}
close $file

# an access net whose own pin the router found shut in by held wires, in an earlier try of this stage, keeps its wires
set kept_access {}
if {[file exists $::env(RESULTS)/shut_pins.txt]} {
    set file [open $::env(RESULTS)/shut_pins.txt]
    foreach pin [split [string trim [read $file]] "\n"] {
        set inst [$block findInst [file dirname $pin]]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $pin]] getNet]}]
        if {$net eq "NULL" || ![dict exists $access_listed [$net getName]]} {
            fail "$pin has no access point and is on no access net that could keep its wires"
        }
        dict unset access_listed [$net getName]
        lappend kept_access [$net getName]
    }
    close $file
}
puts "access nets kept as routed, since a pin of theirs had no access point: [llength $kept_access]"

# special wiring keeps only the default spacing, so the wider spacing of a clock net's rule is kept by a blockage
# round each of its wires, which the routed nets then clear by the default spacing
proc keep_rule_spacing {net shapes} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set count 0
    foreach item $shapes {
        lassign $item kind layer - - rect
        if {$kind ne "segment"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        if {$extra <= 0} {
            continue
        }
        lassign $rect x0 y0 x1 y1
        set halo [list [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
        if {[near_access $halo]} {
            continue
        }
        odb::dbObstruction_create [ord::get_db_block] $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
            [expr {$x1 + $extra}] [expr {$y1 + $extra}]
        incr count
    }
    return $count
}

# with the cover on, a clock wire also blocks the routing layers just above and below it within 10 to 20 um of the cells
# of the changed nets, where their new wires run, again except round the cells of the routed nets; a cover along the
# whole length of the access nets, some of which cross the linker, left them unroutable (1,501 violations with the
# cover on the rule's wires within 50 um)
proc cover_clock_wire {shapes near} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set count 0
    foreach item $shapes {
        lassign $item kind layer - - rect
        if {$kind ne "segment" || ![near_routed $near $rect]} {
            continue
        }
        foreach neighbour [list [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]] \
                [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]] {
            if {$neighbour eq "NULL" || [$neighbour getRoutingLevel] < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
                || [$neighbour getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
                continue
            }
            set spacing [$neighbour getSpacing]
            lassign $rect x0 y0 x1 y1
            set halo [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
            if {[near_access $halo]} {
                continue
            }
            odb::dbObstruction_create $block $neighbour {*}$halo
            incr count
        }
    }
    return $count
}

# the 10 um buckets that a net's wire segments cross, so that the cover runs along its whole length
proc shape_buckets {shapes} {
    set bucket [dbu 10]
    set found [dict create]
    foreach item $shapes {
        lassign $item kind - - - rect
        if {$kind ne "segment"} {
            continue
        }
        lassign $rect x0 y0 x1 y1
        for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
            for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
                dict set found $x,$y 1
            }
        }
    }
    return $found
}

proc near_routed {near rect} {
    lassign $rect x0 y0 x1 y1
    set bucket [dbu 10]
    for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
        for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
            if {[dict exists $near $x,$y]} {
                return 1
            }
        }
    }
    return 0
}

lassign [clock_network] - clock_nets
set clock [dict create]
foreach net $clock_nets {
    dict set clock [$net getName] 1
}

set held 0
set spaced 0
set holding {}
set released {}
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    set shapes [wire_shapes $net]
    if {[dict exists $access_listed [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
    } else {
        lappend kept $net $shapes
    }
}
if {[llength $released] != [dict size $access_listed]} {
    fail "[dict size $access_listed] access nets are listed, [llength $released] of them have wires to release"
}
foreach name $released {
    dict set changed $name 1
}

# the clock rule's spacing is kept everywhere but round the cells of the routed nets, whose pins it would wall in
set access [dict create]
foreach name [dict keys $changed] {
    foreach term [[$block findNet $name] getITerms] {
        add_access [[$term getInst] getBBox]
    }
}
set cover [expr {[info exists ::env(ECO_CLOCK_COVER)] && $::env(ECO_CLOCK_COVER) eq "1"}]
set near [dict create]
set covered 0
if {$cover} {
    set bucket [dbu 10]
    foreach name $new_nets {
        foreach term [[$block findNet $name] getITerms] {
            set box [[$term getInst] getBBox]
            for {set x [expr {[$box xMin] / $bucket - 1}]} {$x <= [$box xMax] / $bucket + 1} {incr x} {
                for {set y [expr {[$box yMin] / $bucket - 1}]} {$y <= [$box yMax] / $bucket + 1} {incr y} {
                    dict set near $x,$y 1
                }
            }
        }
    }
}
# the clock nets that a round names keep the rule's spacing and the cover along their whole length, apart from round
# the cells of the changed nets, since nets freed for access elsewhere came back beside such a trunk at half the
# rule's spacing
set guarded_pattern [expr {[info exists ::env(ECO_GUARDED_CLOCKS)] ? $::env(ECO_GUARDED_CLOCKS) : ""}]
set all_access $access
set access [dict create]
foreach name $new_nets {
    foreach term [[$block findNet $name] getITerms] {
        add_access [[$term getInst] getBBox]
    }
}
set new_access $access
set access $all_access
set guarded 0
foreach {net shapes} $kept {
    if {[dict exists $clock [$net getName]] && $guarded_pattern ne "" && [string match $guarded_pattern [$net getName]]} {
        set access $new_access
        incr spaced [keep_rule_spacing $net $shapes]
        if {$cover} {
            incr covered [cover_clock_wire $shapes [shape_buckets $shapes]]
        }
        set access $all_access
        incr guarded
    } elseif {[dict exists $clock [$net getName]]} {
        incr spaced [keep_rule_spacing $net $shapes]
        if {$cover} {
            incr covered [cover_clock_wire $shapes $near]
        }
    }
    # every other wire is held as special wiring of its own net (flow/eco_session.tcl)
    hold_wire $net $shapes
    $net setSpecial
    lappend holding $net
    incr held
}
puts "held nets: $held, clock nets among them: [dict size $clock], guarded along their length: $guarded, released beside the changed nets: [llength $released]"
puts "blockages for the spacing of the clock nets' rule: $spaced"
if {$cover} {
    puts "blockages over and under the clock wires: $covered"
}
set file [open $::env(RESULTS)/routed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
foreach item $branch_pins {
    lassign $item inst pin
    set box [[[$block findInst $inst] findITerm $pin] getBBox]
    foreach name {met1 met2} {
        set layer [[[ord::get_db] getTech] findLayer $name]
        set spacing [$layer getSpacing]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $spacing}] \
            [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]
    }
}
puts "pins kept clear for their branches: [llength $branch_pins]"

foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# the cover leaves global-routing cells without capacity over the clock wires, where the detailed router still finds
# room beside them, so its overflow is left to the detailed router, whose violations still stop the round
if {$cover} {
    global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt -allow_congestion
} else {
    global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt
}
route_in_detail

set antennas [check_antennas -report_file $::env(REPORTS)/route_antenna.txt]

# a violation between a held wire and a blockage of the clock rule's spacing goes with the blockages, which stay in
# this session; every violation on a routed net counts
set file [open $::env(REPORTS)/detailed_route.txt]
regexp {violations: (\d+)} [read $file] - total
close $file
set found {}
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
    set file [open $::env(REPORTS)/route_drc.rpt]
    set found [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*} [read $file]]
    close $file
}
if {[llength $found] != $total} {
    fail "the router's report lists [llength $found] of its $total violations"
}
set counted 0
foreach violation $found {
    set mine 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $violation] {
        if {[dict exists $changed [string map {\\ {}} $name]] || [dict exists $changed $name]} {
            set mine 1
        }
    }
    incr counted $mine
}
set router "router violations: $counted on the routed nets, [expr {$total - $counted}] between held wires and the\
    blockages of the clock rule's spacing"
# where the new wires cross a clock wire on the layer above or below, counted over the changed nets
set crossings {}
if {$cover} {
    set clock_boxes [dict create]
    set bucket [dbu 10]
    foreach {net shapes} $kept {
        if {![dict exists $clock [$net getName]]} {
            continue
        }
        foreach item $shapes {
            lassign $item kind layer - - rect
            if {$kind ne "segment"} {
                continue
            }
            lassign $rect x0 y0 x1 y1
            for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
                for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
                    dict lappend clock_boxes $x,$y [list [$layer getRoutingLevel] $rect [$net getName]]
                }
            }
        }
    }
    foreach name $new_nets {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            continue
        }
        foreach item [wire_shapes $net] {
            lassign $item kind layer - - rect
            if {$kind ne "segment"} {
                continue
            }
            lassign $rect x0 y0 x1 y1
            set level [$layer getRoutingLevel]
            for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
                for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
                    if {![dict exists $clock_boxes $x,$y]} {
                        continue
                    }
                    foreach box [dict get $clock_boxes $x,$y] {
                        lassign $box other_level other clock_name
                        lassign $other a0 b0 a1 b1
                        if {abs($other_level - $level) == 1 && $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                            lappend crossings "$name/$clock_name"
                        }
                    }
                }
            }
        }
    }
    set crossings [lsort -unique $crossings]
}

set report [open $::env(REPORTS)/route.txt w]
if {$cover} {
    puts $report "new wires over or under a clock wire: [llength $crossings] pairs of a changed net and a clock net        [lrange $crossings 0 9]"
}
puts $report "routed nets: [dict size $changed], of which [llength $released] only for access to the changed cells; every other wire held ($held nets), clock wires with the spacing of their rule"
puts $report $router
puts $report "antenna violations: $antennas"
close $report
if {$counted || $antennas} {
    fail "the changed nets routed with violations: $router, antenna violations $antennas"
}

# only the routed nets are taken from this session, and the held wires, some of which DEF can't write as special
# wiring, are dropped
foreach net $holding {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(RESULTS)/routed.def
