# procedures of the all-layer edit scripts: nets and pins of the frozen netlist, pins moved between nets and new
# cells connected, with the hold of the frozen database released only for the connection

source flow/eco_edits.tcl

proc find_net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        fail "no net $name in the start"
    }
    return $net
}

proc pin_net {cell pin} {
    return [[[find_cell $cell] findITerm $pin] getNet]
}

proc expect_master {name master} {
    set found [[[find_cell $name] getMaster] getName]
    if {$found ne "sky130_fd_sc_hd__$master"} {
        fail "$name is $found, not the $master of the start"
    }
}

# pin moved to another net, with the hold of the frozen database released on the cell for the move
proc move_pin {inst pin net} {
    set term [$inst findITerm $pin]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$term getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $term connect $net
        $net setDoNotTouch $net_held
    }
    $inst setDoNotTouch $held
}

# a new cell with its pins on the given nets; an output given a name gets a new net of that name. A net of the frozen
# database keeps its hold, which is released for the connection alone
proc new_cell {name master pins} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] [escaped $name]]
    dict for {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            fail "$master has no pin $pin"
        }
        if {![string match *dbNet $net]} {
            if {![$term isOutputSignal]} {
                fail "input $pin of $name is given no net"
            }
            set net [odb::dbNet_create $block [escaped $net]]
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $term connect $net
        $net setDoNotTouch $held
    }
    return $inst
}

# each new cell nearest the cells it joins: requests at the mean of the given cells' centres
proc centre {names} {
    set x 0
    set y 0
    foreach name $names {
        set box [[find_cell $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}
