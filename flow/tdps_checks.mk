# the released floorplan check held to the derivative's settings and the arrangement's rows
TDPS_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(TDPS_DIR)/placed.def \
	--settings flow/settings.mk --settings flow/tdps/settings.mk --arrangement $(TDPS_ARRANGEMENT)

.PHONY: tdps-floorplan-check tdps-floorplan-check-cases

tdps-floorplan-check: $(TDPS_DIR)/placed.def
	$(TDPS_FLOORPLAN_CHECK)

# each case must fail, with its own reason
tdps-floorplan-check-cases: $(TDPS_DIR)/placed.def
	$(TDPS_FLOORPLAN_CHECK) --expect-fail tests/cases/floorplan_tdps
