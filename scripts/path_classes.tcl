source [file join [file dirname [info script]] .. flow common.tcl]

open_judged_layout

proc worst {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        fail "no path for $delay $corner $args"
    }
    set slack 1e9
    set ends ""
    foreach path $paths {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
    }
    return [list $slack $ends]
}

set linker [get_pins -hierarchical -filter "direction == input" {u_linker.slot*/D}]
set macro_reads [get_pins -hierarchical {*u_history*u_macro/dout1*}]
set crossing_from_pixel [list -from [get_clocks clk] -to [get_clocks cfg_clk]]
set crossing_to_pixel [list -from [get_clocks cfg_clk] -to [get_clocks clk]]
set classes [list \
    "setup, linker slot update" max slow [list -to $linker] \
    "setup, half-cycle history read" max slow [list -from $macro_reads] \
    "setup, pixel bus inputs (4.8 ns)" max slow [list -from [get_ports {px_valid px_sof px_data[*]}]] \
    "setup, track stream inputs and outputs (5.4 ns)" max slow [list -through [get_ports {trk_*}]] \
    "setup, AXI4-Lite inputs and outputs (12.0 ns)" max slow [list -through [get_ports {s_axil_*}]] \
    "setup, clk to cfg_clk" max slow $crossing_from_pixel \
    "setup, cfg_clk to clk" max slow $crossing_to_pixel \
    "setup, every path" max slow {} \
    "hold, clk to cfg_clk, fast corner" min fast $crossing_from_pixel \
    "hold, cfg_clk to clk, fast corner" min fast $crossing_to_pixel \
    "hold, every path, fast corner" min fast {} \
    "hold, clk to cfg_clk, slow corner" min slow $crossing_from_pixel \
    "hold, cfg_clk to clk, slow corner" min slow $crossing_to_pixel \
    "hold, every path, slow corner" min slow {}]

# a functional ECO names the D pins that its patch drives, as patterns, with their number
if {[info exists ::env(PATCH_ENDPOINTS)] && $::env(PATCH_ENDPOINTS) ne ""} {
    set patch [get_pins -hierarchical $::env(PATCH_ENDPOINTS)]
    if {[llength $patch] != $::env(PATCH_ENDPOINT_COUNT)} {
        fail "[llength $patch] patch endpoints found for $::env(PATCH_ENDPOINTS), $::env(PATCH_ENDPOINT_COUNT) expected"
    }
    lappend classes \
        "setup, the patch's endpoints" max slow [list -to $patch] \
        "hold, the patch's endpoints, fast corner" min fast [list -to $patch]
}

# a path that a round must not spoil, as a start and an end register
if {[info exists ::env(WATCH_HOLD)] && $::env(WATCH_HOLD) ne ""} {
    lassign $::env(WATCH_HOLD) from to
    lappend classes "hold, $from to $to, fast corner" min fast [list -from [get_cells $from] -to [get_cells $to]]
}

set report [open $::env(REPORT) w]
puts $report "[file tail $::env(SDC_FILE)], parasitics [file tail $::env(SPEF_SLOW)] and [file tail $::env(SPEF_FAST)]"
puts $report [format "%-50s %9s  %s" class "slack ns" "worst path"]
foreach {name delay corner arguments} $classes {
    lassign [worst $delay $corner {*}$arguments] slack ends
    puts $report [format "%-50s %9.3f  %s" $name $slack $ends]
}
close $report
