proc fail {message} {
    puts stderr "error: $message"
    exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# every corner in one session, so that each reference pin suits all of them
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) lib $::env(CORNER_LIBS) {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
foreach corner $::env(VIEW_CORNERS) spef $::env(SPEFS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
    fail "$::env(SDC) does not apply cleanly to the hand-off netlist"
}

set root [file normalize .]
set arrival_script /opt/signoff/sdc.tcl
set sources {}

# a session of one corner writes the constraints of that corner alone, with the register nearest its own mean
set corners $::env(VIEW_CORNERS)
if {[llength $corners] == 1} {
    set scope "$::env(MODE) mode of revision $::env(REVISION) at $corners"
    set reach "at $corners, the corner that these constraints are written for"
    set distance %+.2f
} else {
    set scope "$::env(MODE) mode of revision $::env(REVISION)"
    set reach "over all corners of this layout"
    set distance %+.1f
}

# the mean of the rising edge's early and late arrival at a pin, in ns
proc arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text - early late] || ![string is double -strict $early]} {
        fail "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [expr {($early + $late) / 2 - $edge}]
}

# the words of a clock's mean arrival, as a list that needs no sourced script, and how far its register lies from the mean
proc resolved {clock} {
    set words {}
    set notes {}
    foreach {option value} [at_mean_arrival $clock] {
        if {$option eq "-reference_pin"} {
            lappend words $option "\[get_pins {[get_full_name $value]}\]"
            foreach corner $::env(VIEW_CORNERS) {
                lappend notes [format $::distance [expr {1000 * ([arrival $value $clock $corner] - [mean_clock_arrival $clock $corner])}]]
            }
        } else {
            lappend words $option $value
        }
    }
    return [list "\[list [join $words]\]" $notes]
}

# the lines of a constraint file, with the project's own sources inlined and the arrivals of the sign-off procedures resolved
proc constraint_lines {path} {
    lappend ::sources $path
    set file [open $path]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    set result {}
    foreach line $lines {
        if {[regexp {^\s*source\s+(.+?)\s*$} $line - argument]} {
            set caller [info script]
            info script $path
            set target [file normalize [uplevel #0 [list subst $argument]]]
            info script $caller
            if {$target eq $::arrival_script} {
                lappend result "# the clock tree is built, so the clocks are propagated, and each port budget counts from the clock pin"
                lappend result "# of one register, the one nearest the mean arrival of its clock $::reach"
                lappend result "set_propagated_clock \[all_clocks\]"
            } elseif {[string first $::root/ $target] == 0} {
                lappend result {*}[constraint_lines [string range $target [string length $::root/] end]]
            } else {
                fail "$path sources $target, which lies outside the project"
            }
        } elseif {[regexp {^(\s*)set (\S+) \[at_mean_arrival (\S+)\]\s*$} $line - indent name clock]} {
            lassign [resolved $clock] words notes
            if {[llength $notes] == 1} {
                lappend result "${indent}# the clock pin of $clock's register lies [lindex $notes 0] ps from the mean arrival at $::corners"
            } elseif {[llength $notes]} {
                lappend result "${indent}# the clock pin of $clock's register lies [join [lrange $notes 0 end-1] {, }] and\
                    [lindex $notes end] ps from the mean arrival"
                lappend result "${indent}# at [join [lrange $::corners 0 end-1] {, }] and [lindex $::corners end]"
            }
            lappend result "${indent}set $name $words"
        } else {
            lappend result $line
        }
    }
    return $result
}

set lines [constraint_lines $::env(SDC)]
set text [join $lines "\n"]
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built {info script} /opt/signoff} {
    if {[string first $word $text] >= 0} {
        fail "$::env(SDC) uses $word in a form that cannot be resolved"
    }
}
if {[lsearch -regexp $lines {^\s*source\s}] >= 0} {
    fail "a source command is left in the hand-off constraints"
}

set file [open $::env(HANDOFF_SDC) w]
puts $file "# $::env(DESIGN_TOP), $scope, written by $::env(GENERATOR) with flow/handoff_sdc.tcl"
puts $file "# from [join $::sources { and }], with the clock arrivals of the routed layout filled in"
puts $file ""
puts $file $text
close $file
