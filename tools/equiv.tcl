#!/usr/bin/env tclsh

array set option {
    -stages {}
    -parameters {}
    -hold {}
    -remove {}
    -cut {}
    -budget 3600
    -threads 4
}
# the make include's prove takes no cut, so a caller names its files of cut points in the environment
if {[info exists env(EQUIV_CUT_POINTS)]} {
    set option(-cut) $env(EQUIV_CUT_POINTS)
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

# cut points: the data input of each listed register becomes a free input of the same name on both sides
proc cut_points {files} {
    set points {}
    foreach name $files {
        set channel [open $name]
        foreach line [split [read $channel] "\n"] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {![regexp {^(.+):data$} $line -> instance]} {
                error "cut point $line of $name is not a register's data input"
            }
            regexp {^([^$]+)} $instance -> register
            set input cut_[string trim [regsub -all {[^A-Za-z0-9]+} $register _] _]
            if {[dict exists $points $instance]} {
                continue
            }
            dict set points $instance [list $register $input]
        }
        close $channel
    }
    return $points
}

proc add_inputs {text top inputs} {
    if {![regexp -indices "\\mmodule\\s+$top\\s*\\(" $text open]} {
        error "no module $top"
    }
    set text [string replace $text [lindex $open 1] [lindex $open 1] "([join $inputs {, }], "]
    regexp -indices -start [lindex $open 1] {\);} $text close
    set declarations [join [lmap input $inputs {format "  input %s;" $input}] "\n"]
    return [string replace $text [lindex $close 1] [lindex $close 1] ";\n$declarations"]
}

proc cut_netlist {text top points} {
    dict for {instance cut} $points {
        set name "\\$instance "
        set start [string first $name $text]
        if {$start < 0 || [string first $name $text [expr {$start + 1}]] >= 0} {
            error "no single instance $instance in the netlist"
        }
        set end [string first ");" $text $start]
        set pin [string first ".D(" $text $start]
        if {$pin < 0 || $pin > $end} {
            error "no data pin D on $instance in the netlist"
        }
        set from [expr {$pin + 3}]
        if {![regexp -indices -start $from {\A\s*(\\\S+\s+|[^\s)]*)\s*\)} $text connection]} {
            error "no net on pin D of $instance in the netlist"
        }
        set text [string replace $text $from [expr {[lindex $connection 1] - 1}] [lindex $cut 1]]
        puts "proof: cut $instance:data of the netlist at input [lindex $cut 1]"
    }
    return [add_inputs $text $top [lmap {instance cut} $points {lindex $cut 1}]]
}

# the reference holds each register as one word cell, named by the net on its Q pin
proc cut_reference {text top points} {
    set lines [split $text "\n"]
    set cuts {}
    dict for {instance cut} $points {
        lassign $cut register input
        set bit {}
        if {![regexp {^(.+)\[(\d+)\]$} $register -> net bit]} {
            set net $register
        }
        set low 0
        regexp "\\n\\s*wire\\s+\\\[(\\d+):(\\d+)\\\]\\s+\\\\[string map {. \\.} $net]\\s+;" $text -> high low
        if {$bit eq ""} {
            set bit $low
        }
        dict lappend cuts "\\$net " [list [expr {$bit - $low}] $input $instance]
    }

    set result {}
    set done {}
    set block {}
    set count 0
    foreach line $lines {
        if {![llength $block]} {
            if {[regexp {^  \\\$\S+\s} $line]} {
                set block [list $line]
            } else {
                lappend result $line
            }
            continue
        }
        lappend block $line
        if {$line ne "  );"} {
            continue
        }
        set width 1
        set data -1
        set output {}
        for {set index 0} {$index < [llength $block]} {incr index} {
            set item [lindex $block $index]
            regexp {^\s*\.WIDTH\(32'd(\d+)\)} $item -> width
            if {[regexp {^\s*\.D\((.*)\)(,?)$} $item -> driver comma]} {
                set data $index
            }
            regexp {^\s*\.Q\((.*)\),?$} $item -> output
        }
        if {$data >= 0 && [dict exists $cuts $output]} {
            set word cut_word_[incr count]
            set bits {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend bits $word\[$bit\]
            }
            foreach item [dict get $cuts $output] {
                lassign $item bit input instance
                if {$bit >= $width} {
                    error "cut point $instance lies past the $width bits of its register in the reference"
                }
                lset bits $bit $input
                lappend done $instance
                puts "proof: cut $instance:data of the reference at input $input"
            }
            lappend result "  wire \[[expr {$width - 1}]:0\] $word;" "  assign $word = $driver;"
            lset block $data "    .D(\{[join [lreverse $bits] {, }]\})$comma"
        }
        lappend result {*}$block
        set block {}
    }
    foreach instance [dict keys $points] {
        if {$instance ni $done} {
            error "no register of cut point $instance in the reference"
        }
    }
    return [add_inputs [join $result "\n"] $top [lmap {instance cut} $points {lindex $cut 1}]]
}

set points [cut_points $option(-cut)]
if {[dict size $points]} {
    set text [cut_netlist $text $option(-top) $points]
}

set channel [open $work/in/netlist.v w]
puts -nonewline $channel $text
close $channel

if {[dict size $points]} {
    set channel [open $work/in/ref.v]
    set reference_text [read $channel]
    close $channel
    set channel [open $work/in/ref.v w]
    puts -nonewline $channel [cut_reference $reference_text $option(-top) $points]
    close $channel
}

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
