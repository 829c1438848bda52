# the compact derivative tdps: revision E's rtl synthesized afresh and laid out at 65 % utilization, with a macro
# arrangement, pins and clock trunks of its own; each arrangement builds in a folder of its own, whose stamps hash
# the derivative's settings and the arrangement's name
TDPS_ARRANGEMENT ?= a
TDPS_ROOT = build/tdps
TDPS_DIR = $(TDPS_ROOT)/$(TDPS_ARRANGEMENT)
TDPS_SETTINGS = flow/tdps/settings.mk
TDPS_THREADS = 8
# the routed database that is signed off: the layout's, or the last ECO round's once there is one
TDPS_FINAL_DIR ?= $(TDPS_DIR)/eco

# synthesis of revision E's rtl with the flow's settings
TDPS_SYNTH_DIR = $(TDPS_ROOT)/synth
TDPS_NETLIST = $(TDPS_SYNTH_DIR)/$(TOP).v

$(TDPS_ROOT)/stamps/synth.sha: $(REVE_SOURCE)/patched FORCE
	@$(call stamp,$(REVE_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

$(TDPS_NETLIST): $(TDPS_ROOT)/stamps/synth.sha $(SRAM_LIB)
	$(call synthesize,$@,$(TDPS_SYNTH_DIR),$(PARAMETERS),$(REVE_RTL))
	grep -m 1 -A 4 '=== $(TOP) ===' $(TDPS_SYNTH_DIR)/reports/cell_usage_flat.txt

.PHONY: tdps-synth
tdps-synth: $(TDPS_NETLIST)

# the derivative's settings as shell assignments, read after the released ones that make exports
$(TDPS_DIR)/settings.sh: $(TDPS_SETTINGS) flow/tdps.mk
	mkdir -p $(@D)
	{ sed -n 's/^export \([A-Z0-9_]*\) = \(.*\)$$/export \1="\2"/p' $<; \
		echo 'export ARRANGEMENT="$(TDPS_ARRANGEMENT)"'; \
		echo 'export SDC_FILE="$$DERIVATIVE_SDC"'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a stage takes the derivative's own script where there is one, and the released one otherwise
tdps_script = $(firstword $(wildcard flow/tdps/$(1).tcl) flow/$(1).tcl)
TDPS_STAMP_INPUTS = flow/common.tcl flow/eco_edits.tcl flow/tdps/spare_places.py eco/revc/spare_places.py \
	flow/settings.mk $(TDPS_SETTINGS) $(TDPS_DIR)/settings.sh $(SHIFT_SDC_FILE) constraints/tdp_common.sdc \
	eco/r90/constraints/tdp_func.sdc tools/tools.mk

$(TDPS_DIR)/stamps/%.sha: $(TDPS_DIR)/settings.sh FORCE
	@$(call stamp,$(call tdps_script,$*) $(TDPS_STAMP_INPUTS),$(PNR) $(PNR_TREE_OPTIONS) $(TDPS_DIR) $(TDPS_ARRANGEMENT))

# $(call tdps_stage,script,stage)
tdps_stage = mkdir -p $(TDPS_DIR)/logs $(TDPS_DIR)/reports && . ./$(TDPS_DIR)/settings.sh && \
	RESULTS=$(TDPS_DIR) REPORTS=$(TDPS_DIR)/reports NETLIST=$(TDPS_NETLIST) THREADS=$(TDPS_THREADS) \
	SRAM_LEF=$(SRAM_LAYOUT_LEF) TREE_OPTIONS='$(PNR_TREE_OPTIONS)' \
	$(PNR) $(call tdps_script,$(1)) > $(TDPS_DIR)/logs/$(2).log 2>&1 || { tail -30 $(TDPS_DIR)/logs/$(2).log; exit 1; }

$(TDPS_DIR)/%.odb: THREADS = $(TDPS_THREADS)
$(TDPS_DIR)/reports/%: THREADS = $(TDPS_THREADS)

$(TDPS_DIR)/1_floorplan.odb: $(TDPS_DIR)/stamps/floorplan.sha $(TDPS_NETLIST) $(SRAM_LIB_KIT) $(SRAM_LAYOUT_LEF) | $(SRAM_LIB)
	$(call tdps_stage,floorplan,1_floorplan)
	cat $(TDPS_DIR)/reports/floorplan.txt

$(TDPS_DIR)/2_macros.odb: $(TDPS_DIR)/stamps/macros.sha $(TDPS_DIR)/1_floorplan.odb
	$(call tdps_stage,macros,2_macros)
	cat $(TDPS_DIR)/reports/macros.txt

$(TDPS_DIR)/3_pins.odb: $(TDPS_DIR)/stamps/pins.sha $(TDPS_DIR)/2_macros.odb
	$(call tdps_stage,pins,3_pins)

$(TDPS_DIR)/4_grid.odb: $(TDPS_DIR)/stamps/grid.sha $(TDPS_DIR)/3_pins.odb
	$(call tdps_stage,grid,4_grid)

$(TDPS_DIR)/5_scan_swap.odb: $(TDPS_DIR)/stamps/scan_swap.sha $(TDPS_DIR)/4_grid.odb
	$(call tdps_stage,scan_swap,5_scan_swap)

$(TDPS_DIR)/6_place.odb: $(TDPS_DIR)/stamps/place.sha $(TDPS_DIR)/5_scan_swap.odb
	$(call tdps_stage,place,6_place)

$(TDPS_DIR)/7_scan_stitch.odb: $(TDPS_DIR)/stamps/scan_stitch.sha $(TDPS_DIR)/6_place.odb
	$(call tdps_stage,scan_stitch,7_scan_stitch)
	cat $(TDPS_DIR)/reports/placement.txt

$(TDPS_DIR)/placed.def: $(TDPS_DIR)/7_scan_stitch.odb
	cp $(TDPS_DIR)/7_scan_stitch.def $@

$(TDPS_DIR)/8_cts.odb: $(TDPS_DIR)/stamps/cts.sha $(TDPS_DIR)/7_scan_stitch.odb
	$(call tdps_stage,cts,8_cts)

$(TDPS_DIR)/9_repair.odb: $(TDPS_DIR)/stamps/repair.sha $(TDPS_DIR)/8_cts.odb
	$(call tdps_stage,repair,9_repair)
	cat $(TDPS_DIR)/reports/repair_timing.txt

$(TDPS_DIR)/10_shift_repair.odb: $(TDPS_DIR)/stamps/shift_repair.sha $(TDPS_DIR)/9_repair.odb
	$(call tdps_stage,shift_repair,10_shift_repair)
	cat $(TDPS_DIR)/reports/shift_repair_timing.txt

$(TDPS_DIR)/11_global_route.odb: $(TDPS_DIR)/stamps/global_route.sha $(TDPS_DIR)/10_shift_repair.odb
	$(call tdps_stage,global_route,11_global_route)
	cat $(TDPS_DIR)/reports/global_route.txt $(TDPS_DIR)/reports/global_route_timing.txt

$(TDPS_DIR)/12_detailed_route.odb: $(TDPS_DIR)/stamps/detailed_route.sha $(TDPS_DIR)/11_global_route.odb
	$(call tdps_stage,detailed_route,12_detailed_route)
	cat $(TDPS_DIR)/reports/detailed_route.txt

$(TDPS_DIR)/13_clock_balance.odb: $(TDPS_DIR)/stamps/clock_balance.sha $(TDPS_DIR)/12_detailed_route.odb
	$(call tdps_stage,clock_balance,13_clock_balance)
	cat $(TDPS_DIR)/reports/clock_balance.txt $(TDPS_DIR)/reports/detailed_route.txt

$(TDPS_DIR)/final.odb $(TDPS_DIR)/final.def $(TDPS_DIR)/final.v &: $(TDPS_DIR)/stamps/finish.sha $(TDPS_DIR)/13_clock_balance.odb
	$(call tdps_stage,finish,14_finish)
	cat $(TDPS_DIR)/reports/final.txt $(TDPS_DIR)/reports/final_timing.txt

$(TDPS_DIR)/reports/final_shift_timing.txt: $(TDPS_DIR)/stamps/shift_timing.sha $(TDPS_DIR)/final.odb
	$(call tdps_stage,shift_timing,15_shift_timing)

$(TDPS_DIR)/final.gds: flow/stream.py $(TDPS_DIR)/final.def $(SRAM_LAYOUT_LEF)
	$(call stream_gds,$(TDPS_DIR)/final.def,$@,$(TDPS_DIR)/logs/stream.log)
	tail -4 $(TDPS_DIR)/logs/stream.log

# a routed layout judged on sign-off's parasitics at 11.1 ns, the layout flow's and the ECO's. The ECO round repairs
# on the flow's own extraction, as the rounds of revisions B to E do: it takes a run's parasitics only where the run
# read the GDS, which this run leaves out, so that a judging run never changes what the round builds.
# $(call tdps_judge,layout folder)
tdps_judge = rm -rf $(1)/signoff-judge && \
	{ signoff run signoff/tdps_90.toml -D layout=$(1) --only parasitics,slack,clocks,electrical -j 4 \
		--out $(1)/signoff-judge > $(1)/signoff-judge.log 2>&1 || true; } && \
	grep -h '^PASS\|^FAIL\|^ *fail\|^SIGNOFF' $(1)/signoff-judge.log && test -f $(1)/signoff-judge/report.json

# the tree by lane on the judged parasitics; the report stays when the tree misses its limits
# $(call tdps_judged_clock,layout folder)
tdps_judged_clock = mkdir -p $(1)/signoff-judge/reports $(TDPS_DIR)/logs && \
	{ . ./$(TDPS_DIR)/settings.sh && FAR_LANES="$$(eval echo \$$FAR_LANES_$$(echo $(TDPS_ARRANGEMENT) | tr a-z A-Z))" \
	RESULTS=$(1) REPORTS=$(1)/signoff-judge/reports THREADS=$(TDPS_THREADS) SDC_FILE=eco/r90/constraints/tdp_func.sdc \
	CLOCK_SPEF=$(1)/signoff-judge/parasitics/ss_100C_1v60.spef \
	$(PNR) scripts/clock_report.tcl > $(1)/signoff-judge/clock_report.log 2>&1 || true; } && \
	cat $(1)/signoff-judge/reports/clock_routed.txt

TDPS_JUDGE = $(TDPS_DIR)/signoff-judge
TDPS_FINAL_JUDGE = $(TDPS_FINAL_DIR)/signoff-judge

$(TDPS_JUDGE)/report.json: $(TDPS_DIR)/final.def $(TDPS_DIR)/final.gds
	$(call tdps_judge,$(TDPS_DIR))

$(TDPS_JUDGE)/clock_corners.txt: scripts/clock_corner.tcl $(TDPS_JUDGE)/report.json
	$(call clock_corners,$(TDPS_DIR),$(TDPS_JUDGE)/parasitics)

$(TDPS_JUDGE)/reports/clock_routed.txt: scripts/clock_report.tcl $(TDPS_JUDGE)/report.json
	$(call tdps_judged_clock,$(TDPS_DIR))

ifneq ($(TDPS_FINAL_DIR),$(TDPS_DIR))
$(TDPS_FINAL_JUDGE)/report.json: $(TDPS_FINAL_DIR)/final.def $(TDPS_FINAL_DIR)/final.gds
	$(call tdps_judge,$(TDPS_FINAL_DIR))

$(TDPS_FINAL_JUDGE)/clock_corners.txt: scripts/clock_corner.tcl $(TDPS_FINAL_JUDGE)/report.json
	$(call clock_corners,$(TDPS_FINAL_DIR),$(TDPS_FINAL_JUDGE)/parasitics)

$(TDPS_FINAL_JUDGE)/reports/clock_routed.txt: scripts/clock_report.tcl $(TDPS_FINAL_JUDGE)/report.json
	$(call tdps_judged_clock,$(TDPS_FINAL_DIR))
endif

.PHONY: tdps-judge tdps-judge-final
tdps-judge: $(TDPS_JUDGE)/report.json $(TDPS_JUDGE)/clock_corners.txt $(TDPS_JUDGE)/reports/clock_routed.txt
tdps-judge-final: $(TDPS_FINAL_JUDGE)/report.json $(TDPS_FINAL_JUDGE)/clock_corners.txt $(TDPS_FINAL_JUDGE)/reports/clock_routed.txt

# the timing ECO on the routed layout, as a revision of the ECO flow with its rounds in eco/tdps
eco_rounds_tdps = eco/tdps
eco_dir_tdps = $(TDPS_DIR)/eco
eco_configs_tdps = signoff/tdps_80.toml signoff/tdps_83.toml signoff/tdps_90.toml
eco_start_tdps = $(TDPS_DIR)/final.odb
eco_sdc_tdps = eco/r90/constraints/tdp_func.sdc

# the trial tree on wires estimated from placement, and the routed tree on the flow's extraction
$(TDPS_DIR)/reports/clock.pass: scripts/clock_report.tcl $(TDPS_DIR)/8_cts.odb
	. ./$(TDPS_DIR)/settings.sh && FAR_LANES="$$(eval echo \$$FAR_LANES_$$(echo $(TDPS_ARRANGEMENT) | tr a-z A-Z))" \
	RESULTS=$(TDPS_DIR) REPORTS=$(TDPS_DIR)/reports THREADS=$(TDPS_THREADS) \
	$(PNR) scripts/clock_report.tcl > $(TDPS_DIR)/logs/clock_report.log 2>&1; \
	status=$$?; cat $(TDPS_DIR)/reports/clock.txt; exit $$status
	touch $@

# pictures of the placed and routed layout, and the congestion map of global routing
$(TDPS_DIR)/placed.png: $(TDPS_DIR)/placed.def scripts/layout_picture.tcl
	DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(TDPS_DIR)/logs/picture.log 2>&1

.PHONY: tdps-place tdps-cts tdps-clock-report tdps-global-route tdps-route tdps-layout tdps-gds tdps-picture
tdps-place: $(TDPS_DIR)/placed.def
tdps-cts: $(TDPS_DIR)/8_cts.odb
tdps-clock-report: $(TDPS_DIR)/reports/clock.pass
tdps-global-route: $(TDPS_DIR)/11_global_route.odb
tdps-route: $(TDPS_DIR)/12_detailed_route.odb
tdps-layout: $(TDPS_DIR)/final.def $(TDPS_DIR)/reports/final_shift_timing.txt
tdps-gds: $(TDPS_DIR)/final.gds $(TDPS_DIR)/reports/final_shift_timing.txt
tdps-picture: $(TDPS_DIR)/placed.png

# the placed netlist against revision E's rtl, and sign-off's early check of the placed layout, as CI runs them
$(TDPS_DIR)/eqcheck/placed.pass: RTL := $(REVE_RTL)
$(TDPS_DIR)/eqcheck/placed.pass: $(TDPS_DIR)/placed.def $(REVE_DIR)/stamps/rtl.sha $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(TDPS_SYNTH_DIR)/stages || { echo "no synthesis stages in $(TDPS_SYNTH_DIR)"; exit 1; }
	mkdir -p $(@D)
	$(call prove,$(TDPS_DIR)/eqcheck/placed,$(TDPS_DIR)/placed.v,$(TDPS_SYNTH_DIR)/stages)
	grep -h '^proof:' $(TDPS_DIR)/eqcheck/placed.log
	touch $@

.PHONY: tdps-eqcheck-placed tdps-early tdps-ci
tdps-eqcheck-placed: $(TDPS_DIR)/eqcheck/placed.pass

tdps-early: $(TDPS_DIR)/placed.def
	signoff run signoff/tdps_90.toml --early $(TDPS_DIR)/placed.def --out build/signoff/tdps_90-early

# the derivative in CI: synthesis, the flow through global placement with its floorplan check and cases, the placed
# netlist's proof and sign-off's early check
tdps-ci:
	$(MAKE) tdps-synth
	$(MAKE) tdps-place
	$(MAKE) tdps-floorplan-check
	$(MAKE) tdps-floorplan-check-cases
	$(MAKE) tdps-eqcheck-placed
	$(MAKE) tdps-early

-include flow/tdps_pictures.mk
-include flow/tdps_checks.mk
-include flow/tdps_dft.mk


# the derivative from an empty build folder, as the last part of make signoff: the layout, the timing ECO with the
# judging run that its round 2 reads, the derivative's own checks, its three sign-off runs two at a time, and then the
# patterns and their replay, which never share the machine with a sign-off run
TDPS_CHECKS = tdps-floorplan-check tdps-floorplan-check-cases tdps-scan-shift tdps-scan-shift-cases tdps-xcheck \
	tdps-eqcheck tdps-version-proofs tdps-version-cases tdps-spare-reach tdps-spare-reach-cases tdps-spare-map \
	'eco-clock-corners ECO_REVISION=tdps'
TDPS_AFTER_RUNS = tdps-patterns tdps-patterns-cases tdps-patterns-replay tdps-patterns-replay-cases
TDPS_SUMMARY = $(SUMMARY_DIR)/tdps.txt

.PHONY: signoff-tdps
signoff-tdps:
	@mkdir -p $(SUMMARY_DIR); rm -f $(TDPS_SUMMARY)
	+@for step in tdps-synth tdps-gds 'eco ECO_REVISION=tdps'; do $(call part_step,$(TDPS_SUMMARY),$$step); done
	$(call part_runs,$(TDPS_SUMMARY),$(call eco_runs,tdps))
	+@for check in $(TDPS_CHECKS) $(TDPS_AFTER_RUNS); do $(call part_step,$(TDPS_SUMMARY),$$check); done
	@$(call part_end,$(TDPS_SUMMARY))
