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
            set buffer [odb::dbInst_create $block $master "${name}_tree_${level}_$index"]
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
