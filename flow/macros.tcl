source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# history macros by lane, and the link store
set history [dict create]
set store ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $::env(HISTORY_MACROS) $name] && [regexp {\[(\d+)\]} $name - lane]} {
        dict set history $lane $inst
    } elseif {[string match $::env(STORE_MACRO) $name]} {
        set store $inst
    } else {
        fail "macro $name is in no group of the floorplan"
    }
}
if {[dict size $history] != 8 || $store eq ""} {
    fail "found [dict size $history] history macros and [expr {$store ne {}}] link store, want 8 and 1"
}

set master [[dict get $history 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# round to the manufacturing grid
proc grid {value} {
    return [expr {round($value * 200) / 200.0}]
}

# top edge just above a routing grid line, so the read and write channels keep whole gcells of tracks
proc snap_top {top} {
    set pitch $::env(GCELL_PITCH)
    set offset $::env(MACRO_TOP_OFFSET)
    return [grid [expr {round(($top - $offset) / $pitch) * $pitch + $offset}]]
}

# two rows of four along the south edge, facing one read channel
# lanes run east along the south row and back west along the north row, so neighbouring lanes, and lane 7 with
# lane 0 of the next beat, always stand side by side or across the channel
set rows {
    {R0 SOUTH_CHANNEL {0 1 2 3}}
    {MX READ_CHANNEL {7 6 5 4}}
}
set y $core_y
foreach row $rows {
    lassign $row orientation gap lanes
    set top [snap_top [expr {$y + $::env($gap) + $height}]]
    set y [grid [expr {$top - $height}]]
    set x [expr {$core_x + $::env(WEST_CHANNEL)}]
    foreach lane $lanes {
        set inst [dict get $history $lane]
        place_macro -macro_name [$inst getName] -location [list [grid $x] $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts [format "lane %d %-40s %8.3f %8.3f %s" $lane [$inst getName] [grid $x] $y $orientation]
        set x [expr {$x + $width + $::env(COLUMN_CHANNEL)}]
    }
    set y $top
}

# link store beside the linker and the track stream, read port towards the registers
lassign $::env(STORE_ORIGIN) share_x share_y
set store_x [grid [expr {$core_x + $share_x * [um [$core dx]]}]]
set store_y [grid [expr {[snap_top [expr {$core_y + $share_y * [um [$core dy]] + $height}]] - $height}]]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
$store setPlacementStatus FIRM
puts [format "store  %-40s %8.3f %8.3f R0" [$store getName] $store_x $store_y]

# halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 14

save_stage 2_macros
