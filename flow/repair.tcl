source [file join [file dirname [info script]] common.tcl]

open_built_stage 8_cts
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
report_corners $::env(REPORTS)/tree_timing.txt "after the tree, before repair"

# a buffer at every port whose net meets logic directly
set block [ord::get_db_block]
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set term [$block findBTerm [get_full_name $port]]
    set net [$term getNet]
    if {$net eq "NULL"} {
        continue
    }
    set inputs {}
    set logic 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend inputs [sta::db_to_sta_pin $load]
        }
        if {![regexp {__(buf|clkbuf)_\d+$} [[[$load getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set box [$term getBBox]
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set name [string map {[ _ ] _} "[$term getName]_port"]
    if {[$term getIoType] ne "OUTPUT"} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $inputs -location $location \
            -buffer_name $name -net_name $name
    } else {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects [get_ports [$term getName]]] \
            -location $location -buffer_name $name -net_name $name
    }
    incr port_buffers
}
puts "port buffers: $port_buffers"

# scan_en is held at 0 by case analysis, which repair passes over, so its tree is released for the repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

legalize
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corners $::env(REPORTS)/repair_timing.txt "after repair at both corners"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS)/repair_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS)/repair_hold_paths.txt

save_stage 9_repair
