source [file join [file dirname [info script]] common.tcl]

# a session from the DEF, since the held wires become special wiring here and nowhere else
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS)/edited.def
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set file [open $::env(RESULTS)/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
        fail "changed net $name is not in the edited database"
    }
    dict set changed $name 1
}
close $file
puts "changed nets: [dict size $changed]"

# every other wire is held as special wiring of its own net, so that the router sees it as that net's and moves none
# of it, which dont_touch and fixed wires do not achieve
proc wire_shapes {net} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    set found {}
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend found [list via $via [$shape getViaXY] [[$via getBottomLayer] getName] $rect]
        } else {
            lappend found [list segment [$shape getTechLayer] {} [[$shape getTechLayer] getName] $rect]
        }
    }
    return $found
}

proc hold_wire {net shapes} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        lassign $item kind object place - rect
        if {$kind eq "via"} {
            odb::dbSBox_create $special $object {*}$place NONE
        } else {
            odb::dbSBox_create $special $object {*}$rect NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# the router finds no access to a pin where a held wire lies over it, so wires on the lower layers near the cells of
# the changed nets are routed again with them, those of the clock nets excepted
set reach [dbu 1.5]
set bucket [dbu 10]
set access [dict create]
foreach name [dict keys $changed] {
    foreach term [[$block findNet $name] getITerms] {
        set box [[$term getInst] getBBox]
        set rect [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        for {set x [expr {[lindex $rect 0] / $bucket}]} {$x <= [lindex $rect 2] / $bucket} {incr x} {
            for {set y [expr {[lindex $rect 1] / $bucket}]} {$y <= [lindex $rect 3] / $bucket} {incr y} {
                dict lappend access $x,$y $rect
            }
        }
    }
}

proc near_access {rect} {
    upvar access access bucket bucket
    lassign $rect x0 y0 x1 y1
    for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
        for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
            if {![dict exists $access $x,$y]} {
                continue
            }
            foreach box [dict get $access $x,$y] {
                lassign $box a0 b0 a1 b1
                if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                    return 1
                }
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
set holding {}
set released {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    set shapes [wire_shapes $net]
    set near 0
    if {![dict exists $clock [$net getName]]} {
        foreach item $shapes {
            if {[lindex $item 3] in {li1 met1 met2} && [near_access [lindex $item 4]]} {
                set near 1
                break
            }
        }
    }
    if {$near} {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
    } else {
        hold_wire $net $shapes
        lappend holding $net
        incr held
    }
}
foreach name $released {
    dict set changed $name 1
}
puts "held nets: $held, clock nets among them: [dict size $clock], released beside the changed nets: [llength $released]"
set file [open $::env(RESULTS)/routed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file

foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt
route_in_detail

set antennas [check_antennas -report_file $::env(REPORTS)/route_antenna.txt]
set file [open $::env(REPORTS)/detailed_route.txt]
set router [string trim [read $file]]
close $file
set report [open $::env(REPORTS)/route.txt w]
puts $report "routed nets: [dict size $changed], of which [llength $released] only for access to the changed cells; every other wire held ($held nets)"
puts $report $router
puts $report "antenna violations: $antennas"
close $report
if {![regexp {violations: 0$} $router] || $antennas} {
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
