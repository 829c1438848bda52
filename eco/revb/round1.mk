# the gate-level patch of the border-ring rule and the ID value, judged at the 90 MHz period, the tightest of the
# three, with the margins of the 90 MHz round
ROUND_EDITS = eco/revb/border_ring.tcl
ROUND_FILES = flow/eco_edits.tcl
ROUND_SETUP_MARGIN = 0.05
ROUND_HOLD_MARGIN = 0.05
