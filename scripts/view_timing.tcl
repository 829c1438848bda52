read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)

# the project's constraints take the port budgets from the built tree, and the hand-off ones ignore the flag
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
    puts stderr "error: $::env(SDC) does not apply cleanly to the hand-off netlist"
    exit 1
}

# a load that is set after the first arrival is asked for counts only once the parasitics are read again
read_spef $::env(SPEF)

# the constraints as the timer holds them, for a comparison line by line
write_sdc -no_timestamp -digits 6 $::env(CONSTRAINTS)

set file [open $::env(FIGURES) w]
foreach {side check} {max setup min hold} {
    puts $file "worst $check [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
}
set ports [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
    foreach {side check} {max setup min hold} {
        set slack [get_property [dict get $ports $name] slack_$side]
        puts $file "port $check $name [expr {[string is double -strict $slack] ? [format %.4f $slack] : $slack}]"
    }
}
close $file
