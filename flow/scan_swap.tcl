source [file join [file dirname [info script]] common.tcl]

open_stage 4_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop to its scan twin, the enable on scan_en and the scan input left for the stitch
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(d|ed)(f\w+_\d+)$} $name - prefix kind rest]} {
        continue
    }
    set twin [$db findMaster "${prefix}s${kind}${rest}"]
    if {$twin eq "NULL"} {
        lappend missing $name
        continue
    }
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend connections [[$term getMTerm] getName] [$term getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $missing]} {
    fail "no scan twin for [lsort -unique $missing]"
}
global_connect
puts "scan swap: $swapped flops"

save_stage 5_scan_swap
