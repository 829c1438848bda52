# spare cells, the version field and the removal of revision B's dead cells, judged at the 90 MHz period, the
# tightest of the three, with the margins of revision B's round
ROUND_EDITS = eco/revc/tapeout_base.tcl
ROUND_FILES = eco/revc/spare_places.py flow/eco_edits.tcl
ROUND_SETUP_MARGIN = 0.05
ROUND_HOLD_MARGIN = 0.05
# new wires stay off the layers next to a clock wire, over and under it, as well as beside it
ROUND_CLOCK_COVER = 1
ROUND_DONT_TOUCH = spare_* version_tie_*
# antenna cures by metal bridges alone, since the router's diodes and load gates would be cells outside the list
ROUND_ROUTE_OPTIONS = $(PNR_ECO_ROUTE_BRIDGES)
