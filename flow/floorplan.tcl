source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
set_thread_count $::env(THREADS)

# area of the netlist
# flops are counted at the area of their scan twins, which they take after the scan swap
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(sky130_fd_sc_hd__)(d|ed)(f\w+_\d+)$} [$master getName] - prefix kind rest]} {
        set twin [$db findMaster "${prefix}s${kind}${rest}"]
        if {$twin ne "NULL"} {
            set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# core at the planned utilization and aspect ratio, in whole rows and sites
set site ""
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
if {$site eq ""} {
    fail "no site $::env(PLACE_SITE) in the views"
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set target_area [expr {($cell_area + $macro_area) / ($::env(TARGET_UTILIZATION) / 100.0)}]
set rows [expr {round(sqrt($target_area / $::env(ASPECT_RATIO)) / $row_height)}]
set sites [expr {round($rows * $row_height * $::env(ASPECT_RATIO) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(TRACKS_TCL)

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "die             %.2f x %.2f um" [lindex $die 2] [lindex $die 3]]
puts $report [format "core            %.2f x %.2f um, %d rows of %d sites, %.3f mm2" \
    [um [$core dx]] [um [$core dy]] $rows $sites [expr {$core_area / 1e6}]]
puts $report [format "macros          %.3f mm2" [expr {$macro_area / 1e6}]]
puts $report [format "cells with scan %.3f mm2" [expr {$cell_area / 1e6}]]
puts $report [format "utilization     %.2f %%" $utilization]
close $report
puts [format "utilization at the floorplan: %.2f %%" $utilization]

save_stage 1_floorplan
