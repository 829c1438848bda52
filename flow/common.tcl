proc fail {message} {
    puts stderr "error: $message"
    exit 1
}

proc read_views {} {
    define_corners slow fast
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner slow $::env(SRAM_LIB)
    read_liberty -corner fast $::env(LIB_FAST)
    read_liberty -corner fast $::env(SRAM_LIB)
}

# a constraint that names nothing only warns, so the messages are caught and any one stops the stage
proc read_constraints {} {
    sta::redirect_string_begin
    read_sdc $::env(SDC_FILE)
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp -nocase {warning|error} $messages]} {
        fail "constraints in $::env(SDC_FILE) do not all apply to the design"
    }
}

proc open_stage {name} {
    read_views
    read_db $::env(RESULTS)/$name.odb
    read_constraints
    source $::env(RC_TCL)
    set_thread_count $::env(THREADS)
}

# rule values by routing level, each averaged over the spacings of its table
proc extraction_values {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set values [dict create]
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {![regexp {^Metal (\d+) (RESOVER|OVER) 0$} [string trim [lindex $lines $i]] - level kind]} {
            continue
        }
        set sum 0.0
        set count 0
        for {set j [expr {$i + 2}]} {[llength [set row [lindex $lines $j]]] == 4} {incr j} {
            lassign $row - coupling fringe resistance
            set sum [expr {$sum + ($kind eq "RESOVER" ? $resistance : $coupling + $fringe)}]
            incr count
        }
        dict set values $level [expr {$kind eq "RESOVER" ? "resistance" : "capacitance"}] [expr {$sum / $count}]
    }
    return $values
}

# the platform's fitted wire values stand for the nominal rules, so each corner takes them scaled layer by layer as
# its own extraction rules stand to the nominal ones
proc set_corner_rc {} {
    source $::env(RC_TCL)
    set fitted [dict create]
    set file [open $::env(RC_TCL)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line - layer capacitance resistance]} {
            dict set fitted $layer [list [expr {double($capacitance)}] [expr {double($resistance)}]]
        }
    }
    close $file
    set nominal [extraction_values $::env(RCX_RULES_NOMINAL)]
    set tech [[ord::get_db] getTech]
    foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
        set values [extraction_values $rules]
        dict for {layer rc} $fitted {
            lassign $rc capacitance resistance
            set level [[$tech findLayer $layer] getRoutingLevel]
            set capacitance [expr {$capacitance * [dict get $values $level capacitance] / [dict get $nominal $level capacitance]}]
            set resistance [expr {$resistance * [dict get $values $level resistance] / [dict get $nominal $level resistance]}]
            set_layer_rc -corner $corner -layer $layer -capacitance $capacitance -resistance $resistance
            dict set scaled $corner $layer [list $capacitance $resistance]
        }
        foreach {kind layer} [list -signal $::env(SIGNAL_WIRE_LAYER) -clock $::env(CLOCK_WIRE_LAYER)] {
            lassign [dict get $scaled $corner $layer] capacitance resistance
            set_wire_rc -corner $corner $kind -capacitance $capacitance -resistance $resistance
        }
    }
}

# port budgets follow the built tree, and the constraints are read again once its arrivals are known
proc open_built_stage {name} {
    open_stage $name
    set_corner_rc
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    read_constraints
}

# the legaliser keeps a site free on both sides of the cells whose implant breaks the minimum npc spacing next to some
# neighbours: the tie cell beside o21ai and and3 cells, and and2_0 beside o21ai, a32oi and clkbuf cells (npc.2, seen in
# the sign-off rule deck on the routed layout)
proc legalize {args} {
    foreach master {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} {
        set_placement_padding -masters $master -left 1 -right 1
    }
    detailed_placement {*}$args
}

# The kit's view of the set flip-flops shows the contact under only one of the two met1 pads of SET_B; the router
# took the other pad's hidden contact for free room and put its own contact beside it, which merges into one contact
# longer than the rule allows (ct.1_b, seen in the sign-off rule deck on the routed layout). The router therefore
# routes with the contact layer blocked under every met1 pad of a pin that shows no contact, and the blockages are
# removed once it is done.
proc hidden_contact_blockages {} {
    set block [ord::get_db_block]
    set contact [[[ord::get_db] getTech] findLayer mcon]
    set blockages {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sky130_fd_sc_hd__sdfstp_* [$master getName]]} {
            continue
        }
        set mterm [$master findMTerm SET_B]
        set pads {}
        set contacts {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                switch [[$box getTechLayer] getName] {
                    met1 { lappend pads $rect }
                    mcon { lappend contacts $rect }
                }
            }
        }
        # the pad is the met1 left of the first shown contact
        set first [tcl::mathfunc::min {*}[lmap rect $contacts {lindex $rect 0}]]
        set left {}
        foreach rect $pads {
            if {[lindex $rect 2] < $first} {
                lappend left $rect
            }
        }
        if {![llength $left]} {
            fail "no hidden contact pad found on [$master getName] SET_B"
        }
        set box [odb::Rect]
        $box init [tcl::mathfunc::min {*}[lmap rect $left {lindex $rect 0}]] [tcl::mathfunc::min {*}[lmap rect $left {lindex $rect 1}]] \
            [tcl::mathfunc::max {*}[lmap rect $left {lindex $rect 2}]] [tcl::mathfunc::max {*}[lmap rect $left {lindex $rect 3}]]
        [$inst getTransform] apply $box
        lappend blockages [odb::dbObstruction_create $block $contact [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $blockages
}

# detailed routing on the signal layers, with the count of the router's remaining violations in a report
proc route_in_detail {} {
    set blockages [hidden_contact_blockages]
    puts "contact blockages under hidden pads: [llength $blockages]"
    set options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
    detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$options
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set violations 0
    if {[file exists $::env(REPORTS)/route_drc.rpt]} {
        set file [open $::env(REPORTS)/route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    set report [open $::env(REPORTS)/detailed_route.txt w]
    puts $report "router violations: $violations"
    close $report
}

# the net that a clock cell drives, through a buffer's or inverter's output or a clock gate's
proc clock_output {inst} {
    foreach pin {X Y GCLK} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return "NULL"
}

# a delay cell taken out again, its loads back on its input net
# cells and nets of both clock trees, from the clock pins down to the registers
proc clock_network {} {
    set cells {}
    set nets {}
    set block [ord::get_db_block]
    set frontier [lmap port {clk cfg_clk} {[$block findBTerm $port] getNet}]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        lappend nets $net
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set output [clock_output [$term getInst]]
            if {$output ne "NULL" && [$term getInst] ni $cells} {
                lappend cells [$term getInst]
                lappend frontier $output
            }
        }
    }
    return [list $cells $nets]
}

proc remove_delay {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [clock_output $inst]
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# the routed database, written ahead of the extraction, which drops the router's patches, and its parasitics
proc save_routed {} {
    write_db $::env(RESULTS)/final.odb
    write_def $::env(RESULTS)/final.def
    write_verilog $::env(RESULTS)/final.v
    foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $::env(RESULTS)/final_$corner.spef
    }
}

# the constraints are read again once the parasitics are in, since the port budgets follow the tree's arrivals
proc read_routed_parasitics {} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS)/final_$corner.spef
    }
    read_constraints
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS)/final_$corner.spef
    }
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
    write_def $::env(RESULTS)/$name.def
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the fewest groups of at most size loads, cut across the longer side in proportion
proc split_groups {loads size} {
    set count [expr {int(ceil([llength $loads] / double($size)))}]
    if {$count <= 1} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $loads] * $first / double($count)))}]
    return [concat [split_groups [lrange $loads 0 [expr {$cut - 1}]] $size] [split_groups [lrange $loads $cut end] $size]]
}

# a tree of buffers at the centres of its groups, leaf_size sinks to a leaf and fanout buffers above
proc build_tree {net terms name cell leaf_size fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set loads {}
    foreach term $terms {
        lassign [$term getAvgXY] - x y
        lappend loads [list $term $x $y]
    }
    set level 0
    set size $leaf_size
    while {[llength $loads] > $fanout} {
        set next {}
        set index 0
        foreach group [split_groups $loads $size] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            # a cell never shares its net's name, since a parasitics reader then takes the net's nodes for pins of the cell
            set buffer [odb::dbInst_create $block $master "${name}_tree_${level}_${index}_buffer"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${name}_tree_${level}_$index"]
            $output setSigType [$net getSigType]
            [$buffer findITerm X] connect $output
            foreach load $group {
                set term [lindex $load 0]
                $term disconnect
                $term connect $output
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set loads $next
        set size $fanout
        incr level
    }
    foreach load $loads {
        set term [lindex $load 0]
        $term disconnect
        $term connect $net
    }
    return $level
}

# worst slack, total negative slack and failing endpoints of each corner, setup and hold
proc corner_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            sta::redirect_string_begin
            report_checks -path_delay $delay -scenes $corner -format slack_only -digits 4
            set groups [sta::redirect_string_end]
            set worst 1e9
            foreach {- slack} [regexp -all -inline -line {^\S.*?\s(-?\d+\.\d+)\s*$} $groups] {
                set worst [expr {min($worst, $slack)}]
            }
            sta::redirect_string_begin
            report_checks -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 1000000 \
                -endpoint_path_count 1 -format end -digits 3
            set ends [sta::redirect_string_end]
            set total 0.0
            set count 0
            foreach {- slack} [regexp -all -inline -line {(-\d+\.\d+) \(VIOLATED\)$} $ends] {
                set total [expr {$total + $slack}]
                incr count
            }
            lappend figures [list $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $count]
        }
    }
    return $figures
}

proc report_corners {path title} {
    set report [open $path w]
    puts $report $title
    puts $report [format "%-6s %-6s %10s %10s %8s" corner check "wns ns" "tns ns" failing]
    foreach row [corner_figures] {
        lassign $row corner check worst total count
        puts $report [format "%-6s %-6s %10.3f %10.3f %8d" $corner $check $worst $total $count]
    }
    close $report
    set file [open $path]
    puts [read $file]
    close $file
}

# a routed layout with the parasitics that a sign-off run extracted at the slow and the fast corner, for timing it
# afterwards; the constraints are read again once the parasitics are in, since the port budgets follow the clock
proc open_judged_layout {} {
    read_views
    read_db $::env(RESULTS)/final.odb
    set_thread_count $::env(THREADS)
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} path [list $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
        read_spef -corner $corner $path
    }
    read_constraints
    foreach corner {slow fast} path [list $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
        read_spef -corner $corner $path
    }
}
