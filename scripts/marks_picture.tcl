source [file join [file dirname [info script]] picture_layout.tcl]

# marks by group, a symbol and colour each, and a key in the north-west corner
set file [open $::env(MARKS)]
set marks [split [string trim [read $file]] "\n"]
close $file
set styles [dict create "small cluster" {"\u25cb" cyan 18} "full cluster" {"\u25a1" yellow 30} \
    "version cell" {"\u25c6" magenta 22} "removed cell" {"\u2715" red 26}]
set counts [dict create]
foreach mark $marks {
    dict incr counts [lindex [split $mark "\t"] 0]
}

gui::show {
    gui::set_display_controls "Layers/*" color "#303030"
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    foreach mark $marks {
        lassign [split $mark "\t"] group x y
        if {![dict exists $styles $group]} {
            puts stderr "error: no style for $group"
            exit 1
        }
        lassign [dict get $styles $group] symbol colour size
        add_label -position [list $x $y] -anchor center -color $colour -size $size $symbol
    }
    set die [$block getDieArea]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set y [expr {[$die yMax] / $units - 40}]
    foreach group {"small cluster" "full cluster" "version cell" "removed cell"} {
        lassign [dict get $styles $group] symbol colour size
        set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
        add_label -position [list 40 $y] -anchor "left center" -color $colour -size 22 "$symbol $group ($count)"
        set y [expr {$y - 70}]
    }
    save_image -resolution 2.0 $::env(PICTURE)
} false
