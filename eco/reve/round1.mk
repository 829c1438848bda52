# the pixel-reset event, the version ties and the new spare clusters in one round, judged at the 90 MHz period, the
# tightest of the three, with the margins of revisions B and C
ROUND_EDITS = eco/reve/all_layer.tcl
ROUND_FILES = eco/reve/places.py eco/reve/chain_insertions.txt eco/revc/spare_places.py flow/eco_edits.tcl
ROUND_SETUP_MARGIN = 0.05
ROUND_HOLD_MARGIN = 0.05
# new wires stay off the layers next to a clock wire, over and under it, as well as beside it, as in revision C
ROUND_CLOCK_COVER = 1
ROUND_DONT_TOUCH = spare_* version_tie_*
ROUND_ROUTE_OPTIONS = $(PNR_ECO_ROUTE_BRIDGES)
# the register domain's clock nets keep their rule's spacing and the cover along their whole length, apart from round
# the new cells, since in attempt 2 nets freed for access came back beside its trunks at half the rule's spacing and
# moved the register file's leaves by 43 ps
ROUND_GUARDED_CLOCKS = *cfg_clk*
