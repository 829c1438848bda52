source [file join [file dirname [info script]] common.tcl]

open_stage 3_pins

set block [ord::get_db_block]

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_MET4_WIDTH) \
    -pitch $::env(STRAP_MET4_PITCH) -offset [expr {$::env(STRAP_MET4_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_MET5_WIDTH) \
    -pitch $::env(STRAP_MET5_PITCH) -offset [expr {$::env(STRAP_MET5_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros join the met5 straps from their own met4 rings
define_pdn_grid -name macros -macro -cells $::env(MACRO_MASTER) -voltage_domains Core \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# supply pins at both ends of every met5 strap, where the chip grid joins the block
set die [$block getDieArea]
set length [dbu $::env(SUPPLY_PIN_LENGTH)]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set pins 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} {
                continue
            }
            foreach {edge inner} [list [$die xMin] [expr {[$die xMin] + $length}] [$die xMax] [expr {[$die xMax] - $length}]] {
                if {[$box xMin] <= $edge && [$box xMax] >= $edge} {
                    set pin [odb::dbBPin_create $term]
                    odb::dbBox_create $pin $met5 [expr {min($edge, $inner)}] [$box yMin] [expr {max($edge, $inner)}] [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr pins
                }
            }
        }
    }
    puts "$name: $pins supply pins on met5"
    if {$pins == 0} {
        fail "no met5 strap of $name reaches the die edge"
    }
}

# every supply pin on its net
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            fail "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
        }
    }
}
foreach name {VDD VSS} {
    check_power_grid -net $name
}

save_stage 4_grid
