# the edit scripts' shared procedures: cells found by their names in the frozen netlist, and new cells placed in free
# sites clear of the clock wires (eco/revc/spare_places.py and its users)

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        fail "no cell $name in the start"
    }
    return $inst
}

# the layout as the placer of the new cells sees it: rows, every placed cell, the clock wires in plan and the
# macros with their halos; requests are a cell name and the point it should stand nearest, in database units
proc write_place_layout {path masters requests} {
    set block [ord::get_db_block]
    set file [open $path w]
    puts $file "dbu [$block getDbUnitsPerMicron]"
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        puts $file "row $x $y [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]"
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set master [$inst getMaster]
        set box [$inst getBBox]
        set logic [expr {![$master isBlock] && [$master getType] eq "CORE"
            && ![regexp {__(fill|decap|diode|tapvpwrvgnd)_} [$master getName]]}]
        puts $file "cell [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $logic"
        if {[$master isBlock]} {
            set halo [$inst getHalo]
            set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
            puts $file "blockage [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}]\
                [expr {[$box yMax] + $margin}]"
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $file "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    set shape [odb::dbShape]
    foreach net [lindex [clock_network] 1] {
        set trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
        set shapes [odb::dbWireShapeItr]
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
            puts $file "clock [$box xMin] [$box yMin] [$box xMax] [$box yMax] $trunk $layer"
        }
    }
    # signal wires on the layers of the cells' pins, which the placer keeps new cells clear of where it can
    set clock_names [dict create]
    foreach net [lindex [clock_network] 1] {
        dict set clock_names [$net getName] 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_names [$net getName]]} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
            if {$layer in {li1 met1 met2}} {
                set box [$shape getBox]
                puts $file "wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach master $masters {
        puts $file "width sky130_fd_sc_hd__$master [[[ord::get_db] findMaster sky130_fd_sc_hd__$master] getWidth]"
    }
    foreach request $requests {
        lassign $request name x y
        set inst [$block findInst $name]
        puts $file "request $name [[$inst getMaster] getName] $x $y"
    }
    close $file
}

# the cells of a list of places, made where they are missing; spare cells get every input on their cluster's tie,
# the reset pin of the flip-flops high and every other input low, and dont_touch. Cells of the groups named in
# placed_only are only placed. Returns the number of lines and the cluster ties
proc place_cells {path placed_only} {
    set block [ord::get_db_block]
    set ties [dict create]
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    foreach line $lines {
        lassign [regexp -all -inline {\S+} $line] name master x y orient group
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$group in $placed_only} {
            continue
        }
        if {[string match *_tie $name]} {
            dict set ties $group $inst
            continue
        }
        set tie [dict get $ties $group]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set level [expr {[$mterm getName] eq "RESET_B" ? "HI" : "LO"}]
            set net [[$tie findITerm $level] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${group}_tie_[string tolower $level]]
                [$tie findITerm $level] connect $net
            }
            $term connect $net
        }
        $inst setDoNotTouch 1
    }
    dict for {group tie} $ties {
        $tie setDoNotTouch 1
    }
    return [list [llength $lines] $ties]
}
