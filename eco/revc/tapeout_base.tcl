# revision C on revision B's database: ID bits 3:0 from tie cells, revision B's dead cells removed, and spare cells
# in clusters, all placed in free sites clear of the clock wires

source flow/eco_edits.tcl

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc loads_of {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
}

proc expect_master {inst prefix} {
    if {![string match sky130_fd_sc_hd__${prefix}* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is [[$inst getMaster] getName], not the $prefix cell of revision B"
    }
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    fail "[$inst getName] has no output"
}

# a new cell, placed later from the list of places; its inputs in pin order, and its output on a net named apart
proc add_cell {name master inputs} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set output NULL
    set index 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$term getIoType] eq "OUTPUT"} {
            if {[llength $inputs] || $master ne "conb_1"} {
                set output [odb::dbNet_create $block ${name}_net]
                [$inst findITerm [$term getName]] connect $output
            }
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

# a tie cell with one of its outputs on a net of its own
proc add_tie {name output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] $name]
    set net [odb::dbNet_create $block ${name}_[string tolower $output]]
    [$inst findITerm $output] connect $net
    return $net
}

proc remove_cell {inst} {
    set output [[output_term $inst] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
}

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VNB$}

set block [ord::get_db_block]
set places {}

# version field: the address-0 term of the frozen netlist, and the tie of each bit entering beside it
set identity_gate [find_cell {u_regs._0807_}]
expect_master $identity_gate and4_
set identity [[$identity_gate findITerm X] getNet]

set bit_0_gate [find_cell u_regs.eco_identity_bit_0]
expect_master $bit_0_gate a41oi_
if {[[$bit_0_gate findITerm B1] getNet] ne $identity} {
    fail "ID bit 0 of revision B does not take the address term on B1"
}
set tie_0 [add_tie version_tie_0 HI]
set term_0 [add_cell u_regs.eco_version_bit_0 and2_2 [list $identity $tie_0]]
[$bit_0_gate findITerm B1] disconnect
[$bit_0_gate findITerm B1] connect $term_0
lappend places [list version_tie_0 $bit_0_gate] [list u_regs.eco_version_bit_0 $bit_0_gate]

set bit_1_gate [find_cell u_regs.eco_identity_bit_1]
expect_master $bit_1_gate nand4_
set other_address [find_cell u_regs.eco_identity_other_address]
expect_master $other_address inv_
if {[[$bit_1_gate findITerm D] getNet] ne [[output_term $other_address] getNet]
    || [[$other_address findITerm A] getNet] ne $identity} {
    fail "ID bit 1 of revision B does not take the inverted address term on D"
}
set tie_1 [add_tie version_tie_1 HI]
set term_1 [add_cell u_regs.eco_version_bit_1 and2_2 [list $identity $tie_1]]
[$other_address findITerm A] disconnect
[$other_address findITerm A] connect $term_1
lappend places [list version_tie_1 $other_address] [list u_regs.eco_version_bit_1 $other_address]

# bits 2 and 3 have no address term, so an a21boi joins the address term and the tie into the input of the
# multiplexer's last nand4 that has the most setup slack, the nand2 of counter 3
foreach bit {2 3} counter_gate {u_regs._0881_ u_regs._0892_} {
    set counter_term [find_cell $counter_gate]
    expect_master $counter_term nand2_
    set term_net [[output_term $counter_term] getNet]
    set last_gate [driver_of [[[find_cell "u_regs.read_data\[$bit\]\$_DFF_PP0_"] findITerm D] getNet]]
    if {[string match sky130_fd_sc_hd__buf_* [[$last_gate getMaster] getName]]} {
        set last_gate [driver_of [[$last_gate findITerm A] getNet]]
    }
    expect_master $last_gate nand4_
    set pin NULL
    foreach term [$last_gate getITerms] {
        if {[$term getNet] eq $term_net} {
            set pin $term
        }
    }
    if {$pin eq "NULL" || [llength [loads_of $term_net]] != 1} {
        fail "$counter_gate does not drive the last gate of ID bit $bit alone"
    }
    set tie [add_tie version_tie_$bit LO]
    set term [add_cell u_regs.eco_version_bit_$bit a21boi_1 [list $identity $tie $term_net]]
    $pin disconnect
    $pin connect $term
    lappend places [list version_tie_$bit $last_gate] [list u_regs.eco_version_bit_$bit $last_gate]
}

# revision B's bit 0 gate bypasses the multiplexer's last nand4 and its buffer, which drives only an antenna load
set dead_buffer [find_cell rebuffer5312]
expect_master $dead_buffer buf_
set dead_gate [driver_of [[$dead_buffer findITerm A] getNet]]
expect_master $dead_gate nand4_
set dead_load [find_cell antload30]
if {[loads_of [[output_term $dead_buffer] getNet]] ne [list $dead_load]} {
    fail "rebuffer5312 drives more than antload30"
}
if {[llength [loads_of [[output_term $dead_gate] getNet]]] != 1} {
    fail "[$dead_gate getName] drives more than rebuffer5312"
}
foreach inst [list $dead_load $dead_buffer $dead_gate] {
    puts "removed [$inst getName] [[$inst getMaster] getName]"
}
foreach inst [list $dead_load $dead_buffer $dead_gate] {
    remove_cell $inst
}

# the placer's view of the layout, and the cells from its list of places
set masters {conb_1 inv_2 nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 xnor2_1 buf_4 buf_8 sdfrtp_1 and2_2
    a21boi_1}
set requests [lmap request $places {
    lassign $request name beside
    find_cell $name
    set box [$beside getBBox]
    list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set layout_file $::env(RESULTS)/spare_layout.txt
write_place_layout $layout_file $masters $requests

set places_file $::env(RESULTS)/spare_places.txt
puts [exec python3 [file join [file dirname [info script]] spare_places.py] --layout $layout_file --places $places_file]
lassign [place_cells $places_file version] count ties
puts "spare cells: [expr {$count - 8}] in [dict size $ties] clusters"
