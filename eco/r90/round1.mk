# timing repair at 11.1 and 22.2 ns
ROUND_SDC = eco/r90/constraints/tdp_func.sdc
ROUND_EDITS =
# repair aims 0.05 ns above zero, since the changed nets are extracted again after routing
ROUND_SETUP_MARGIN = 0.05
# hold is repaired only under 0.05 ns, the margin that run 04's hold target was set to leave at sign-off: on sign-off's
# parasitics the flow's 0.20 ns would buffer 531 endpoints that pass
ROUND_HOLD_MARGIN = 0.05
