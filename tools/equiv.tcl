#!/usr/bin/env tclsh

array set option {
    -stages {}
    -parameters {}
    -hold {}
    -remove {}
    -budget 3600
    -threads 4
}
set words $argv
while {[llength $words] && [lindex $words 0] ne "--"} {
    set words [lassign $words key value]
    set option($key) $value
}
set sources [lrange $words 1 end]

# the checker refuses paths through links and inputs in its own folder
set work [exec realpath -m [file normalize $option(-work)]]
file delete -force $work
file mkdir $work/in

# reference from the rtl
set reference [list gatesyn ref --top $option(-top) -o $work/in/ref.v --findings $work/reference.findings]
foreach library $option(-libs) {
    lappend reference --lib [exec realpath $library]
}
foreach parameter $option(-parameters) {
    lappend reference -G $parameter
}
foreach port $option(-remove) {
    lappend reference --remove-port $port
}
exec {*}$reference {*}$sources >@ stdout 2>@ stderr

# netlist copy with the removed outputs turned into wires
set channel [open $option(-netlist)]
set text [read $channel]
close $channel
foreach port $option(-remove) {
    if {![regexp -indices "\\mmodule\\s+$option(-top)\\s*\\(\[^;\]*\\);" $text header]} {
        error "no module $option(-top) in $option(-netlist)"
    }
    set head [string range $text {*}$header]
    regsub -all "\\s*,\\s*$port\\M" $head "" head
    regsub -all "\\(\\s*$port\\s*,\\s*" $head "(" head
    set text [string replace $text {*}$header $head]
    if {![regsub -lineanchor "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)" $text {\1wire\2} text]} {
        error "no output $port in $option(-netlist)"
    }
}
set channel [open $work/in/netlist.v w]
puts -nonewline $channel $text
close $channel

if {$option(-stages) ne ""} {
    file copy [exec realpath $option(-stages)] $work/in/stages
}

# an x that the rtl leaves (a read past the end of a vector, say) may take any value in the netlist
set channel [open $work/reference.findings]
set unknowns [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(x|undriven|full_case|parallel_case) }]
close $channel
set golden_x free
foreach finding $unknowns {
    puts "proof: x of the rtl taken as any value: $finding"
    set golden_x dont_care
}

# job
proc yaml_list {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [yaml_list {in/ref.v in/ref.v.boxes}]"
puts $job "  - [yaml_list {in/netlist.v in/ref.v.boxes}]"
puts $job "verilog_design1_top: '$option(-top)'"
puts $job "verilog_design2_top: '$option(-top)'"
puts $job "liberty_files: [yaml_list [lmap library $option(-libs) {exec realpath $library}]]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $option(-clocks)]"
# two clocks: glitches and crossings are left to the crossing check
puts $job "control_rule: off"
if {[llength $option(-hold)]} {
    set pairs [lmap pair $option(-hold) {string map {= {: }} $pair}]
    puts $job "constants: {[join $pairs {, }]}"
}
if {$option(-stages) ne ""} {
    puts $job "hints: \['in/stages'\]"
}
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-budget)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# proof
cd $work
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set seconds [expr {[clock seconds] - $start}]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}
set channel [open $work/result.txt w]
puts $channel "exit $code after $seconds s"
close $channel
puts "proof: exit $code after $seconds s"
exit $code
