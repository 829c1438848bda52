include flow/settings.mk

LAYOUT_NETLIST ?= build/synth/tdp_top.v
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS = 8
LAYOUT_SCRIPTS = flow/common.tcl flow/settings.mk $(SDC_FILE) constraints/tdp_common.sdc

# $(call layout_stage,script,stage)
layout_stage = mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports && \
	RESULTS=$(LAYOUT_DIR) REPORTS=$(LAYOUT_DIR)/reports NETLIST=$(LAYOUT_NETLIST) THREADS=$(LAYOUT_THREADS) \
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }

$(LAYOUT_DIR)/%.odb: THREADS = $(LAYOUT_THREADS)

# the run-time macro view is rewritten on every call, so only its source dates the floorplan
$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_NETLIST) $(SRAM_LIB_KIT) $(LAYOUT_SCRIPTS) | $(SRAM_LIB)
	$(call layout_stage,floorplan,1_floorplan)
	cat $(LAYOUT_DIR)/reports/floorplan.txt

$(LAYOUT_DIR)/2_macros.odb: flow/macros.tcl $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,macros,2_macros)

$(LAYOUT_DIR)/3_pins.odb: flow/pins.tcl $(LAYOUT_DIR)/2_macros.odb
	$(call layout_stage,pins,3_pins)

$(LAYOUT_DIR)/4_grid.odb: flow/grid.tcl $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,grid,4_grid)

$(LAYOUT_DIR)/5_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_DIR)/4_grid.odb
	$(call layout_stage,scan_swap,5_scan_swap)

$(LAYOUT_DIR)/6_place.odb: flow/place.tcl $(LAYOUT_DIR)/5_scan_swap.odb
	$(call layout_stage,place,6_place)

$(LAYOUT_DIR)/7_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/6_place.odb
	$(call layout_stage,scan_stitch,7_scan_stitch)
	cat $(LAYOUT_DIR)/reports/placement.txt

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/7_scan_stitch.odb
	cp $(LAYOUT_DIR)/7_scan_stitch.def $(LAYOUT_DIR)/placed.def
	touch $(LAYOUT_DIR)/placed.v

$(LAYOUT_DIR)/8_cts.odb: flow/cts.tcl $(LAYOUT_DIR)/7_scan_stitch.odb
	$(call layout_stage,cts,8_cts)

# the report stays when the tree misses its limits, the pass mark only when it meets them
$(LAYOUT_DIR)/reports/clock.pass: scripts/clock_report.tcl $(LAYOUT_DIR)/8_cts.odb
	RESULTS=$(LAYOUT_DIR) REPORTS=$(LAYOUT_DIR)/reports THREADS=$(LAYOUT_THREADS) \
	$(PNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_report.log 2>&1; \
	status=$$?; cat $(LAYOUT_DIR)/reports/clock.txt; exit $$status
	touch $@

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def scripts/layout_picture.tcl
	DEF=$(LAYOUT_DIR)/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

$(LAYOUT_DIR)/clock_tree.png: $(LAYOUT_DIR)/8_cts.odb scripts/layout_picture.tcl
	DEF=$(LAYOUT_DIR)/8_cts.def PICTURE=$@ CLOCK_ONLY=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/clock_picture.log 2>&1

.PHONY: place place-stub cts clock-report layout-picture clock-picture floorplan-check floorplan-check-cases

place: $(LAYOUT_DIR)/placed.def

cts: $(LAYOUT_DIR)/8_cts.odb

clock-report: $(LAYOUT_DIR)/reports/clock.pass

layout-picture: $(LAYOUT_DIR)/placed.png

clock-picture: $(LAYOUT_DIR)/clock_tree.png

floorplan-check: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --settings flow/settings.mk

# each case must fail, with its own reason
floorplan-check-cases: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --settings flow/settings.mk \
		--expect-fail tests/cases/floorplan

place-stub:
	$(MAKE) place layout-picture LAYOUT_NETLIST=build/synth-stub/tdp_top.v LAYOUT_DIR=build/layout-stub
