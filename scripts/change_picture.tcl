source [file join [file dirname [info script]] picture_layout.tcl]

# a change over a dimmed layout: the cells added and those whose pins moved, each named, and the nets that changed
set file [open $::env(ALLOWED)]
set cells {}
set nets {}
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        cell -
        pin {
            if {[lsearch -exact $cells [lindex $line 1]] < 0} {
                lappend cells [lindex $line 1]
            }
        }
        net -
        sink {
            if {[lsearch -exact $nets [lindex $line 1]] < 0} {
                lappend nets [lindex $line 1]
            }
        }
    }
}
close $file
if {![llength $cells] || ![llength $nets]} {
    puts stderr "error: no moved pins or changed nets in $::env(ALLOWED)"
    exit 1
}

set units [expr {double([$block getDbUnitsPerMicron])}]
set boxes {}
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts stderr "error: cell $name is not in the layout"
        exit 1
    }
    set box [$inst getBBox]
    dict set boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $units}}]
}
# a DEF keeps the escapes of bus brackets in the names that it gives this session
set found {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        puts stderr "error: net $name is not in the layout"
        exit 1
    }
    lappend found [$net getName]
}
set nets $found

# labels in a column beside each cluster, a line apart, the largest columns placed first; each column takes the free
# place nearest its cells, right, left, above or below them and shifted by half a line at a time, where its box
# overlaps no placed label and no changed cell
proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 1
        }
    }
    return 0
}

proc distance {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
    set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
    return [expr {hypot($dx, $dy)}]
}

# label boxes in microns: at size 16 a character is at most about 12.5 pixels wide and a line 26 pixels high
set resolution 0.12
set size 16
set advance [expr {0.78 * $size * $resolution}]
set line [expr {1.63 * $size * $resolution}]
set pitch [expr {$line + 0.6}]
set gap 2.0
set reach 40

set groups [dict create]
foreach name [dict keys $boxes] {
    set group [expr {[regexp {^spare_([sf][0-9]+)_} $name - cluster] ? $cluster : $name}]
    dict lappend groups $group $name
}
set order [lsort -integer -decreasing -index 1 [lmap group [dict keys $groups] {list $group [llength [dict get $groups $group]]}]]

set taken [lmap box [dict values $boxes] {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]
}]
set columns {}
foreach entry $order {
    set group [lindex $entry 0]
    set names [lsort [dict get $groups $group]]
    set texts [lmap name $names {
        regsub {\$_[A-Z0-9_]+_$} [string map {spare_ {} u_regs. {} \\ {}} $name] {} text
        set text
    }]
    set width [expr {[tcl::mathfunc::max {*}[lmap text $texts {string length $text}]] * $advance}]
    set depth [expr {[llength $texts] * $pitch}]
    set cells [list \
        [tcl::mathfunc::min {*}[lmap name $names {lindex [dict get $boxes $name] 0}]] \
        [tcl::mathfunc::min {*}[lmap name $names {lindex [dict get $boxes $name] 1}]] \
        [tcl::mathfunc::max {*}[lmap name $names {lindex [dict get $boxes $name] 2}]] \
        [tcl::mathfunc::max {*}[lmap name $names {lindex [dict get $boxes $name] 3}]]]
    lassign $cells left bottom right top

    # top left corners round the cells; at equal distance the right side wins, then left, above and below
    set candidates {}
    for {set step 0} {$step * $pitch / 2 <= $reach} {incr step} {
        foreach sign {1 -1} {
            set shift [expr {$sign * $step * $pitch / 2}]
            lappend candidates [list 0.0 [expr {$right + $gap}] [expr {$top + $pitch / 2 + $shift}]]
            lappend candidates [list 0.1 [expr {$left - $gap - $width}] [expr {$top + $pitch / 2 + $shift}]]
            lappend candidates [list 0.2 [expr {$left + $shift}] [expr {$top + $gap + $depth}]]
            lappend candidates [list 0.3 [expr {$left + $shift}] [expr {$bottom - $gap}]]
        }
    }
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate preference x y
        set box [list $x [expr {$y - $depth}] [expr {$x + $width}] $y]
        lappend ranked [list [expr {[distance $box $cells] + $preference}] $box]
    }
    set placed {}
    foreach candidate [lsort -real -index 0 $ranked] {
        set box [lindex $candidate 1]
        if {![overlaps $box $taken]} {
            set placed $box
            break
        }
    }
    if {$placed eq ""} {
        puts stderr "error: no place within $reach um for the labels of $group"
        exit 1
    }
    puts [format "labels %s: %.1f um from the cells at %s" $group [distance $placed $cells] [lmap value $placed {format %.1f $value}]]
    lappend taken $placed
    lappend columns [list $placed $texts]
}

# the cells' and labels' extent with a margin, as a square
set extent [concat [dict values $boxes] [lmap column $columns {lindex $column 0}]]
set x0 [tcl::mathfunc::min {*}[lmap box $extent {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $extent {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $extent {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $extent {lindex $box 3}]]
set side [expr {max($x1 - $x0, $y1 - $y0) + 40}]
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]
set area [list [expr {$cx - $side / 2}] [expr {$cy - $side / 2}] [expr {$cx + $side / 2}] [expr {$cy + $side / 2}]]

gui::show {
    gui::set_display_controls "Layers/*" color "#383838"
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach name $nets {
        gui::highlight_net $name 1
    }
    foreach name [dict keys $boxes] {
        gui::highlight_inst $name 4
    }

    # a black copy under each name
    foreach column $columns {
        lassign $column box texts
        set x [lindex $box 0]
        set y [expr {[lindex $box 3] - $pitch / 2}]
        foreach text $texts {
            add_label -position [list [expr {$x + 0.3}] [expr {$y - 0.3}]] -anchor "left center" -color black -size $size $text
            add_label -position [list $x $y] -anchor "left center" -color white -size $size $text
            set y [expr {$y - $pitch}]
        }
    }
    save_image -resolution $resolution -area $area $::env(PICTURE)
} false
