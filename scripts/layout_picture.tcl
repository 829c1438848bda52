read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# without a window the display controls are unavailable, so the grid and taps are taken out of this copy to show the cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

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

# a picture of an ECO's changed cells shows them and 30 um round them
if {[info exists ::env(FOCUS_CHANGES)]} {
    set file [open $::env(FOCUS_CHANGES)]
    set names [regexp -all -inline -line {^(?:added|resized|moved) +(\S+)} [read $file]]
    close $file
    set boxes {}
    foreach {- name} $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts stderr "error: changed cell $name is not in the layout"
            exit 1
        }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        puts stderr "error: no changed cell in $::env(FOCUS_CHANGES)"
        exit 1
    }
    set units [$block getDbUnitsPerMicron]
    set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($units) - 30}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($units) - 30}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($units) + 30}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($units) + 30}]]
    save_image -resolution 0.02 -area $area $::env(PICTURE)
} else {
    save_image -resolution 2.0 $::env(PICTURE)
}
