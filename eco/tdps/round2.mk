# the slew misses of round 1 on sign-off's parasitics, from a judging run of round 1 with its GDS, and the setup ends
# left over
ROUND_SDC = eco/r90/constraints/tdp_func.sdc
ROUND_SETUP_MARGIN = 0.05
ROUND_HOLD_MARGIN = 0.05
ROUND_EDITS = eco/tdps/slew.tcl
ROUND_ROUTE_OPTIONS = $(PNR_ECO_ROUTE_BRIDGES)
