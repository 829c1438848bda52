source [file join [file dirname [info script]] .. common.tcl]

open_stage 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

set macros {}
set store ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        lappend macros $inst
        if {[string match $::env(STORE_MACRO) [string map {\\ {}} [$inst getName]]]} {
            set store $inst
        }
    }
}

# the read channel of a macro lies on its read-port side, up to the next macro of its column or the core's edge
proc read_channel {inst} {
    global macros core
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MY}} {
        set low [$box yMax]
        set high [$core yMax]
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] == [$box xMin] && [$other_box yMin] >= $low} {
                set high [expr {min($high, [$other_box yMin])}]
            }
        }
    } else {
        set low [$core yMin]
        set high [$box yMin]
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box xMin] == [$box xMin] && [$other_box yMax] <= $high} {
                set low [expr {max($low, [$other_box yMax])}]
            }
        }
    }
    return [list [um $low] [um $high]]
}

proc lane_channel {lane} {
    foreach inst $::macros {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $::env(HISTORY_MACROS) $name] && [regexp {\[(\d+)\]} $name - found] && $found == $lane} {
            return [read_channel $inst]
        }
    }
    fail "no history macro for lane $lane"
}

# pixel bus from south to north in the released order, each lane's pins across the height of its read channel;
# the framing pins go with lane 4, and neighbouring pins alternate between the layers on their own tracks
set groups [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set channel [lane_channel $lane]
    if {$lane == 4} {
        dict lappend groups $channel px_valid px_sof
    }
    for {set bit 0} {$bit < 12} {incr bit} {
        dict lappend groups $channel "px_data\[[expr {12 * $lane + $bit}]\]"
    }
}
set index 0
dict for {channel pins} $groups {
    lassign $channel low high
    set step [expr {($high - $low - 4.0) / max(1, [llength $pins] - 1)}]
    set position 0
    foreach pin $pins {
        set layer [lindex $::env(PIXEL_PIN_LAYERS) [expr {$index % [llength $::env(PIXEL_PIN_LAYERS)]}]]
        place_pin -pin_name $pin -layer $layer -location [list 0 [expr {$low + 2.0 + $position * $step}]] \
            -force_to_die_boundary
        incr index
        incr position
    }
    puts [format "pixel pins %s to %s: %.2f to %.2f um" [lindex $pins 0] [lindex $pins end] $low $high]
}

# track stream beside the link store
set box [$store getBBox]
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
