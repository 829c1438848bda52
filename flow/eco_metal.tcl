source [file join [file dirname [info script]] common.tcl]

# a metal-only change: pins move between nets, and no cell is added, removed, resized or moved, fill included
read_views
read_db $::env(ECO_START)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

lassign [clock_network] - clock_nets
set clock [dict create]
foreach net $clock_nets {
    dict set clock [$net getName] 1
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$term isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc pin_box {term} {
    set box [$term getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# connection list
set moves {}
set file [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        fail "unreadable connection '$line'"
    }
    lappend moves $line
}
close $file

set gained [dict create]
set lost [dict create]
set created {}
set touched [dict create]
set released [dict create]
foreach move $moves {
    lassign $move name pin target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "no pin $pin on $name"
    }
    set from [$term getNet]

    # a used spare and the version tie lose dont_touch, and so does each net whose pins change
    if {[string match spare_* $name] || [string match version_tie_* $name]} {
        $inst setDoNotTouch 0
    }
    foreach net [list $from [$block findNet $target]] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set released [$net getName] 1
        }
    }

    # a spare's input leaves its tie, its output is open, and only the version tie moves its output
    set spare [string match spare_* $name]
    if {$spare && [$term isInputSignal] && ![tie_net $from]} {
        fail "$name/$pin is on [$from getName], not on a tie net"
    }
    if {$spare && [$term isOutputSignal] && $from ne "NULL"} {
        fail "$name/$pin drives [$from getName] already"
    }
    if {$spare || [string match version_tie_* $name]} {
        dict set touched $name 1
    }

    if {$from ne "NULL"} {
        if {[$from isSpecial]} {
            fail "$name/$pin is on the supply net [$from getName]"
        }
        dict lappend lost [$from getName] [list $name $pin [pin_box $term]]
        $term disconnect
    }
    if {$target eq "-"} {
        continue
    }
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        if {![string match revd_* $target]} {
            fail "net $target does not exist, and only revd_ nets are made new"
        }
        set net [odb::dbNet_create $block $target]
        lappend created $target
    }
    $term connect $net
    dict lappend gained $target [list $name $pin [pin_box $term]]
}

# every new net has one driver and a load, and no net keeps a second driver
foreach name [dict keys $gained] {
    set net [$block findNet $name]
    set drivers 0
    foreach term [$net getITerms] {
        incr drivers [$term isOutputSignal]
    }
    if {$drivers != 1 || [llength [$net getITerms]] < 2} {
        fail "net $name has $drivers drivers and [llength [$net getITerms]] pins"
    }
}

# of the clock nets, only those named lose dont_touch, and a net released for its pins that is no clock net gets it back
set joined {}
foreach name [dict keys $gained] {
    if {[dict exists $clock $name]} {
        [$block findNet $name] setDoNotTouch 0
        lappend joined $name
    }
}
foreach name [dict keys $released] {
    if {![dict exists $clock $name]} {
        [$block findNet $name] setDoNotTouch 1
    }
}
foreach name [dict keys $lost] {
    if {[dict exists $clock $name]} {
        fail "clock net $name would lose a pin"
    }
}

# the list of allowed changes, written before routing
set file [open $::env(RESULTS)/allowed_changes.txt w]
puts $file "# pins and nets of the change that may differ from its start, and the sinks that clock nets gain"
foreach move $moves {
    lassign $move name pin target
    puts $file "pin $name $pin"
}
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
    if {[dict exists $clock $name]} {
        foreach item [dict get $gained $name] {
            puts $file "sink $name [lindex $item 0] [lindex $item 1]"
        }
    } else {
        puts $file "net $name"
    }
}
close $file

# each changed net, new or existing, with the pins it lost (whose branches are cut before routing), gained (whose
# branches are routed) and keeps, each with its box
set file [open $::env(RESULTS)/changed_nets.txt w]
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
    set kind [expr {[lsearch -exact $created $name] >= 0 ? "new" : "existing"}]
    puts $file "net $name $kind [expr {[dict exists $clock $name] ? "clock" : "signal"}]"
    foreach {change items} [list lost [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}] \
            gained [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]] {
        foreach item $items {
            puts $file "$change [lindex $item 0] [lindex $item 1] [join [lindex $item 2]]"
        }
    }
    foreach term [[$block findNet $name] getITerms] {
        puts $file "kept [[$term getInst] getName] [[$term getMTerm] getName] [join [pin_box $term]]"
        if {[$term isOutputSignal]} {
            puts $file "driver [[$term getInst] getName] [[$term getMTerm] getName] [join [pin_box $term]]"
        }
    }
}
close $file

set report [open $::env(REPORTS)/eco.txt w]
puts $report "metal-only change: [llength $moves] pins moved, [llength $created] new nets,\
    [llength [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]] nets changed, clock nets with new sinks: [lsort $joined]"
puts $report "cells whose pins move: [lsort [dict keys $touched]] and the logic cells of the list"
close $report
puts [exec cat $::env(REPORTS)/eco.txt]

write_def $::env(RESULTS)/connected.def
