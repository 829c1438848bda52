source [file join [file dirname [info script]] .. common.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_top [um [$core yMax]]

# history macros by lane, and the link store
set places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $::env(HISTORY_MACROS) $name] && [regexp {\[(\d+)\]} $name - lane]} {
        dict set places $lane $inst
    } elseif {[string match $::env(STORE_MACRO) $name]} {
        dict set places store $inst
    } else {
        fail "macro $name is in no group of the floorplan"
    }
}
if {[dict size $places] != 9} {
    fail "found [dict size $places] of the 8 history macros and the link store"
}

set master [[dict get $places store] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

proc grid {value} {
    return [expr {round($value * 200) / 200.0}]
}

# top edge just above a routing grid line, so the channels keep whole gcells of tracks
proc snap_top {top} {
    set pitch $::env(GCELL_PITCH)
    set offset $::env(MACRO_TOP_OFFSET)
    return [grid [expr {round(($top - $offset) / $pitch) * $pitch + $offset}]]
}

# three rows of three against the west edge, each row an orientation, the channel below it and its columns
set rows $::env(MACRO_ROWS_[string toupper $::env(ARRANGEMENT)])
set report [open $::env(REPORTS)/macros.txt w]
puts $report "arrangement $::env(ARRANGEMENT), rows from south to north"
puts $report [format "%-6s %-40s %10s %10s %s" column macro "x um" "y um" orientation]
set y $core_y
set placed {}
foreach row $rows {
    lassign $row orientation gap columns
    set top [snap_top [expr {$y + $gap + $height}]]
    set bottom [grid [expr {$top - $height}]]
    puts $report [format "channel below: %.2f um" [expr {$bottom - $y}]]
    set x [expr {$core_x + $::env(WEST_CHANNEL)}]
    foreach column $columns {
        set inst [dict get $places $column]
        if {$inst in $placed} {
            fail "$column stands twice in the arrangement"
        }
        lappend placed $inst
        # the link store turns its write port's edge towards the linker in the east region
        set turn [expr {$column eq "store" ? $::env(STORE_ORIENT_[string toupper $::env(ARRANGEMENT)]) : $orientation}]
        place_macro -macro_name [$inst getName] -location [list [grid $x] $bottom] -orientation $turn -exact
        $inst setPlacementStatus FIRM
        puts $report [format "%-6s %-40s %10.3f %10.3f %s" $column [$inst getName] [grid $x] $bottom $turn]
        set x [expr {$x + $width + $::env(COLUMN_CHANNEL)}]
    }
    set y $top
}
set east [expr {$x - $::env(COLUMN_CHANNEL)}]
puts $report [format "channel at the north edge: %.2f um" [expr {$core_top - $y}]]
puts $report [format "east region from %.2f um, %.2f um wide beside the halos" $east \
    [expr {[um [$core xMax]] - $east - $::env(MACRO_HALO)}]]
close $report
if {[llength $placed] != 9} {
    fail "the arrangement places [llength $placed] of the nine macros"
}
if {$y > $core_top - 14} {
    fail "the rows end at $y um, too near the core's top at $core_top um"
}

# halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14

save_stage 2_macros
