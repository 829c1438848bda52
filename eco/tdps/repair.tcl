# the fill that the round places again joins the supplies as the layout's does
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VNB$}

# the ends that miss setup, then hold; slew is left to the routed layout's own repair, since buffers that repair_design
# put into the column gaps came back 0.9 ns slower once routed
repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin $::env(SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
