source [file join [file dirname [info script]] picture_layout.tcl]

# the clock picture keeps the macros and the cells that drive clock nets
if {[info exists ::env(CLOCK_ONLY)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set clock 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            odb::dbInst_destroy $inst
        }
    }
}

# a picture of an ECO round shows its changed cells and rerouted nets bright over a faint layout
proc bounds {boxes} {
    list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

if {[info exists ::env(FOCUS_CHANGES)]} {
    set file [open $::env(FOCUS_CHANGES)]
    set changes [regexp -all -inline -line {^(added|resized|moved) +(\S+)} [read $file]]
    close $file
    set kinds {}
    foreach {- kind name} $changes {
        dict lappend kinds $name $kind
    }
    if {![dict size $kinds]} {
        puts stderr "error: no changed cell in $::env(FOCUS_CHANGES)"
        exit 1
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set cells {}
    dict for {name -} $kinds {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts stderr "error: changed cell $name is not in the layout"
            exit 1
        }
        set box [$inst getBBox]
        dict set cells $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
    }

    # rerouted nets, boxed by their pins
    set nets {}
    if {[info exists ::env(FOCUS_NETS)] && $::env(FOCUS_NETS) ne ""} {
        set file [open $::env(FOCUS_NETS)]
        foreach name [split [read $file] \n] {
            set name [string trim $name]
            if {$name eq ""} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                puts stderr "error: rerouted net $name is not in the layout"
                exit 1
            }
            set box [$net getTermBBox]
            dict set nets $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
        }
        close $file
    }

    # places of changed cells in touching 100 um squares
    set squares {}
    dict for {name box} $cells {
        lassign $box x0 y0 x1 y1
        dict lappend squares [expr {int(($x0 + $x1) / 200)}],[expr {int(($y0 + $y1) / 200)}] $name
    }
    set remaining [dict keys $squares]
    set places {}
    while {[llength $remaining]} {
        set queue [lrange $remaining 0 0]
        set remaining [lrange $remaining 1 end]
        set members {}
        while {[llength $queue]} {
            set queue [lassign $queue square]
            lappend members {*}[dict get $squares $square]
            lassign [split $square ,] column row
            foreach x [list [expr {$column - 1}] $column [expr {$column + 1}]] {
                foreach y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                    set index [lsearch -exact $remaining $x,$y]
                    if {$index >= 0} {
                        lappend queue $x,$y
                        set remaining [lreplace $remaining $index $index]
                    }
                }
            }
        }
        lappend places [list $members [bounds [lmap name $members {dict get $cells $name}]] 0]
    }

    # each rerouted net counts at the place nearest to its pins
    dict for {name box} $nets {
        lassign $box x0 y0 x1 y1
        set best Inf
        for {set index 0} {$index < [llength $places]} {incr index} {
            lassign [lindex $places $index 1] px0 py0 px1 py1
            set distance [expr {hypot(max(0, $px0 - $x1, $x0 - $px1), max(0, $py0 - $y1, $y0 - $py1))}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        lset places $nearest 2 [expr {[lindex $places $nearest 2] + 1}]
    }

    # one picture of 2400 pixels holds every place and rerouted net with 30 um round them
    lassign [bounds [concat [dict values $cells] [dict values $nets]]] left bottom right top
    set area [list [expr {$left - 30}] [expr {$bottom - 30}] [expr {$right + 30}] [expr {$top + 30}]]
    set resolution [expr {(max($right - $left, $top - $bottom) + 60) / 2400}]

    # labels with the units, centre and changes of each place
    set labels {}
    foreach place $places {
        lassign $place members box count
        lassign $box x0 y0 x1 y1
        set tally {}
        set counts {}
        foreach name $members {
            dict incr tally [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
            foreach kind {added resized moved} {
                if {$kind in [dict get $kinds $name]} {
                    dict incr counts $kind
                    break
                }
            }
        }
        set text [join [dict keys [lsort -stride 2 -index 1 -integer -decreasing $tally]] " and "]
        append text [format ", around (%.0f, %.0f) um" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        dict for {kind number} $counts {
            append text ", $number $kind cell[expr {$number > 1 ? "s" : ""}]"
        }
        if {[dict size $nets]} {
            append text ", $count rerouted net[expr {$count != 1 ? "s" : ""}]"
        }
        set y [expr {($y0 + $y1) / 2}]
        if {$x0 + $x1 < $left + $right} {
            lappend labels [list [expr {$x1 + 36 * $resolution}] $y "left center" $text]
        } else {
            lappend labels [list [expr {$x0 - 36 * $resolution}] $y "right center" $text]
        }
    }

    # highlights and labels need the display controls, which only a running window has
    gui::show {
        gui::set_display_controls "Layers/*" color "#383838"
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/*" visible false
        foreach name [dict keys $nets] {
            gui::highlight_net $name 1
        }
        foreach name [dict keys $cells] {
            gui::highlight_inst $name 4
        }

        # a changed cell can be a few pixels wide here, so a ring marks each one, and a black copy under each
        # label keeps it legible over the wires
        dict for {name box} $cells {
            lassign $box x0 y0 x1 y1
            add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center -color red -size 40 "\u25ef"
        }
        foreach label $labels {
            lassign $label x y anchor text
            add_label -position [list [expr {$x + 2 * $resolution}] [expr {$y - 2 * $resolution}]] -anchor $anchor -color black -size 20 $text
            add_label -position [list $x $y] -anchor $anchor -color white -size 20 $text
        }
        save_image -resolution $resolution -area $area $::env(PICTURE)
    } false
} else {
    save_image -resolution 2.0 $::env(PICTURE)
}
