source [file join [file dirname [info script]] common.tcl]

# the spliced DEF is the revision's layout as it stands, so this session writes only the database, netlist and
# parasitics from it
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(RESULTS)/final.def
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# every signal net with a driver and a load has a wire
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    fail "[llength $open] nets have no wire, such as [lrange $open 0 4]"
}
check_placement -verbose

# DEF holds no dont_touch, so the cells that a round keeps for later changes get it again here
if {[info exists ::env(ECO_DONT_TOUCH)] && $::env(ECO_DONT_TOUCH) ne ""} {
    set kept 0
    foreach inst [$block getInsts] {
        foreach pattern $::env(ECO_DONT_TOUCH) {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch 1
                incr kept
                break
            }
        }
    }
    puts "dont_touch cells: $kept"
}

write_db $::env(RESULTS)/final.odb
write_verilog $::env(RESULTS)/final.v
foreach {corner rules} [list slow $::env(RCX_RULES_SLOW) fast $::env(RCX_RULES_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS)/final_$corner.spef
}
