# congestion map at global route and the units' regions in the placed layout; each stage's odb rule also writes its
# def and reports
TDPS_PICTURE_SCRIPTS = scripts/layout_drawing.py

$(TDPS_DIR)/congestion.png: scripts/congestion_picture.py $(TDPS_PICTURE_SCRIPTS) $(TDPS_DIR)/11_global_route.odb $(SRAM_LEF)
	python3 scripts/congestion_picture.py --def $(TDPS_DIR)/11_global_route.def \
		--report $(TDPS_DIR)/reports/congestion.rpt --macro-lef $(SRAM_LEF) \
		--title "arrangement $(TDPS_ARRANGEMENT), congestion at global route" --output $@ \
		> $(TDPS_DIR)/reports/congestion_summary.txt
	cat $(TDPS_DIR)/reports/congestion_summary.txt

$(TDPS_DIR)/units.png: scripts/unit_picture.py $(TDPS_PICTURE_SCRIPTS) $(TDPS_DIR)/7_scan_stitch.odb $(SRAM_LEF)
	python3 scripts/unit_picture.py --def $(TDPS_DIR)/7_scan_stitch.def --macro-lef $(SRAM_LEF) \
		--title "arrangement $(TDPS_ARRANGEMENT), placed cells by unit" --output $@ \
		> $(TDPS_DIR)/reports/units.txt
	cat $(TDPS_DIR)/reports/units.txt

.PHONY: tdps-congestion-picture tdps-unit-picture
tdps-congestion-picture: $(TDPS_DIR)/congestion.png
tdps-unit-picture: $(TDPS_DIR)/units.png
