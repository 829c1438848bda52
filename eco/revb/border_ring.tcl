# revision B on the frozen netlist: the border-ring rule on the flag mask of the peak detector, and the new ID value,
# as new gates in front of the D pins of the registers that the rtl change reaches

source flow/eco_edits.tcl

proc output_net {name} {
    return [[[find_cell $name] findITerm Q] getNet]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc expect_master {inst prefix} {
    if {![string match sky130_fd_sc_hd__${prefix}* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is [[$inst getMaster] getName], not the $prefix cell of the frozen netlist"
    }
}

proc input_nets {inst pins} {
    return [lmap pin $pins {[$inst findITerm $pin] getNet}]
}

# a new gate beside the cell it drives, legalized into a free site later; inputs in pin order, and its output net
# named apart from it, since a netlist reader takes cells and nets in one name space
proc add_gate {name master beside inputs} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    set output NULL
    set index 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$term getIoType] eq "OUTPUT"} {
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [$term getName]] connect $output
        } else {
            [$inst findITerm [$term getName]] connect [lindex $inputs $index]
            incr index
        }
    }
    if {$index != [llength $inputs]} {
        fail "$master takes $index inputs, [llength $inputs] given for $name"
    }
    return $output
}

# the D pin of a held register moves to a new net; its hold is lifted for that change alone
proc move_data_pin {register net} {
    $register setDoNotTouch 0
    set term [$register findITerm D]
    $term disconnect
    $term connect $net
    $register setDoNotTouch 1
}

# the supply pins of the new cells, and of the fill that the round places after them, by name as in the start
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}

# ring decode from the beat index that goes with the flag mask
set beat {}
for {set bit 73} {$bit <= 81} {incr bit} {
    lappend beat [output_net "u_peak.info_index\[$bit\]\$_DFF_PP0_"]
}
set near [find_cell {u_peak.flag_beat[3]$_DFF_PP0_}]
set row_low_zero [add_gate u_peak.eco_ring_row_low_zero nor3_1 $near [lrange $beat 3 5]]
set row_high_zero [add_gate u_peak.eco_ring_row_high_zero nor3_1 $near [lrange $beat 6 8]]
set row_low_ones [add_gate u_peak.eco_ring_row_low_ones and3_1 $near [lrange $beat 3 5]]
set row_high_ones [add_gate u_peak.eco_ring_row_high_ones and3_1 $near [lrange $beat 6 8]]
set inside_row_near [add_gate u_peak.eco_ring_inside_row a22oi_2 $near \
    [list $row_low_zero $row_high_zero $row_low_ones $row_high_ones]]

# the row term and the three group bits run about 400 um to the flag-mask registers, more than the drivers' slew and
# capacitance limits allow, so each gets a buffer at its source
set inside_row [add_gate u_peak.eco_ring_inside_row_buffer buf_8 $near [list $inside_row_near]]
set group {}
foreach bit {0 1 2} {
    lappend group [add_gate u_peak.eco_ring_group_buffer_$bit buf_4 $near [list [lindex $beat $bit]]]
}
set not_first [add_gate u_peak.eco_ring_not_first or3_1 [find_cell {u_peak.flag_mask[0]$_DFF_PP0_}] $group]
set not_last [add_gate u_peak.eco_ring_not_last nand3_1 [find_cell {u_peak.flag_mask[7]$_DFF_PP0_}] $group]

# flag mask, lane 0 and lane 7 also off at the row ends
for {set lane 0} {$lane < 8} {incr lane} {
    set register [find_cell "u_peak.flag_mask\[$lane\]\$_DFF_PP0_"]
    set flag [[$register findITerm D] getNet]
    if {$lane == 0} {
        set masked [add_gate u_peak.eco_ring_flag_$lane and3_1 $register [list $flag $inside_row $not_first]]
    } elseif {$lane == 7} {
        set masked [add_gate u_peak.eco_ring_flag_$lane and3_1 $register [list $flag $inside_row $not_last]]
    } else {
        set masked [add_gate u_peak.eco_ring_flag_$lane and2_1 $register [list $flag $inside_row]]
    }
    move_data_pin $register $masked
}

# ID 0x54445002: at address 0 bit 0 reads 0 and bit 1 reads 1, and no other address or bit changes
# the frozen netlist already decodes address 0 for its own ID read: u_regs._0807_ (and4) joins nor(a1,a0), nor(a3,a2),
# nor(a8,a9) and and(not a4, nor(a5,a6,a7)), all taken from the address registers' buffered copies; its output is
# used as it stands, since the registers' own outputs (sdfxtp_1) can't take a decode's load and wire (slew of 1.261 ns
# at the slow corner, against 1 ns, with a decode of their own); the equivalence proof of the round shows the term right
set data_0 [find_cell {u_regs.read_data[0]$_DFF_PP0_}]
set data_1 [find_cell {u_regs.read_data[1]$_DFF_PP0_}]
set identity_gate [find_cell {u_regs._0807_}]
expect_master $identity_gate and4_
set identity [[$identity_gate findITerm X] getNet]

# both data bits arrive last in their cycle, from the pixel reset through the read multiplexer, so each takes the
# last gate of its multiplexer again with the address term folded in, instead of a gate behind it
set bit_0_buffer [driver_of [[$data_0 findITerm D] getNet]]
set bit_0_gate [driver_of [[$bit_0_buffer findITerm A] getNet]]
expect_master $bit_0_buffer buf_
expect_master $bit_0_gate nand4_
set bit_0 [add_gate u_regs.eco_identity_bit_0 a41oi_4 $bit_0_gate \
    [concat [input_nets $bit_0_gate {A B C D}] [list $identity]]]
move_data_pin $data_0 $bit_0

set bit_1_net [[$data_1 findITerm D] getNet]
set bit_1_gate [driver_of $bit_1_net]
expect_master $bit_1_gate nand3_
if {[llength [$bit_1_net getITerms]] != 2} {
    fail "the last gate of ID bit 1 drives more than the register"
}
set other_address [add_gate u_regs.eco_identity_other_address inv_2 $bit_1_gate [list $identity]]
set bit_1 [add_gate u_regs.eco_identity_bit_1 nand4_4 $bit_1_gate \
    [concat [input_nets $bit_1_gate {A B C}] [list $other_address]]]
move_data_pin $data_1 $bit_1
odb::dbInst_destroy $bit_1_gate
odb::dbNet_destroy $bit_1_net

