source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_session.tcl]

# a session from the DEF whose freed branches are cut already: new nets are routed whole, and a net that gains a pin
# keeps its wires and gets a branch from the new pin to its nearest pin, below the top layer of the change
set block [open_eco_session $::env(RESULTS)/cut.def $::env(MIN_ROUTING_LAYER)]
source [file join [file dirname [info script]] eco_access.tcl]

# changed nets from the edit stage
set whole {}
set branches [dict create]
set file [open $::env(RESULTS)/changed_nets.txt]
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        net {
            set name [lindex $line 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                fail "changed net $name is not in the cut database"
            }
            # names as this session holds them, with DEF's escapes
            set name [$net getName]
            dict set branches $name {}
        }
        gained {
            dict lappend branches $name [lrange $line 1 2]
        }
    }
}
close $file
# a net without wires is routed whole, unless its driver is left alone, such as a tie whose loads all moved, and a net
# with wires that gains a pin gets a branch
foreach name [dict keys $branches] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] >= 2} {
            lappend whole $name
        }
        dict unset branches $name
    } elseif {[dict get $branches $name] eq ""} {
        dict unset branches $name
    }
}
puts "nets routed whole: [llength $whole], nets that get a branch: [dict size $branches]"

# the new pins' cells are kept clear of the clock rule's blockages
foreach name [concat $whole [dict keys $branches]] {
    foreach term [[$block findNet $name] getITerms] {
        add_access [[$term getInst] getBBox]
    }
}

lassign [clock_network] - clock_nets
set clock [dict create]
foreach net $clock_nets {
    dict set clock [$net getName] 1
}
set held {}
set spaced 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $whole [$net getName]] >= 0} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {![dict exists $branches [$net getName]]} {
            $net setSpecial
            lappend held $net
        }
        continue
    }
    # every wire but those of the whole nets is held as special wiring of its own net (flow/eco_session.tcl)
    set shapes [wire_shapes $net]
    hold_wire $net $shapes
    lappend held $net
    if {[dict exists $branches [$net getName]]} {
        continue
    }
    $net setSpecial
    set rule [$net getNonDefaultRule]
    if {![dict exists $clock [$net getName]] || $rule eq "NULL"} {
        continue
    }
    foreach item $shapes {
        lassign $item kind layer - - rect
        if {$kind ne "segment" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
            continue
        }
        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
        lassign $rect x0 y0 x1 y1
        set halo [list [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
        if {$extra > 0 && ![near_access $halo]} {
            odb::dbObstruction_create $block $layer {*}$halo
            incr spaced
        }
    }
}
puts "held nets: [llength $held], blockages for the clock rule's spacing: $spaced"

# a branch net keeps its new pins and gets a pin of its own on its nearest held wire, so that the router draws the
# branch alone and ends it on that wire; its old pins, whose access is the held wires', leave it in this session only
# the segments of each net joined to its driver below the held layers, from the cut; a branch ends on one of them
# where there are any, since a branch on a piece that only a held layer joins to the driver breaks the antenna rule
set driver_joined [dict create]
set file [open $::env(RESULTS)/anchors.txt]
foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line name layer a0 b0 a1 b1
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
set top [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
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
set file [open $::env(REPORTS)/branches.txt w]
puts $file [join $anchors "\n"]
close $file
set file [open $::env(RESULTS)/routed_nets.txt w]
puts $file [join [lsort $whole] "\n"]
close $file
set file [open $::env(RESULTS)/branch_nets.txt w]
puts $file [join [lsort [dict keys $branches]] "\n"]
close $file

foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt
route_in_detail
# a branch net's old pins left it here and its old wires are special, so the router's checks see shorts to those pins
# and areas of pieces of those wires: a violation counts where a net routed whole is named, or where it touches a new
# wire of a branch; antennas count on the nets routed whole, and the branches are judged on the spliced layout
set file [open $::env(REPORTS)/route_drc.rpt]
set found [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} [read $file]]
close $file
set file [open $::env(REPORTS)/detailed_route.txt]
regexp {violations: (\d+)} [read $file] - total
close $file
if {[llength $found] != $total} {
    fail "the router's report lists [llength $found] of its $total violations"
}
set tech [[ord::get_db] getTech]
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
proc overlaps {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b a0 b0 a1 b1
    return [expr {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1}]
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
set antennas 0
set file [open $::env(REPORTS)/route_antenna.txt w]
foreach name $whole {
    set count [check_antennas -net $name]
    if {$count} {
        puts $file "$name: $count"
        incr antennas $count
    }
}
close $file

set report [open $::env(REPORTS)/route.txt w]
puts $report "routed nets: [llength $whole] whole and [dict size $branches] branches, every other wire held ([llength $held] nets), top layer $::env(MAX_ROUTING_LAYER)"
puts $report "router violations: [llength $counted] on the new wires, [expr {$total - [llength $counted]}] between held wires, pins and blockages"
puts $report "antenna violations on the nets routed whole: $antennas"
foreach violation [lrange $counted 0 19] {
    puts $report [string map {"\n" " "} $violation]
}
close $report
puts [exec cat $::env(REPORTS)/route.txt]
if {[llength $counted] || $antennas} {
    fail "the change routed with [llength $counted] router and $antennas antenna violations"
}

# only the new wiring leaves this session
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(RESULTS)/routed.def
