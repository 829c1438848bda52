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

# the cells' extent with a margin, as a square
set x0 [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 3}]]
set side [expr {max($x1 - $x0, $y1 - $y0) + 80}]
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

    # names in a column beside each cluster, a line apart, with a black copy under each
    set groups [dict create]
    foreach name [dict keys $boxes] {
        set group [expr {[regexp {^spare_([sf][0-9]+)_} $name - cluster] ? $cluster : $name}]
        dict lappend groups $group $name
    }
    dict for {group names} $groups {
        set right [tcl::mathfunc::max {*}[lmap name $names {lindex [dict get $boxes $name] 2}]]
        set top [tcl::mathfunc::max {*}[lmap name $names {lindex [dict get $boxes $name] 3}]]
        set row 0
        foreach name [lsort $names] {
            set text [string map {spare_ {} u_regs. {} {$_DFF_PP0_} {} {$_DFF_P_} {} \\ {}} $name]
            set x [expr {$right + 3}]
            set y [expr {$top - 5 * $row}]
            add_label -position [list [expr {$x + 0.3}] [expr {$y - 0.3}]] -anchor "left center" -color black -size 16 $text
            add_label -position [list $x $y] -anchor "left center" -color white -size 16 $text
            incr row
        }
    }
    save_image -resolution 0.12 -area $area $::env(PICTURE)
} false
