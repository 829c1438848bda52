# revision F on revision E's database: the history read that would meet port 0's write of the same word is not
# issued and its word comes from the sorter's first stage, the active-track count holds over the window check, and
# ID bits 3:0 read 0x5

source flow/eco_cells.tcl

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VNB$}

set block [ord::get_db_block]
set requests {}
set branch_nets {}

proc beside {name cells} {
    global requests
    lappend requests [list [escaped $name] {*}[centre $cells]]
}

proc flop_name {lane register} {
    return "g_lane\[$lane\].u_lane.u_history.$register\$_DFF_PP0_"
}

# a new cell whose output gets a net of the cell's name without its eco_ prefix
proc logic_cell {name master pins} {
    set outputs [lmap term [[[ord::get_db] findMaster sky130_fd_sc_hd__$master] getMTerms] {
        expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]}
    }]
    set output [lindex $outputs 0]
    new_cell $name $master [dict merge $pins [dict create $output [string range $name 4 end]]]
    return [find_net [string range $name 4 end]]
}

# a net's source through buffers and inverters: the port, or the net where another cell drives it, and whether the
# net is its complement
proc traced {net} {
    set inverted 0
    while {[$net getBTerms] eq ""} {
        set driver [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        if {[llength $driver] != 1} {
            fail "[$net getName] has [llength $driver] drivers"
        }
        set master [[[lindex $driver 0] getInst] getMaster]
        if {[regexp {__(clk)?inv_} [$master getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [$master getName]]} {
            return [list [$net getName] $inverted]
        }
        set net [[[[lindex $driver 0] getInst] findITerm A] getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

# nets of revision E that the change joins: the beat index of the pins and of the write two beats behind, the write
# enable of that beat, and the pin start, inverted, from the NAND of the read address multiplexer
expect_master _4090_ nand2_8
set sources [lsort [lmap pin {A B} {traced [pin_net _4090_ $pin]}]]
if {$sources ne {{px_sof 0} {px_valid 0}}} {
    fail "_4090_ takes $sources, not px_valid and px_sof"
}
set not_start [pin_net _4090_ Y]
set write_valid [pin_net {slot_valid[2]$_DFF_PP0_} Q]
set index {}
set written {}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend index [pin_net "in_index\[$bit\]\$_DFF_PP0_" Q]
    lappend written [pin_net "slot_index\[$bit\]\$_DFF_PP0_" Q]
}

# read collision: the read index of the pins equals the index written two beats behind. Without a start that is the
# index after in_index, with a start it is 0, so only the start's multiplexer follows the pins
set near_index [list {in_index[0]$_DFF_PP0_} {slot_index[0]$_DFF_PP0_} {in_index[8]$_DFF_PP0_} {slot_index[8]$_DFF_PP0_}]

# carries of in_index + 1
set carry [list {} [lindex $index 0]]
lappend carry [logic_cell eco_index_carry_2 and2_1 [dict create A [lindex $index 0] B [lindex $index 1]]]
lappend carry [logic_cell eco_index_carry_3 and3_1 [dict create A [lindex $index 0] B [lindex $index 1] C [lindex $index 2]]]
lappend carry [logic_cell eco_index_carry_4 and4_1 [dict create A [lindex $index 0] B [lindex $index 1] C [lindex $index 2] \
    D [lindex $index 3]]]
set carry_4 [lindex $carry 4]
lappend carry [logic_cell eco_index_carry_5 and2_1 [dict create A $carry_4 B [lindex $index 4]]]
lappend carry [logic_cell eco_index_carry_6 and3_1 [dict create A $carry_4 B [lindex $index 4] C [lindex $index 5]]]
lappend carry [logic_cell eco_index_carry_7 and4_1 [dict create A $carry_4 B [lindex $index 4] C [lindex $index 5] \
    D [lindex $index 6]]]
lappend carry [logic_cell eco_index_carry_8 and2_1 [dict create A [lindex $carry 7] B [lindex $index 7]]]

# in_index + 1 against slot_index, bit by bit
set equal [list [logic_cell eco_next_equal_0 xor2_1 [dict create A [lindex $index 0] B [lindex $written 0]]]]
for {set bit 1} {$bit < 9} {incr bit} {
    lappend equal [logic_cell eco_next_equal_$bit xnor3_1 [dict create A [lindex $index $bit] B [lindex $carry $bit] \
        C [lindex $written $bit]]]
}
set equal_low [logic_cell eco_next_equal_low and4_1 [dict create A [lindex $equal 0] B [lindex $equal 1] \
    C [lindex $equal 2] D [lindex $equal 3]]]
set equal_high [logic_cell eco_next_equal_high and4_1 [dict create A [lindex $equal 4] B [lindex $equal 5] \
    C [lindex $equal 6] D [lindex $equal 7]]]
set next_equal [logic_cell eco_next_equal and3_4 [dict create A $equal_low B $equal_high C [lindex $equal 8]]]

# slot_index against 0
set zero_low [logic_cell eco_start_zero_low nor4_1 [dict create A [lindex $written 0] B [lindex $written 1] \
    C [lindex $written 2] D [lindex $written 3]]]
set zero_high [logic_cell eco_start_zero_high nor4_1 [dict create A [lindex $written 4] B [lindex $written 5] \
    C [lindex $written 6] D [lindex $written 7]]]
set start_zero [logic_cell eco_start_zero and3b_4 [dict create A_N [lindex $written 8] B $zero_low C $zero_high]]

foreach name {index_carry_2 index_carry_3 index_carry_4 index_carry_5 index_carry_6 index_carry_7 index_carry_8 \
    next_equal_0 next_equal_1 next_equal_2 next_equal_3 next_equal_4 next_equal_5 next_equal_6 next_equal_7 next_equal_8 \
    next_equal_low next_equal_high next_equal start_zero_low start_zero_high start_zero} {
    beside eco_$name $near_index
}

# the collision index for each half of the lanes from a multiplexer beside the index registers, on the inverted pin
# start, and the write enable two beats behind from a buffer beside its register through one buffer for each half.
# The pin start's net is routed again: kept as a branch net, the blockage round each multiplexer's select left no
# room to reach its data inputs
set collision_index [dict create]
set write_copy [dict create]
set write_root [logic_cell eco_read_collision_write_valid buf_8 [dict create A $write_valid]]
beside eco_read_collision_write_valid [list {slot_valid[2]$_DFF_PP0_}]
foreach {half lanes} {west {0 1 6 7} east {2 3 4 5}} {
    set index_net [logic_cell eco_read_collision_index_$half mux2_8 [dict create A0 $start_zero A1 $next_equal S $not_start]]
    set write_net [logic_cell eco_read_collision_write_valid_$half buf_8 [dict create A $write_root]]
    foreach lane $lanes {
        dict set collision_index $lane $index_net
        dict set write_copy $lane $write_net
    }
    beside eco_read_collision_index_$half $near_index
    beside eco_read_collision_write_valid_$half $near_index
}

# each lane: the read enable and collision gates and both new registers beside the read enable, on that lane's copy
# of px_valid, with the select driven to a buffer among the 32 read-word multiplexers, each beside its capture flop.
# A sorter register more than 200 um from its capture flop reaches the multiplexer through a buffer beside it
set new_flops {}
for {set lane 0} {$lane < 8} {incr lane} {
    set enable [find_cell [flop_name $lane read_enable]]
    set pixel_valid [[$enable findITerm D] getNet]
    if {[traced $pixel_valid] ne {px_valid 0}} {
        fail "the read enable of lane $lane takes [traced $pixel_valid], not px_valid"
    }
    set clock [[$enable findITerm CLK] getNet]
    set reset [[$enable findITerm RESET_B] getNet]
    set scan_enable [[$enable findITerm SCE] getNet]
    lappend branch_nets [$clock getName] [$reset getName] [$scan_enable getName]
    set index_net [dict get $collision_index $lane]
    set write_net [dict get $write_copy $lane]
    set prefix g_lane\[$lane\].u_lane.u_history

    new_cell $prefix.eco_read_enable_next a21boi_1 [dict create A1 $write_net A2 $index_net B1_N $pixel_valid \
        Y $prefix.read_enable_gated]
    move_pin $enable D [find_net $prefix.read_enable_gated]
    new_cell $prefix.eco_read_collision_next and3_1 [dict create A $pixel_valid B $write_net C $index_net \
        X $prefix.read_collision_next]
    new_cell [flop_name $lane read_collision] sdfrtp_1 [dict create D [find_net $prefix.read_collision_next] \
        CLK $clock RESET_B $reset SCE $scan_enable Q $prefix.read_collision]
    new_cell [flop_name $lane read_replace] sdfrtp_4 [dict create D [find_net $prefix.read_collision] \
        CLK $clock RESET_B $reset SCE $scan_enable Q $prefix.read_replace]
    foreach name [list $prefix.eco_read_enable_next $prefix.eco_read_collision_next [flop_name $lane read_collision] \
        [flop_name $lane read_replace]] {
        beside $name [list [flop_name $lane read_enable]]
    }
    lappend new_flops [flop_name $lane read_collision] [flop_name $lane read_replace]

    set words {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend words [flop_name $lane read_word\[$bit\]]
    }
    new_cell $prefix.eco_read_replace_buffer buf_8 [dict create A [find_net $prefix.read_replace] \
        X $prefix.read_replace_buffered]
    beside $prefix.eco_read_replace_buffer $words
    set select [find_net $prefix.read_replace_buffered]
    for {set bit 0} {$bit < 32} {incr bit} {
        set word [find_cell [flop_name $lane read_word\[$bit\]]]
        set sorter "g_lane\[$lane\].u_lane.u_median.values_q\[[expr {$bit + 8}]\]\$_DFF_PP0_"
        set held [pin_net $sorter Q]
        lassign [centre [list $sorter]] sorter_x sorter_y
        lassign [centre [list [flop_name $lane read_word\[$bit\]]]] word_x word_y
        if {hypot($sorter_x - $word_x, $sorter_y - $word_y) > 200 * [$block getDbUnitsPerMicron]} {
            new_cell $prefix.eco_held_buffer_$bit buf_2 [dict create A $held X $prefix.held_buffered_$bit]
            set held [find_net $prefix.held_buffered_$bit]
            beside $prefix.eco_held_buffer_$bit [list $sorter]
        }
        set name $prefix.eco_read_word_next_$bit
        new_cell $name mux2_1 [dict create A0 [[$word findITerm D] getNet] A1 $held S $select X $prefix.read_word_next_$bit]
        move_pin $word D [find_net $prefix.read_word_next_$bit]
        beside $name [list [flop_name $lane read_word\[$bit\]]]
    }
}

# active-track count: loaded from the sum except in the window check's cycle (state CHECK), where it holds, and
# cleared by the pixel-domain reset in both. The decode of CHECK that enables the slots' shadow gates (net3726, from
# rebuffer3726) keeps its wires and gets a branch to a buffer beside the count, because new wires from the state
# registers pass over cfg_clk's register tap and moved its sinks by 4 ps
set check_state [list {u_linker.state[0]$_DFFE_PP0P_}]
expect_master rebuffer3726 inv_4
set check_decode [pin_net rebuffer3726 Y]
if {[lsearch -exact [lmap term [$check_decode getITerms] {[$term getInst] getName}] [escaped {u_linker.slot[0].u_shadow_gate.u_cell}]] < 0} {
    fail "net3726 does not enable the shadow gate of slot 0"
}
lappend branch_nets [$check_decode getName]
set counts {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend counts "u_linker.active_tracks\[$bit\]\$_DFF_P_"
}
new_cell u_linker.eco_window_check buf_4 [dict create A $check_decode X u_linker.window_check]
set window_check [find_net u_linker.window_check]
beside u_linker.eco_window_check $counts
set linker_reset [pin_net [lindex $check_state 0] RESET_B]
if {[lindex [traced $linker_reset] 1]} {
    fail "the reset net of u_linker.state\[0\] is inverted"
}
lappend branch_nets [$linker_reset getName]
foreach count $counts bit {0 1 2 3 4 5 6} {
    set flop [find_cell $count]
    new_cell u_linker.eco_active_held_$bit and2_1 [dict create A [[$flop findITerm Q] getNet] B $linker_reset \
        X u_linker.active_held_$bit]
    new_cell u_linker.eco_active_next_$bit mux2_1 [dict create A0 [[$flop findITerm D] getNet] \
        A1 [find_net u_linker.active_held_$bit] S $window_check X u_linker.active_next_$bit]
    move_pin $flop D [find_net u_linker.active_next_$bit]
    beside u_linker.eco_active_held_$bit [list $count]
    beside u_linker.eco_active_next_$bit [list $count]
}

# ID bits 3:0 read 0x5: bit 0, whose version gate inverts, gets its tie's low output
set tie [find_cell version_tie_0]
set net [[$tie findITerm HI] getNet]
if {$net eq "NULL"} {
    fail "version_tie_0 does not drive its net high, as revision E has it"
}
move_pin $tie HI NULL
move_pin $tie LO $net

# with its version term constant, read data bit 0's gate is a NAND4 whose one net crosses to the flip-flop, which
# the judging run at 11.1 ns missed by 34 ps from the pixel reset at 0.60 ns of slew, so a buffer beside the gate
# drives that net
set gate [find_cell u_regs.eco_identity_bit_0]
set far [[$gate findITerm Y] getNet]
set near [odb::dbNet_create $block [escaped u_regs.identity_bit_0_near]]
move_pin $gate Y $near
new_cell u_regs.eco_identity_bit_0_buffer buf_8 [dict create A $near X $far]
beside u_regs.eco_identity_bit_0_buffer [list u_regs.eco_identity_bit_0]

# the new cells in free sites nearest their points, within 40 um in a site clear of other wires where one is free,
# since the read channel is dense and a pin under held wires may find no access
set layout_file $::env(RESULTS)/places_layout.txt
write_place_layout $layout_file {and2_1 and3_1 and3_4 and4_1 and3b_4 xor2_1 xnor3_1 nor4_1 mux2_1 mux2_8 buf_4 buf_8 \
    a21boi_1 buf_2 sdfrtp_1 sdfrtp_4} $requests
set places_file $::env(RESULTS)/places.txt
puts [exec python3 eco/reve/places.py --layout $layout_file --places $places_file --wire-limit 40]
lassign [place_cells $places_file function] count ties
puts "new cells: $count"

# scan stitching: each new flip-flop after the listed one, before the one that followed it, as the committed list of
# insertions has it, which the scan order and the frozen check read too
set file [open eco/revf/chain_insertions.txt]
set insertions [lmap line [split [read $file] "\n"] {
    expr {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#" ? [continue] : $line}
}]
close $file
if {[lsort [lmap insertion $insertions {lindex $insertion 2}]] ne [lsort $new_flops]} {
    fail "eco/revf/chain_insertions.txt does not list exactly the new flip-flops: $new_flops"
}
# the scan path may run through buffers, so the new flip-flop takes its scan input where the follower took it
proc scan_followers {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SCD"} {
            lappend found [list $net $term]
        } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
            set found [concat $found [scan_followers [[$inst findITerm X] getNet]]]
        }
    }
    return $found
}

foreach insertion $insertions {
    lassign $insertion chain after new
    set previous [find_cell $after]
    set inst [find_cell $new]
    set found [scan_followers [[$previous findITerm Q] getNet]]
    if {[llength $found] != 1} {
        fail "$after drives [llength $found] scan inputs, not one"
    }
    lassign [lindex $found 0] out follower_term
    set followers [list $follower_term]
    set follower [[lindex $followers 0] getInst]
    move_pin $inst SCD $out
    move_pin $follower SCD [[$inst findITerm Q] getNet]
    puts "chain $chain: $new between $after and [$follower getName]"
}

# clock, reset and scan-enable nets that gain a pin keep their wires and get a branch to it; every other net that
# gains or loses a pin is routed again
set branch_nets [lsort -unique $branch_nets]
