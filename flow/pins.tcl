source [file join [file dirname [info script]] common.tcl]

open_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

proc find_macro {pattern {lane ""}} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match $pattern $name]} {
            continue
        }
        if {$lane eq "" || ([regexp {\[(\d+)\]} $name - found] && $found == $lane)} {
            return $inst
        }
    }
    fail "no macro matches $pattern $lane"
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# pixel bus across the read channel, lanes 0 to 3 on the south half and 4 to 7 on the north half, framing between
# 98 pins do not fit the channel on one layer, so neighbouring pins alternate between the layers on their own tracks
set low [um [[[find_macro $::env(HISTORY_MACROS) 0] getBBox] yMax]]
set high [um [[[find_macro $::env(HISTORY_MACROS) 7] getBBox] yMin]]
set pixel_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend pixel_pins px_valid px_sof
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend pixel_pins "px_data\[[expr {12 * $lane + $bit}]\]"
    }
}
set step [expr {($high - $low - 4.0) / ([llength $pixel_pins] - 1)}]
set index 0
foreach pin $pixel_pins {
    set layer [lindex $::env(PIXEL_PIN_LAYERS) [expr {$index % [llength $::env(PIXEL_PIN_LAYERS)]}]]
    set y [expr {$low + 2.0 + $index * $step}]
    place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}

# track stream beside the link store
set box [[find_macro $::env(STORE_MACRO)] getBBox]
set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
set_io_pin_constraint -pin_names [port_names trk_*] \
    -region [format "right:%.2f-%.2f" [expr {$middle - 100}] [expr {$middle + 100}]]

# configuration port over the east half
set_io_pin_constraint -pin_names [concat [port_names s_axil_*] irq] \
    -region [format "top:%.2f-%.2f" [expr {$die_width / 2.0}] [expr {$die_width - 40}]]

# clocks in the southeast corner, resets and scan beside them
set_io_pin_constraint -pin_names {clk cfg_clk} \
    -region [format "bottom:%.2f-%.2f" [expr {$die_width - 30}] [expr {$die_width - 12}]]
set_io_pin_constraint -pin_names [concat rst_n cfg_rst_n scan_en test_mode [port_names scan_in*] [port_names scan_out*]] \
    -region [format "bottom:%.2f-%.2f" [expr {$die_width - $::env(PIN_CORNER_SPAN)}] [expr {$die_width - 40}]]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 10 -min_distance 2

save_stage 3_pins
