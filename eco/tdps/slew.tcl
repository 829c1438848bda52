# slew on sign-off's parasitics of round 1, which find long nets over the 1 ns limit that the flow's extraction saw
# under it, then the ends that still miss setup or hold
repair_design -slew_margin 0
repair_timing -setup -skip_pin_swap -skip_last_gasp -setup_margin $::env(SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
