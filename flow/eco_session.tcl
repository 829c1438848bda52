# the routing session of an ECO step (flow/eco_route.tcl, flow/eco_metal_route.tcl)

# a session from a DEF with the kit's views and the macro's, on the step's threads and routing layers; clock nets may
# start on a layer of their own. Returns the block
proc open_eco_session {def min_clock_layer} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_def $def
    set_thread_count $::env(THREADS)
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $min_clock_layer-$::env(MAX_ROUTING_LAYER)
    return $block
}

# a net's wire is held as special wiring of its own net, shape for shape as wire_shapes lists it, so that the router
# sees it as that net's and moves none of it, which dont_touch and fixed wires do not achieve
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
}

# a branch net keeps its new pins and gets a pin of its own on its nearest held wire, so that the router draws the
# branch alone and ends it on that wire; its old pins, whose access is the held wires', leave it in this session only
# the segments of each net joined to its driver below the held layers, from the cut; a branch ends on one of them
# where there are any, since a branch on a piece that only a held layer joins to the driver breaks the antenna rule
# Returns the report lines, the old pins by net and the boxes of the new pins
proc open_branches {block branches anchors_path top} {
    set driver_joined [dict create]
    set file [open $anchors_path]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign [regexp -all -inline {\S+} $line] name layer a0 b0 a1 b1
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "net $name of the anchors is not in the cut database"
        }
        dict lappend driver_joined [$net getName] [list [[[ord::get_db] getTech] findLayer $layer] $a0 $b0 $a1 $b1]
    }
    close $file

    set anchors {}
    set old_pins [dict create]
    set gained_boxes {}
    dict for {name items} $branches {
        set net [$block findNet $name]
        set new {}
        set sx 0
        set sy 0
        foreach item $items {
            lassign $item inst pin
            set term [[$block findInst $inst] findITerm $pin]
            lappend new $term
            set box [$term getBBox]
            lappend gained_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lassign [$term getAvgXY] - x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set sx [expr {$sx / [llength $new]}]
        set sy [expr {$sy / [llength $new]}]
        set best ""
        set distance 1e18
        if {[dict exists $driver_joined $name]} {
            foreach item [dict get $driver_joined $name] {
                lassign $item layer a0 b0 a1 b1
                if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
                    continue
                }
                set dx [expr {$sx < $a0 ? $a0 - $sx : ($sx > $a1 ? $sx - $a1 : 0)}]
                set dy [expr {$sy < $b0 ? $b0 - $sy : ($sy > $b1 ? $sy - $b1 : 0)}]
                if {$dx + $dy < $distance} {
                    set distance [expr {$dx + $dy}]
                    set best [list $layer $a0 $b0 $a1 $b1]
                }
            }
        }
        foreach box [expr {$best eq "" ? [[lindex [$net getSWires] 0] getWires] : {}}] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
                continue
            }
            set dx [expr {$sx < [$box xMin] ? [$box xMin] - $sx : ($sx > [$box xMax] ? $sx - [$box xMax] : 0)}]
            set dy [expr {$sy < [$box yMin] ? [$box yMin] - $sy : ($sy > [$box yMax] ? $sy - [$box yMax] : 0)}]
            if {$dx + $dy < $distance} {
                set distance [expr {$dx + $dy}]
                set best [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$best eq ""} {
            fail "net $name has no wire on met2 to $::env(MAX_ROUTING_LAYER) to branch from"
        }
        foreach term [$net getITerms] {
            if {[lsearch -exact $new $term] < 0} {
                dict set old_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" $name
                $term disconnect
            }
        }
        set bterm [odb::dbBTerm_create $net ${name}_branch]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$best
        $bpin setPlacementStatus FIRM
        lappend anchors "$name: from [[lindex $best 0] getName] [lrange $best 1 end], [format %.1f [expr {$distance / 1000.0}]] um from its new pins"
    }
    return [list $anchors $old_pins $gained_boxes]
}

proc overlaps {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b a0 b0 a1 b1
    return [expr {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1}]
}

# the violations of a routing session with branches that are its own: those that name a net routed whole or touch a
# new wire of a branch, but for a branch's old pin against its own old wire and li1 away from the new pins
proc branch_violations {block branches found whole old_pins gained_boxes} {
    set new_boxes {}
    foreach name [dict keys $branches] {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            fail "branch net $name got no wire"
        }
        foreach item [wire_shapes [$block findNet $name]] {
            lassign $item kind object - layer rect
            lappend new_boxes [list $layer $rect]
            if {$kind eq "via"} {
                lappend new_boxes [list [[$object getTopLayer] getName] $rect]
            }
        }
    }
    set counted {}
    foreach violation $found {
        regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $violation - a0 b0 a1 b1 layer
        set area [list [dbu $a0] [dbu $b0] [dbu $a1] [dbu $b1]]
        set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $violation] {string map {\\ {}} $name}]
        set terms [lmap {- name} [regexp -all -inline {iterm:(\S+)} $violation] {string map {\\ {}} $name}]
        set mine 0
        foreach name $nets {
            if {[lsearch -exact $whole $name] >= 0} {
                set mine 1
            }
        }
        foreach item $new_boxes {
            if {[lindex $item 0] eq $layer && [overlaps [lindex $item 1] $area]} {
                set mine 1
            }
        }
        # a branch's old pin against its own old wire, or li1 away from the new pins, is this session's making
        if {$mine && [llength $nets] == 1 && [llength $terms] == 1 && [dict exists $old_pins [lindex $terms 0]]
            && [dict get $old_pins [lindex $terms 0]] eq [lindex $nets 0]} {
            set mine 0
        }
        if {$mine && $layer eq "li1" && [lsearch -exact $whole [lindex $nets 0]] < 0} {
            set mine 0
            foreach box $gained_boxes {
                if {[overlaps $box $area]} {
                    set mine 1
                }
            }
        }
        if {$mine} {
            lappend counted $violation
        }
    }
    return $counted
}
