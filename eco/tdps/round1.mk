# timing repair of the compact derivative's routed database at 11.1 and 22.2 ns
ROUND_SDC = eco/r90/constraints/tdp_func.sdc

# repair aims 0.05 ns above zero, since the changed nets are extracted again after routing
ROUND_SETUP_MARGIN = 0.05
# hold is repaired only under 0.05 ns, as in the 90 MHz round, since the flow's 0.20 ns would buffer ends that pass
ROUND_HOLD_MARGIN = 0.05
ROUND_EDITS = eco/tdps/repair.tcl
# antennas are cured by metal bridges alone, since the route may add no cell to the round's list
ROUND_ROUTE_OPTIONS = $(PNR_ECO_ROUTE_BRIDGES)
