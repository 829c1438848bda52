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
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            set name [lindex $words 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                fail "changed net $name is not in the cut database"
            }
            # names as this session holds them, with DEF's escapes
            set name [$net getName]
            dict set branches $name {}
        }
        gained {
            dict lappend branches $name [lrange $words 1 2]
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

set top [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
lassign [open_branches $block $branches $::env(RESULTS)/anchors.txt $top] anchors old_pins gained_boxes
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
set counted [branch_violations $block $branches $found $whole $old_pins $gained_boxes]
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
