include flow/settings.mk

LAYOUT_NETLIST ?= build/synth/tdp_top.v
LAYOUT_DIR ?= build/layout
LAYOUT_THREADS = 8

# the layout reads a copy of the macro view with a gate area on every input pin, since the kit's view has no antenna figures
SRAM_LAYOUT_LEF = build/kit/$(SRAM)_antenna.lef

$(SRAM_LAYOUT_LEF): $(SRAM_LEF) flow/settings.mk
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA $(MACRO_GATE_AREA) ;' $< > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a stage redoes when the content of its script, the shared scripts, settings or constraints changes, not their dates
LAYOUT_STAMP_INPUTS = flow/common.tcl flow/settings.mk $(SDC_FILE) $(SHIFT_SDC_FILE) constraints/tdp_common.sdc tools/tools.mk

$(STAMPS)/layout-%.sha: FORCE
	@$(call stamp,flow/$*.tcl $(LAYOUT_STAMP_INPUTS),$(PNR))

# $(call layout_stage,script,stage)
layout_stage = mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports && \
	RESULTS=$(LAYOUT_DIR) REPORTS=$(LAYOUT_DIR)/reports NETLIST=$(LAYOUT_NETLIST) THREADS=$(LAYOUT_THREADS) \
	SRAM_LEF=$(SRAM_LAYOUT_LEF) \
	$(PNR) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }

$(LAYOUT_DIR)/%.odb $(LAYOUT_DIR)/reports/%.pass: THREADS = $(LAYOUT_THREADS)

# the run-time macro view is rewritten on every call, so only its source dates the floorplan
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/layout-floorplan.sha $(LAYOUT_NETLIST) $(SRAM_LIB_KIT) $(SRAM_LAYOUT_LEF) | $(SRAM_LIB)
	$(call layout_stage,floorplan,1_floorplan)
	cat $(LAYOUT_DIR)/reports/floorplan.txt

$(LAYOUT_DIR)/2_macros.odb: $(STAMPS)/layout-macros.sha $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,macros,2_macros)

$(LAYOUT_DIR)/3_pins.odb: $(STAMPS)/layout-pins.sha $(LAYOUT_DIR)/2_macros.odb
	$(call layout_stage,pins,3_pins)

$(LAYOUT_DIR)/4_grid.odb: $(STAMPS)/layout-grid.sha $(LAYOUT_DIR)/3_pins.odb
	$(call layout_stage,grid,4_grid)

$(LAYOUT_DIR)/5_scan_swap.odb: $(STAMPS)/layout-scan_swap.sha $(LAYOUT_DIR)/4_grid.odb
	$(call layout_stage,scan_swap,5_scan_swap)

$(LAYOUT_DIR)/6_place.odb: $(STAMPS)/layout-place.sha $(LAYOUT_DIR)/5_scan_swap.odb
	$(call layout_stage,place,6_place)

$(LAYOUT_DIR)/7_scan_stitch.odb: $(STAMPS)/layout-scan_stitch.sha $(LAYOUT_DIR)/6_place.odb
	$(call layout_stage,scan_stitch,7_scan_stitch)
	cat $(LAYOUT_DIR)/reports/placement.txt

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/7_scan_stitch.odb
	cp $(LAYOUT_DIR)/7_scan_stitch.def $(LAYOUT_DIR)/placed.def
	touch $(LAYOUT_DIR)/placed.v

$(LAYOUT_DIR)/8_cts.odb: $(STAMPS)/layout-cts.sha $(LAYOUT_DIR)/7_scan_stitch.odb
	$(call layout_stage,cts,8_cts)

$(LAYOUT_DIR)/9_repair.odb: $(STAMPS)/layout-repair.sha $(LAYOUT_DIR)/8_cts.odb
	$(call layout_stage,repair,9_repair)
	cat $(LAYOUT_DIR)/reports/repair_timing.txt

$(LAYOUT_DIR)/10_shift_repair.odb: $(STAMPS)/layout-shift_repair.sha $(LAYOUT_DIR)/9_repair.odb
	$(call layout_stage,shift_repair,10_shift_repair)
	cat $(LAYOUT_DIR)/reports/shift_repair_timing.txt

$(LAYOUT_DIR)/11_global_route.odb: $(STAMPS)/layout-global_route.sha $(LAYOUT_DIR)/10_shift_repair.odb
	$(call layout_stage,global_route,11_global_route)
	cat $(LAYOUT_DIR)/reports/global_route.txt $(LAYOUT_DIR)/reports/global_route_timing.txt

$(LAYOUT_DIR)/12_detailed_route.odb: $(STAMPS)/layout-detailed_route.sha $(LAYOUT_DIR)/11_global_route.odb
	$(call layout_stage,detailed_route,12_detailed_route)
	cat $(LAYOUT_DIR)/reports/detailed_route.txt

$(LAYOUT_DIR)/13_clock_balance.odb: $(STAMPS)/layout-clock_balance.sha $(LAYOUT_DIR)/12_detailed_route.odb
	$(call layout_stage,clock_balance,13_clock_balance)
	cat $(LAYOUT_DIR)/reports/clock_balance.txt $(LAYOUT_DIR)/reports/detailed_route.txt

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(STAMPS)/layout-finish.sha $(LAYOUT_DIR)/13_clock_balance.odb
	$(call layout_stage,finish,14_finish)
	cat $(LAYOUT_DIR)/reports/final.txt $(LAYOUT_DIR)/reports/final_timing.txt

$(LAYOUT_DIR)/reports/final_shift_timing.txt: $(STAMPS)/layout-shift_timing.sha $(LAYOUT_DIR)/final.odb
	$(call layout_stage,shift_timing,15_shift_timing)

# a DEF streamed to GDS with the kit's cell layouts and the macro's, for every layout of the project:
# $(call stream_gds,def,gds,log)
STREAM_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LAYOUT_LEF)
STREAM_LAYOUTS = $(CELL_GDS) $(SRAM_GDS)
stream_gds = klayout -zz -r flow/stream.py -rd def_file=$(abspath $(1)) -rd gds_file=$(abspath $(2)) \
	-rd lefs='$(abspath $(STREAM_LEFS))' -rd layouts='$(abspath $(STREAM_LAYOUTS))' \
	-rd technology_file=$(abspath $(PLATFORM_DIR)/sky130hd.lyt) > $(3) 2>&1 || { tail -30 $(3); exit 1; }

$(LAYOUT_DIR)/final.gds: flow/stream.py $(LAYOUT_DIR)/final.def $(SRAM_LAYOUT_LEF)
	$(call stream_gds,$(LAYOUT_DIR)/final.def,$@,$(LAYOUT_DIR)/logs/stream.log)
	tail -4 $(LAYOUT_DIR)/logs/stream.log

# the stream stops on a cell that has no layout: one cell streamed without the cell library's layouts must fail with
# its message, and with them must pass
STREAM_CASE_DIR = build/stream-cases

$(STREAM_CASE_DIR)/cell_without_layout.failed: STREAM_LEFS = $(TECH_LEF) $(CELL_LEF)
$(STREAM_CASE_DIR)/cell_without_layout.failed: STREAM_LAYOUTS =
$(STREAM_CASE_DIR)/cell_without_layout.failed: flow/stream.py tests/cases/stream/one_cell.def
	mkdir -p $(@D)
	if ( $(call stream_gds,tests/cases/stream/one_cell.def,$(@D)/without.gds,$(@D)/without.log) ); then \
		echo "one_cell.def streamed without the cell layouts, but must fail"; exit 1; fi
	grep -F "cells without layout: ['sky130_fd_sc_hd__inv_1']" $(@D)/without.log
	test ! -f $(@D)/without.gds
	touch $@

$(STREAM_CASE_DIR)/cell_with_layout.passed: STREAM_LEFS = $(TECH_LEF) $(CELL_LEF)
$(STREAM_CASE_DIR)/cell_with_layout.passed: STREAM_LAYOUTS = $(CELL_GDS)
$(STREAM_CASE_DIR)/cell_with_layout.passed: flow/stream.py tests/cases/stream/one_cell.def
	mkdir -p $(@D)
	$(call stream_gds,tests/cases/stream/one_cell.def,$(@D)/with.gds,$(@D)/with.log)
	grep -F "1 instances, 0 empty cells" $(@D)/with.log
	touch $@

stream-cases: $(STREAM_CASE_DIR)/cell_without_layout.failed $(STREAM_CASE_DIR)/cell_with_layout.passed

# the report stays when the tree misses its limits, the pass mark only when it meets them
$(LAYOUT_DIR)/reports/clock.pass: scripts/clock_report.tcl $(LAYOUT_DIR)/8_cts.odb
	RESULTS=$(LAYOUT_DIR) REPORTS=$(LAYOUT_DIR)/reports THREADS=$(LAYOUT_THREADS) \
	$(PNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_report.log 2>&1; \
	status=$$?; cat $(LAYOUT_DIR)/reports/clock.txt; exit $$status
	touch $@

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/placed.def scripts/layout_picture.tcl
	DEF=$(LAYOUT_DIR)/placed.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

$(LAYOUT_DIR)/reports/clock_routed.pass: scripts/clock_report.tcl $(LAYOUT_DIR)/final.odb
	RESULTS=$(LAYOUT_DIR) REPORTS=$(LAYOUT_DIR)/reports THREADS=$(LAYOUT_THREADS) CLOCK_SPEF=$(LAYOUT_DIR)/final_slow.spef \
	$(PNR) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_routed.log 2>&1; \
	status=$$?; cat $(LAYOUT_DIR)/reports/clock_routed.txt; exit $$status
	touch $@

$(LAYOUT_DIR)/reports/clock_paths.txt: scripts/clock_paths.tcl $(LAYOUT_DIR)/final.odb
	RESULTS=$(LAYOUT_DIR) REPORTS=$(LAYOUT_DIR)/reports THREADS=$(LAYOUT_THREADS) CLOCK_SPEF=$(LAYOUT_DIR)/final_slow.spef \
	$(PNR) scripts/clock_paths.tcl > $(LAYOUT_DIR)/logs/clock_paths.log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/clock_paths.log; exit 1; }
	cat $@

# insertion delay and skew at every corner for the integration notes, on the parasitics that sign-off extracted
CLOCK_CORNER_SPEF ?= build/signoff/tdp/parasitics
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# $(call clock_corners,layout folder,parasitics folder)
clock_corners = mkdir -p $(1)/logs && printf '%-14s %-8s %6s %9s %9s %8s\n' corner clock pins 'least ns' 'most ns' 'skew ns' > $@.new && \
	for corner in $(CLOCK_CORNERS); do \
		test -f $(2)/$$corner.spef || { echo "no parasitics for $$corner in $(2)"; exit 1; }; \
		RESULTS=$(1) REPORT=$@.new CORNER=$$corner CORNER_SPEF=$(2)/$$corner.spef \
		CORNER_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
		$(PNR) scripts/clock_corner.tcl > $(1)/logs/clock_corner_$$corner.log 2>&1 || exit 1; \
	done && mv $@.new $@ && cat $@

$(LAYOUT_DIR)/reports/clock_corners.txt: scripts/clock_corner.tcl $(LAYOUT_DIR)/final.odb
	$(call clock_corners,$(LAYOUT_DIR),$(CLOCK_CORNER_SPEF))

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/routed_picture.log 2>&1

$(LAYOUT_DIR)/clock_tree.png: $(LAYOUT_DIR)/8_cts.odb scripts/layout_picture.tcl
	DEF=$(LAYOUT_DIR)/8_cts.def PICTURE=$@ CLOCK_ONLY=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/clock_picture.log 2>&1

.PHONY: place place-stub cts repair route layout gds clock-report clock-report-routed clock-paths clock-corners layout-picture routed-picture clock-picture \
	floorplan-check floorplan-check-cases

place: $(LAYOUT_DIR)/placed.def

cts: $(LAYOUT_DIR)/8_cts.odb

repair: $(LAYOUT_DIR)/9_repair.odb

route: $(LAYOUT_DIR)/12_detailed_route.odb

layout: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/reports/final_shift_timing.txt

gds: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/reports/final_shift_timing.txt

clock-report: $(LAYOUT_DIR)/reports/clock.pass

clock-report-routed: $(LAYOUT_DIR)/reports/clock_routed.pass

clock-paths: $(LAYOUT_DIR)/reports/clock_paths.txt

clock-corners: $(LAYOUT_DIR)/reports/clock_corners.txt

layout-picture: $(LAYOUT_DIR)/placed.png

routed-picture: $(LAYOUT_DIR)/routed.png

clock-picture: $(LAYOUT_DIR)/clock_tree.png

floorplan-check: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --settings flow/settings.mk

# each case must fail, with its own reason
floorplan-check-cases: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --settings flow/settings.mk \
		--expect-fail tests/cases/floorplan

place-stub:
	$(MAKE) place layout-picture LAYOUT_NETLIST=build/synth-stub/tdp_top.v LAYOUT_DIR=build/layout-stub

include flow/views.mk
