source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. eco_edits.tcl]

open_stage 5_scan_swap

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a new cell with its inputs in pin order and its output on a net of its own
proc add_cell {name master inputs} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    set output NULL
    set index 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [$mterm getName]] connect $output
        } else {
            [$inst findITerm [$mterm getName]] connect [lindex $inputs $index]
            incr index
        }
    }
    if {$index != [llength $inputs]} {
        fail "$master takes $index inputs, [llength $inputs] given for $name"
    }
    return $output
}

# Synthesis of revision E's RTL gives the pixel reset's test bypass as an a222oi with the consensus term of reset pin
# and synchronised reset, which keeps rst_n on every pixel-domain reset in functional mode, where sign-off's crossing
# check then finds 8,182 unsynchronised paths. The bypass takes an inverting mux in its place, of the same function
# without that term, as the released netlist has a mux there.
set reset_pin [[$block findBTerm rst_n] getNet]
set test_pin [[$block findBTerm test_mode] getNet]
set gates {}
foreach term [$reset_pin getITerms] {
    if {[string match sky130_fd_sc_hd__a222oi_* [[[$term getInst] getMaster] getName]] && [$term getInst] ni $gates} {
        lappend gates [$term getInst]
    }
}
set bypasses 0
foreach gate $gates {
    set inputs [dict create]
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    # the form A1 = test_mode, A2 = C1 = rst_n, B1 = not test_mode, B2 = C2 = the synchroniser's output
    if {[dict get $inputs A1] ne $test_pin || [dict get $inputs A2] ne $reset_pin || [dict get $inputs C1] ne $reset_pin
        || [dict get $inputs B2] ne [dict get $inputs C2]} {
        fail "[$gate getName] takes rst_n in a form other than the test bypass"
    }
    set name [$gate getName]
    odb::dbInst_destroy $gate
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__mux2i_2] $name]
    [$mux findITerm A0] connect [dict get $inputs B2]
    [$mux findITerm A1] connect $reset_pin
    [$mux findITerm S] connect $test_pin
    [$mux findITerm Y] connect [dict get $inputs Y]
    # the inverted test_mode of the old form drives nothing now
    set inverted [dict get $inputs B1]
    if {[llength [$inverted getITerms]] == 1} {
        set inverter [[lindex [$inverted getITerms] 0] getInst]
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $inverted
    }
    incr bypasses
    puts "reset bypass $name: mux2i in place of the a222oi"
}
if {$bypasses > 1} {
    fail "found $bypasses test bypasses of rst_n in the a222oi form, expected one at most"
}

# version field: ID bits 3:0 from tie cells, each joined to its read-data register's D input with the term of the
# ID address, so that a metal-only change sets a bit by moving its net to the tie's other output. The read data
# register takes its D input only on a register read, so the bit reads the tie at address 0 and is unchanged at
# every other address.
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address [[[find_cell "u_regs.read_address\[$bit\]\$_DFF_P_"] findITerm Q] getNet]
}
set low [add_cell u_regs.version_address_low nor4_1 [lrange $address 0 3]]
set high [add_cell u_regs.version_address_high nor4_1 [lrange $address 4 7]]
set top [add_cell u_regs.version_address_top nor2_1 [lrange $address 8 9]]
set identity [add_cell u_regs.version_identity and3_1 [list $low $high $top]]
set other_address [add_cell u_regs.version_other_address nand3_1 [list $low $high $top]]

scan $::env(VERSION_ID) %x version
for {set bit 0} {$bit < 4} {incr bit} {
    set register [find_cell "u_regs.read_data\[$bit\]\$_DFF_PP0_"]
    set data [$register findITerm D]
    set logic [$data getNet]
    $data disconnect
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] version_tie_$bit]
    # a bit of 1 is cleared at address 0 while its tie is low, a bit of 0 set while its tie is high
    if {($version >> $bit) & 1} {
        set level [odb::dbNet_create $block version_tie_${bit}_hi]
        [$tie findITerm HI] connect $level
        set term [add_cell u_regs.version_bit_$bit o21a_1 [list $other_address $level $logic]]
    } else {
        set level [odb::dbNet_create $block version_tie_${bit}_lo]
        [$tie findITerm LO] connect $level
        set term [add_cell u_regs.version_bit_$bit a21o_1 [list $identity $level $logic]]
    }
    $data connect $term
    $tie setDoNotTouch 1
    puts [format "ID bit %d: %d from version_tie_%d" $bit [expr {($version >> $bit) & 1}] $bit]
}
global_connect

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the logic in legal sites first, since the spare clusters take the free sites among it
legalize

# spare clusters placed for reach among the placed logic, small ones for every logic cell within the small reach
# and full ones within the full reach, and full clusters beside the register file
set masters {conb_1 inv_2 nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 xnor2_1 buf_4 sdfrtp_1}
set layout_file $::env(RESULTS)/spare_layout.txt
write_place_layout $layout_file $masters {}
set places_file $::env(RESULTS)/spare_places.txt
puts [exec python3 [file join [file dirname [info script]] spare_places.py] --layout $layout_file --places $places_file \
    --register-clusters $::env(REGISTER_SPARE_CLUSTERS) --register-cells $::env(REGISTER_CELLS)]
lassign [place_cells $places_file {}] count ties
puts "spare cells: $count in [dict size $ties] clusters"

# the spare flip-flops of the register file's clusters take the register clock and the others the pixel clock, and
# wait on the scan chains with their data and reset on the tie
set scan_enable [[$block findBTerm scan_en] getNet]
set clocks [dict create clk [[$block findBTerm clk] getNet] cfg_clk [[$block findBTerm cfg_clk] getNet]]
set flops [dict create clk 0 cfg_clk 0]
foreach inst [$block getInsts] {
    if {![regexp {^spare_f(r?\d+)_flop_\d+$} [$inst getName] - cluster]} {
        continue
    }
    set clock [expr {[string match r* $cluster] ? "cfg_clk" : "clk"}]
    # the chains and the trees must reach them, so they are not held like the other spare cells
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [dict get $clocks $clock]
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_enable
    dict incr flops $clock
}
puts "spare flip-flops: [dict get $flops clk] on clk, [dict get $flops cfg_clk] on cfg_clk"
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage 6_place
