# the routing session of an ECO step (flow/eco_route.tcl, flow/eco_metal_route.tcl)

# a session from a DEF with the kit's views and the macro's, on the step's threads and routing layers; clock nets may
# start on a layer of their own. Returns the block
proc open_eco_session {def min_clock_layer} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_def $def
    set_thread_count $::env(THREADS)
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $min_clock_layer-$::env(MAX_ROUTING_LAYER)
    return $block
}

# a net's wire is held as special wiring of its own net, shape for shape as wire_shapes lists it, so that the router
# sees it as that net's and moves none of it, which dont_touch and fixed wires do not achieve
proc hold_wire {net shapes} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        lassign $item kind object place - rect
        if {$kind eq "via"} {
            odb::dbSBox_create $special $object {*}$place NONE
        } else {
            odb::dbSBox_create $special $object {*}$rect NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
}
