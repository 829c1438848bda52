source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
set_thread_count $::env(THREADS)

initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(TRACKS_TCL)

# area at the planned utilization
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
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "core            %.1f x %.1f um, %.3f mm2" [um [$core dx]] [um [$core dy]] [expr {$core_area / 1e6}]]
puts $report [format "macros          %.3f mm2" [expr {$macro_area / 1e6}]]
puts $report [format "cells with scan %.3f mm2" [expr {$cell_area / 1e6}]]
puts $report [format "utilization     %.2f %%" $utilization]
close $report
puts [format "utilization at the floorplan: %.2f %%" $utilization]

save_stage 1_floorplan
