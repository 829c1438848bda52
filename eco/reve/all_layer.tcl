# revision E on revision C's database: the pixel-reset event in new cells beside the logic they join, its registers
# stitched into the scan chains, ID bits 3:0 reading 0x4 by the version ties, and spare clusters where revision D
# found none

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
        fail "$name is $found, not the $master of revision C"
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

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VNB$}

set block [ord::get_db_block]

# nets of revision C that the change joins, and the drivers that it relies on
set pixel_reset [find_net _2453__tree_0_217]
set status_write [find_net u_regs._0594_]
expect_master u_regs._1295_ and3_1
set write_bit_6 [find_net net3274]
set status_read [find_net u_regs._0111_]
set irq_enable_read [find_net u_regs._0121_]
set read_6_other [find_net u_regs._0214_]
set irq_before [find_net u_regs._0725_]
expect_master u_regs._1426_ a31oi_1
expect_master u_regs._0916_ a221oi_2
if {[pin_net u_regs._0916_ C1] ne $read_6_other || [pin_net {u_regs.irq_level$_DFF_PP0_} D] ne $irq_before} {
    fail "read data bit 6 or the irq register of revision C is not where the change expects it"
}
set register_reset [pin_net {u_regs.irq_enable[0]$_DFF_PP0_} RESET_B]
set register_scan_enable [pin_net {u_regs.irq_enable[0]$_DFF_PP0_} SCE]
set irq_enable_clock [pin_net {u_regs.irq_enable[0]$_DFF_PP0_} CLK]
set register_clock [find_net clknet_2_1_0_cfg_clk_tap_registers]
set pixel_clock [find_net clknet_leaf_9_clk_tap_east_7]
set pixel_scan_enable [pin_net {u_cand_queue.exposure_miss_limit[4][1]$_DFFE_PP_} SCE]

# pixel reset copy on the ungated clk leaf of the flip-flops beside the register file
set delayed [new_cell {u_regs.pixel_reset_delayed_n$_DFF_P_} sdfxtp_1 [dict create D $pixel_reset CLK $pixel_clock \
    SCE $pixel_scan_enable Q u_regs.pixel_reset_delayed_n]]
set delayed_net [find_net u_regs.pixel_reset_delayed_n]
new_cell u_regs.eco_pixel_reset_event nand2_1 [dict create A $pixel_reset B $delayed_net Y u_regs.pixel_reset_event]

# pixel_reset_seen on the ungated cfg_clk net one level above the register file's leaves, since a branch of a leaf
# moved its sinks past the insertion-delay limit
new_cell u_regs.eco_keep_reset_seen nand2_1 [dict create A $status_write B $write_bit_6 Y u_regs.keep_reset_seen]
set seen [new_cell {u_regs.pixel_reset_seen$_DFF_PP0_} sdfrtp_1 [dict create CLK $register_clock \
    RESET_B $register_reset SCE $register_scan_enable Q u_regs.pixel_reset_seen]]
set seen_net [find_net u_regs.pixel_reset_seen]
new_cell u_regs.eco_reset_seen_next a21o_1 [dict create A1 $seen_net A2 [find_net u_regs.keep_reset_seen] \
    B1 [find_net u_regs.pixel_reset_event] X u_regs.pixel_reset_seen_next]
[$seen findITerm D] connect [find_net u_regs.pixel_reset_seen_next]

# IRQ_ENABLE bit 6 on the gated clock of bits 5:0
set enable_6 [new_cell {u_regs.irq_enable[6]$_DFF_PP0_} sdfrtp_1 [dict create D $write_bit_6 CLK $irq_enable_clock \
    RESET_B $register_reset SCE $register_scan_enable Q {u_regs.irq_enable[6]}]]
set enable_6_net [find_net {u_regs.irq_enable[6]}]

# read data bit 6 and irq, each in one gate beside the gate whose input it takes
new_cell u_regs.eco_read_data_6 a221o_1 [dict create A1 $status_read A2 $seen_net B1 $irq_enable_read B2 $enable_6_net \
    C1 $read_6_other X u_regs.read_data_6_terms]
move_pin [find_cell u_regs._0916_] C1 [find_net u_regs.read_data_6_terms]
new_cell u_regs.eco_irq_next a21o_1 [dict create A1 $seen_net A2 $enable_6_net B1 $irq_before X u_regs.irq_next]
move_pin [find_cell {u_regs.irq_level$_DFF_PP0_}] D [find_net u_regs.irq_next]

# ID bits 3:0 read 0x4: bit 1's tie drives its net low and bit 2's high
foreach bit {1 2} from {HI LO} to {LO HI} {
    set tie [find_cell version_tie_$bit]
    set net [[$tie findITerm $from] getNet]
    move_pin $tie $from NULL
    move_pin $tie $to $net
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
set requests {}
foreach {name beside} {
    {u_regs.pixel_reset_seen$_DFF_PP0_} clkbuf_2_1_0_cfg_clk_tap_registers
    {u_regs.irq_enable[6]$_DFF_PP0_} {{u_regs.irq_enable[0]$_DFF_PP0_} {u_regs.irq_enable[5]$_DFF_PP0_}}
    {u_regs.pixel_reset_delayed_n$_DFF_P_} {{u_cand_queue.exposure_miss_limit[4][1]$_DFFE_PP_}
        {u_cand_queue.exposure_miss_limit[5][1]$_DFFE_PP_}}
    u_regs.eco_irq_next {u_regs._1426_ {u_regs.irq_level$_DFF_PP0_}}
    u_regs.eco_keep_reset_seen {u_regs._1295_}
    u_regs.eco_reset_seen_next clkbuf_2_1_0_cfg_clk_tap_registers
    u_regs.eco_pixel_reset_event {{u_cand_queue.exposure_miss_limit[4][1]$_DFFE_PP_}}
    u_regs.eco_read_data_6 {u_regs._0916_}
} {
    lappend requests [list [escaped $name] {*}[centre $beside]]
}

# spare clusters: a small one beside the interrupt's OR and one beside the STATUS write strobe, a full one beside the
# register file's ungated cfg_clk leaves
set clusters {}
foreach {cluster kind each beside} {
    spare_s85 small 2 u_regs._1426_
    spare_s86 small 2 u_regs._1295_
    spare_f31 full 1 {{u_regs.clear_mask[9]$_DFFE_PP_} {u_regs.clear_mask[1]$_DFFE_PP_}}
} {
    lappend clusters --cluster "$cluster $kind [centre $beside] $each"
}

set layout_file $::env(RESULTS)/places_layout.txt
write_place_layout $layout_file {conb_1 inv_2 nand2_1 nor2_1 and2_1 or2_1 a21oi_1 o21ai_1 mux2_1 xor2_1 xnor2_1 buf_4
    sdfrtp_1 sdfxtp_1 a21o_1 a221o_1} $requests
set places_file $::env(RESULTS)/places.txt
puts [exec python3 [file join [file dirname [info script]] places.py] --layout $layout_file --places $places_file \
    {*}$clusters]
lassign [place_cells $places_file function] count ties
puts "new cells: $count, spare clusters: [dict size $ties]"

# scan insertions
set file [open eco/reve/chain_insertions.txt]
set insertions {}
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        fail "unreadable insertion '$line'"
    }
    lappend insertions $line
}
close $file
# the spare flip-flops take their clock from the register file's ungated leaf beside them and stand on chain 7, with
# their data on the tie, where the list of insertions names them, since the clock limit rules on it
set spare_clock [expr {[lsearch -glob -index 2 $insertions spare_*] >= 0}]
if {$spare_clock} {
    foreach flop {spare_f31_flop_0 spare_f31_flop_1} {
        set inst [find_cell $flop]
        move_pin $inst CLK [find_net clknet_leaf_2_cfg_clk_tap_registers]
        move_pin $inst SCE $register_scan_enable
        move_pin $inst Q [odb::dbNet_create $block ${flop}_q]
    }
}

# scan stitching: each new flip-flop after the listed one, before the one that followed it
foreach insertion $insertions {
    lassign $insertion chain after new
    set previous [find_cell $after]
    set inst [find_cell $new]
    set out [[$previous findITerm Q] getNet]
    set followers [lmap term [$out getITerms] {expr {[[$term getMTerm] getName] eq "SCD" ? $term : [continue]}}]
    if {[llength $followers] != 1} {
        fail "$after drives [llength $followers] scan inputs, not one"
    }
    set follower [[lindex $followers 0] getInst]
    move_pin $inst SCD $out
    move_pin $follower SCD [[$inst findITerm Q] getNet]
    puts "chain $chain: $new between $after and [$follower getName]"
}

# every new sink of a clock net is a branch of it, which keeps its wires; signal nets that gain a pin are routed again
set branch_nets [lsort -unique [lmap net [list $irq_enable_clock $register_clock $pixel_clock \
    {*}[expr {$spare_clock ? [list [find_net clknet_leaf_2_cfg_clk_tap_registers]] : {}}]] {$net getName}]]
