# the history read collision, the held active-track count and the version ties in one round, judged at the 90 MHz
# period, the tightest of the three, with the margins of revision E
ROUND_EDITS = eco/revf/all_layer.tcl
ROUND_FILES = flow/eco_cells.tcl flow/eco_edits.tcl eco/reve/places.py eco/revc/spare_places.py eco/revf/chain_insertions.txt
ROUND_SETUP_MARGIN = 0.05
ROUND_HOLD_MARGIN = 0.05
# new wires stay off the layers next to a clock wire, over and under it, as well as beside it, as in revisions C and E
ROUND_CLOCK_COVER = 1
ROUND_DONT_TOUCH = spare_* version_tie_*
ROUND_ROUTE_OPTIONS = $(PNR_ECO_ROUTE_BRIDGES)
# the register domain's clock nets keep their rule's spacing and the cover along their whole length, as in revision E
ROUND_GUARDED_CLOCKS = *cfg_clk*
