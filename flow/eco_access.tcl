# the router finds no access to a pin where a held wire lies over it, so wires on the lower layers near the cells of
# the changed nets are routed again with them, those of the clock nets excepted
set reach [dbu 0.6]
set bucket [dbu 10]
set access [dict create]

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

proc add_access {box} {
    upvar #0 access access reach reach bucket bucket
    set rect [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set x [expr {[lindex $rect 0] / $bucket}]} {$x <= [lindex $rect 2] / $bucket} {incr x} {
        for {set y [expr {[lindex $rect 1] / $bucket}]} {$y <= [lindex $rect 3] / $bucket} {incr y} {
            dict lappend access $x,$y $rect
        }
    }
}

proc near_access {rect} {
    upvar #0 access access bucket bucket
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

# the nets, in the block's order, whose wires on li1 to met2 come within reach of a cell of the changed nets
proc access_nets {changed} {
    upvar #0 access access
    set block [ord::get_db_block]
    set access [dict create]
    foreach name [dict keys $changed] {
        foreach term [[$block findNet $name] getITerms] {
            add_access [[$term getInst] getBBox]
        }
    }
    set clock [dict create]
    foreach net [lindex [clock_network] 1] {
        dict set clock [$net getName] 1
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]
            || [dict exists $clock [$net getName]]} {
            continue
        }
        foreach item [wire_shapes $net] {
            if {[lindex $item 3] in {li1 met1 met2} && [near_access [lindex $item 4]]} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}
