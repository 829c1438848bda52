read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)

set block [ord::get_db_block]

# register and macro clock pins
set sinks [dict create]
foreach clock {clk cfg_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] [list $pin $clock]
    }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(MACRO_MASTER)"] -filter "lib_pin_name =~ clk*"] {
    if {![dict exists $sinks [get_full_name $pin]]} {
        dict set sinks [get_full_name $pin] [list $pin ""]
    }
}
set sink_insts [dict create]
dict for {name value} $sinks {
    dict set sink_insts [[sta::sta_to_db_inst [get_cells -of_objects [lindex $value 0]]] getName] 1
}

# clock nets from each port down to the sinks, each with its driver and the net that feeds the driver
set tree [dict create]
set drivers [dict create]
set queue {}
foreach clock {clk cfg_clk} {
    set net [[$block findBTerm $clock] getNet]
    dict set tree [$net getName] [list $clock $clock port ""]
    dict set drivers [$net getName] [get_ports $clock]
    lappend queue $net
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $tree [$net getName]] clock
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [dict exists $sink_insts [$inst getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $tree [$next getName]]} {
                continue
            }
            dict set tree [$next getName] [list $clock [$inst getName] [[$inst getMaster] getName] [$net getName]]
            dict set drivers [$next getName] [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == [[$output getMTerm] getName]"]
            lappend queue $next
        }
    }
}

# one row per sink, the clock taken from the tree where the timer names none
set rows {}
set missing 0
dict for {name value} $sinks {
    lassign $value pin clock
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set arrival [get_property $pin arrival_max_rise]
    if {$net eq "NULL" || ![dict exists $tree [$net getName]] || ![string is double -strict $arrival] || [string first , $name] >= 0} {
        puts "sink $name: no clock net from a clock port, no arrival or a comma in its name"
        incr missing
        continue
    }
    if {$clock eq ""} {
        set clock [lindex [dict get $tree [$net getName]] 0]
    }
    lappend rows [format "%s,%s,%s,%.4f" $name $clock [$net getName] $arrival]
}
if {$missing > 0} {
    puts "$missing sinks left out"
    exit 1
}

set output [open $::env(SINKS_CSV).new w]
puts $output "pin,clock,net,arrival_ns"
puts $output [join [lsort $rows] \n]
close $output
file rename -force $::env(SINKS_CSV).new $::env(SINKS_CSV)
puts "[llength $rows] sinks at $::env(CORNER) written to $::env(SINKS_CSV)"

# late arrival of both edges at each clock net's driver
if {[info exists ::env(CLOCK_NETS_CSV)]} {
    set output [open $::env(CLOCK_NETS_CSV).new w]
    puts $output "net,rise_ns,fall_ns"
    dict for {name driver} $drivers {
        puts $output [format "%s,%.4f,%.4f" $name [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]
    }
    close $output
    file rename -force $::env(CLOCK_NETS_CSV).new $::env(CLOCK_NETS_CSV)
}

if {[info exists ::env(CLOCK_TREE)]} {
    set output [open $::env(CLOCK_TREE).new w]
    puts $output "net,clock,driver,cell,parent"
    dict for {name value} $tree {
        puts $output [join [concat [list $name] $value] ,]
    }
    close $output
    file rename -force $::env(CLOCK_TREE).new $::env(CLOCK_TREE)
    puts "[dict size $tree] clock nets written to $::env(CLOCK_TREE)"
}
