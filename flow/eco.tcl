source [file join [file dirname [info script]] common.tcl]

# start database
file delete -force $::env(RESULTS)/branch
file delete $::env(RESULTS)/edited.odb $::env(RESULTS)/edited.def $::env(RESULTS)/changed_nets.txt \
    $::env(RESULTS)/allowed_changes.txt
read_views
read_db $::env(ECO_START)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_corner_rc
read_constraints
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# parasitics of the start from the sign-off run that judged it, else from the flow's extraction
set parasitics {}
foreach corner {slow fast} candidates [list $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)] {
    foreach path $candidates {
        if {[file exists $path]} {
            lappend parasitics $path
            break
        }
    }
}
if {[llength $parasitics] != 2} {
    set parasitics {}
    foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $::env(RESULTS)/start_$corner.spef
        lappend parasitics $::env(RESULTS)/start_$corner.spef
    }
}
puts "start parasitics: $parasitics"

# the constraints are read again once the parasitics are in, since the port budgets follow the tree's arrivals
foreach corner {slow fast} path $parasitics {
    read_spef -corner $corner $path
}
read_constraints
foreach corner {slow fast} path $parasitics {
    read_spef -corner $corner $path
}
report_corners $::env(REPORTS)/timing_start.txt "start, [file tail $::env(SDC_FILE)], extracted"

set misses 0
foreach row [corner_figures] {
    lassign $row corner check worst
    if {$worst < 0} {
        incr misses
    }
}
set edits $::env(ECO_EDITS)

# master, place and connections of every cell but the fill
proc layout_state {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [lsort [lmap term [$net getITerms] {
                string cat [[$term getInst] getName] / [[$term getMTerm] getName]
            }]]
        }
    }
    return [list $cells $nets]
}

# cells added, resized, moved and removed since a state, and the nets whose wires no longer fit their pins
proc layout_changes {state} {
    lassign $state cells nets
    lassign [layout_state] now_cells now_nets
    set found [dict create added {} resized {} moved {} removed {} nets {}]
    set touched {}
    dict for {name place} $now_cells {
        if {![dict exists $cells $name]} {
            dict lappend found added $name
            lappend touched $name
            continue
        }
        set old [dict get $cells $name]
        if {[lindex $old 0] ne [lindex $place 0]} {
            dict lappend found resized $name
            lappend touched $name
        }
        if {[lrange $old 1 end] ne [lrange $place 1 end]} {
            dict lappend found moved $name
            lappend touched $name
        }
    }
    dict for {name place} $cells {
        if {![dict exists $now_cells $name]} {
            dict lappend found removed $name
        }
    }
    set wires [dict create]
    dict for {name terms} $now_nets {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $terms} {
            dict set wires $name 1
        }
    }
    foreach name [lsort -unique $touched] {
        foreach term [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set wires [$net getName] 1
            }
        }
    }
    dict set found nets [dict keys $wires]
    return $found
}

proc clock_places {cells} {
    return [lsort [lmap inst $cells {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}]]
}

# one line for each changed cell, and a count against the standard cells of the start
proc write_changes {state changes path} {
    set block [ord::get_db_block]
    set cells [lindex $state 0]
    set standard 0
    foreach place [dict values $cells] {
        set master [[ord::get_db] findMaster [lindex $place 0]]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            incr standard
        }
    }
    set report [open $path w]
    foreach name [dict get $changes added] {
        set inst [$block findInst $name]
        puts $report [format "added   %s %s at %.3f %.3f" $name [[$inst getMaster] getName] \
            {*}[lmap value [$inst getLocation] {um $value}]]
    }
    foreach name [dict get $changes resized] {
        puts $report "resized $name [lindex [dict get $cells $name] 0] to [[[$block findInst $name] getMaster] getName]"
    }
    foreach name [dict get $changes moved] {
        lassign [dict get $cells $name] - x y
        puts $report [format "moved   %s from %.3f %.3f to %.3f %.3f" $name [um $x] [um $y] \
            {*}[lmap value [[$block findInst $name] getLocation] {um $value}]]
    }
    foreach name [dict get $changes removed] {
        puts $report "removed $name [lindex [dict get $cells $name] 0]"
    }
    set count [llength [changed_cells $changes]]
    set summary [format "cells changed: %d of %d standard cells (%.2f %%), %d added, %d resized, %d moved, %d removed" \
        $count $standard [expr {100.0 * $count / $standard}] [llength [dict get $changes added]] \
        [llength [dict get $changes resized]] [llength [dict get $changes moved]] [llength [dict get $changes removed]]]
    puts $report $summary
    close $report
    return [list $summary $count $standard]
}

proc changed_cells {changes} {
    return [lsort -unique [concat {*}[dict values [dict remove $changes nets]]]]
}

# pins of cells that stay as they were but are connected to another net, which the edits may do to a held register
proc reconnected_pins {state changes} {
    set nets [lindex $state 1]
    set now_nets [lindex [layout_state] 1]
    set changed [dict create]
    foreach name [changed_cells $changes] {
        dict set changed $name 1
    }
    set pins {}
    foreach name [lsort -unique [concat [dict keys $nets] [dict keys $now_nets]]] {
        set before [expr {[dict exists $nets $name] ? [dict get $nets $name] : {}}]
        set after [expr {[dict exists $now_nets $name] ? [dict get $now_nets $name] : {}}]
        if {$before eq $after} {
            continue
        }
        foreach term [concat $before $after] {
            if {($term ni $before || $term ni $after) && ![dict exists $changed [file dirname $term]]} {
                lappend pins $term
            }
        }
    }
    return [lsort -unique $pins]
}

# what may differ from the start once routed, written before routing: the changed cells, the reconnected pins, the
# changed nets, the nets that the route stage frees for pin access and the nets that the edits removed
proc write_allowed {path changes pins access removed} {
    set file [open $path w]
    puts $file "# cells, pins and nets of the round that may differ from its start"
    foreach name [changed_cells $changes] {
        puts $file [list cell $name]
    }
    foreach term $pins {
        puts $file [list pin [file dirname $term] [file tail $term]]
    }
    foreach name [lsort [dict get $changes nets]] {
        puts $file [list net $name]
    }
    foreach name [lsort $access] {
        puts $file [list access $name]
    }
    foreach name [lsort $removed] {
        puts $file [list removed $name]
    }
    close $file
}

# the pins that each branch net of the edits gained, none lost, as lines for the branch routing and its list of
# allowed changes: a clock net lists each new sink, any other net is named
proc branch_changes {state names} {
    set block [ord::get_db_block]
    set clock [dict create]
    foreach net [lindex [clock_network] 1] {
        dict set clock [$net getName] 1
    }
    set routing {}
    set allowed {}
    foreach name $names {
        set net [$block findNet $name]
        set before [dict get [lindex $state 1] $name]
        set kind [expr {[dict exists $clock $name] ? "clock" : "signal"}]
        lappend routing "net $name existing $kind"
        foreach term [$net getITerms] {
            set pin [string cat [[$term getInst] getName] / [[$term getMTerm] getName]]
            set box [$term getBBox]
            set place "[[$term getInst] getName] [[$term getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            if {$pin ni $before} {
                lappend routing "gained $place"
                lappend allowed [expr {$kind eq "clock" ? "sink $name [[$term getInst] getName] [[$term getMTerm] getName]" : "net $name"}]
            }
            lappend routing "kept $place"
            if {[$term isOutputSignal]} {
                lappend routing "driver $place"
            }
        }
        foreach pin $before {
            if {$pin ni [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]} {
                fail "branch net $name loses $pin"
            }
        }
    }
    return [list $routing [lsort -unique $allowed]]
}

set state [layout_state]
if {!$misses && $edits eq ""} {
    puts "the start meets every check at both corners, so the round changes nothing"
    set changes [layout_changes $state]
    write_allowed $::env(RESULTS)/allowed_changes.txt $changes {} {} {}
    set router "router violations: not run, no change"
    set antennas [check_antennas -report_file $::env(REPORTS)/antenna.txt]
} else {
    remove_fillers
    global_route -start_incremental

    # the clock trees are held, cells and nets alike, and compared after the edits
    lassign [clock_network] clock_cells clock_nets
    set clock_before [clock_places $clock_cells]

    # a resized or moved register or macro would move the clock wires to its pin, so the sinks are held too
    set clock_sinks {}
    foreach net $clock_nets {
        foreach term [$net getITerms] {
            if {[$term getInst] ni $clock_cells} {
                lappend clock_sinks [$term getInst]
            }
        }
    }
    set released {}
    foreach object [concat $clock_cells $clock_nets [lsort -unique $clock_sinks]] {
        if {![$object isDoNotTouch]} {
            $object setDoNotTouch 1
            lappend released $object
        }
    }

    if {$edits ne ""} {
        puts "listed edits from $edits"
        source $edits
    } else {
        # no pin swaps or rebuilt logic, which the frozen netlist does not allow, and no late fixes in the clock tree
        repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin $::env(SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
    }

    foreach object $released {
        $object setDoNotTouch 0
    }
    if {[clock_places [lindex [clock_network] 0]] ne $clock_before} {
        fail "the edits changed the clock trees"
    }

    # new, resized and moved cells are legalized around the others, which stay where they are
    set changes [layout_changes $state]
    set changed [dict create]
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        dict set changed $name 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    legalize
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set changes [layout_changes $state]

    # the branch nets that the edits name keep their wires, and each new pin on them gets a branch of its own, routed
    # after the changed nets
    if {![info exists branch_nets]} {
        set branch_nets {}
    }
    lassign [branch_changes $state $branch_nets] branch_routing branch_allowed
    dict set changes nets [lmap name [dict get $changes nets] {expr {$name in $branch_nets ? [continue] : $name}}]

    # the change budget covers every round, against the standard cells of the frozen start, so the round stops ahead
    # of routing once it is spent
    lassign [write_changes $state $changes $::env(REPORTS)/changes.txt] - count standard
    set names [changed_cells $changes]
    foreach path $::env(ECO_EARLIER) {
        set file [open $path]
        set text [read $file]
        close $file
        if {$path eq [lindex $::env(ECO_EARLIER) 0]} {
            regexp -line {^cells changed: \d+ of (\d+) standard cells} $text - standard
        }
        foreach {- name} [regexp -all -inline -line {^(?:added|resized|moved|removed) +(\S+)} $text] {
            lappend names $name
        }
    }
    set budget [expr {int($standard * $::env(ECO_CELL_LIMIT) / 100.0)}]
    set spent [llength [lsort -unique $names]]
    puts "change budget: $spent of $budget cells over the rounds so far"
    if {$spent > $budget} {
        fail "this round changes $count cells, $spent over the rounds so far, more than $::env(ECO_CELL_LIMIT) % of $standard"
    }

    foreach name [dict get $changes nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "wires removed from [llength [dict get $changes nets]] nets"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # the changed nets are routed in a session of their own, with every other wire held, and then spliced in
    write_db $::env(RESULTS)/edited.odb
    write_def $::env(RESULTS)/edited.def
    set file [open $::env(RESULTS)/changed_nets.txt w]
    puts $file [join [lsort [dict get $changes nets]] "\n"]
    close $file
    source [file join [file dirname [info script]] eco_access.tcl]
    set changed [dict create]
    foreach name [dict get $changes nets] {
        dict set changed $name 1
    }
    set pins [reconnected_pins $state $changes]
    set access [lmap name [access_nets $changed] {expr {$name in $branch_nets ? [continue] : $name}}]
    set removed [lmap name [dict keys [lindex $state 1]] {
        expr {[$block findNet $name] eq "NULL" ? $name : [continue]}
    }]
    write_allowed $::env(RESULTS)/allowed_changes.txt $changes $pins $access $removed
    if {[llength $branch_nets]} {
        set file [open $::env(RESULTS)/allowed_changes.txt a]
        puts $file [join $branch_allowed "\n"]
        close $file
        file mkdir $::env(RESULTS)/branch
        set file [open $::env(RESULTS)/branch/changed_nets.txt w]
        puts $file [join $branch_routing "\n"]
        close $file
        puts "branch nets: [llength $branch_nets], with [llength $branch_allowed] allowed changes"
    }
    puts "allowed changes: [llength [changed_cells $changes]] cells, [llength $pins] reconnected pins,\
        [llength [dict get $changes nets]] changed nets, [llength $access] access nets"
}

set summary [write_changes $state $changes $::env(REPORTS)/changes.txt]

set report [open $::env(REPORTS)/eco.txt w]
puts $report "start: $::env(ECO_START)"
puts $report "constraints: $::env(SDC_FILE)"
puts $report "edits: [expr {$edits eq "" ? ($misses ? "timing repair" : "none, the start meets timing") : $edits}]"
puts $report "start parasitics: $parasitics"
puts $report [lindex $summary 0]
if {[info exists router]} {
    puts $report $router
    puts $report "antenna violations: $antennas"
}
close $report

# the revision's own extraction where nothing changed, so that its clock report and views are made as the frozen
# database's were
if {![file exists $::env(RESULTS)/edited.def]} {
    save_routed
}

set file [open $::env(REPORTS)/eco.txt]
puts [read $file]
close $file
