# revisions by timing ECO on the routed database of this flow, each a chain of rounds of its own: r83 (83.3 MHz, round
# files in eco/) and r90 (90 MHz, in eco/r90/)
ECO_REVISION ?= r83
eco_rounds_r83 = eco
eco_dir_r83 = build/eco
eco_config_r83 = signoff/tdp_eco.toml
eco_rounds_r90 = eco/r90
eco_dir_r90 = build/eco90
eco_config_r90 = signoff/tdp_90.toml
ifeq ($(eco_rounds_$(ECO_REVISION)),)
$(error no ECO revision $(ECO_REVISION))
endif

ECO_ROUND_DIR = $(eco_rounds_$(ECO_REVISION))
ECO_DIR ?= $(eco_dir_$(ECO_REVISION))
ECO_START ?= $(LAYOUT_DIR)/final.odb
ECO_SDC = $(ECO_ROUND_DIR)/constraints/tdp_func.sdc
ECO_CONFIG = $(eco_config_$(ECO_REVISION))
ECO_SIGNOFF_DIR = $(ECO_DIR)/signoff
ECO_FROZEN_DEF = $(basename $(ECO_START)).def
ECO_THREADS = 4
ECO_ANTENNA_PASSES = 3
# standard cells added, resized, moved or removed over all rounds, in percent of the start's
ECO_CELL_LIMIT = 4

$(ECO_DIR)/%: THREADS = $(ECO_THREADS)

# rounds are the files roundN.mk of the revision's folder, numbered from 1, each on the result of the round before
ECO_ROUNDS := $(patsubst $(ECO_ROUND_DIR)/round%.mk,%,$(shell ls $(ECO_ROUND_DIR)/round*.mk 2>/dev/null | sort -V))
ifneq ($(ECO_ROUNDS),$(shell seq $(words $(ECO_ROUNDS))))
$(error eco rounds are not numbered 1 to $(words $(ECO_ROUNDS)): $(ECO_ROUNDS))
endif
ECO_LAST = $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))

# sign-off's parasitics where a sign-off run judged the round's start, then the flow's own beside the start
# $(call eco_parasitics,start,sign-off corner,flow corner)
eco_parasitics = $(shell python3 scripts/judged_parasitics.py --def $(basename $(1)).def --corner $(2) \
	build/signoff/$(LEVEL) $(ECO_SIGNOFF_DIR)) $(basename $(1))_$(3).spef

# $(call eco_timing,folder,mode,constraints)
eco_timing = RESULTS=$(1) REPORTS=$(1)/reports MODE=$(2) SDC_FILE=$(3) THREADS=$(ECO_THREADS) \
	$(PNR) flow/eco_timing.tcl > $(1)/logs/timing_$(2).log 2>&1 || { tail -30 $(1)/logs/timing_$(2).log; exit 1; }

# a round's inputs: its file, its start (the frozen database for round 1) and the changes of the rounds before
define eco_round_inputs
ROUND_SDC := $(ECO_SDC)
ROUND_EDITS :=
ROUND_SETUP_MARGIN := $(SETUP_MARGIN)
ROUND_HOLD_MARGIN := $(HOLD_MARGIN)
include $(ECO_ROUND_DIR)/round$(1).mk
ROUND_START := $(if $(filter 1,$(1)),$(ECO_START),$(ECO_DIR)/round$(word $(1),0 $(ECO_ROUNDS))/final.odb)
ROUND_EARLIER := $(foreach earlier,$(wordlist 2,$(1),0 $(ECO_ROUNDS)),$(ECO_DIR)/round$(earlier)/reports/changes.txt)
endef

# the frozen database is no target here, since no rule of the revision may rebuild it, so its content is stamped, and
# so are the parasitics that the round may start from
ROUND_SCRIPTS = flow/eco.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl flow/common.tcl flow/settings.mk \
	scripts/check_eco.py scripts/check_floorplan.py scripts/judged_parasitics.py

define eco_round
$(ECO_DIR)/stamps/round$(1).sha: $(filter-out $(ECO_START),$(ROUND_START)) FORCE
	@test -f $(ROUND_START) || { echo "no start database $(ROUND_START)"; exit 1; }
	@$$(call stamp,$(ROUND_START) $(ROUND_SCRIPTS) $(ECO_ROUND_DIR)/round$(1).mk $(ROUND_SDC) \
		constraints/tdp_common.sdc $(ROUND_EDITS),$(PNR) $(PNR_ECO_SETUP_OPTIONS) $(PNR_ECO_HOLD_OPTIONS) \
		$(ROUND_SETUP_MARGIN) $(ROUND_HOLD_MARGIN) $(ECO_CELL_LIMIT) $$(wildcard $$(call eco_parasitics,$(ROUND_START),ss_100C_1v60,slow)))

# edits, legalized around the cells that stay; a round that changes nothing writes its final database here
$(ECO_DIR)/round$(1)/reports/eco.txt: $(ECO_DIR)/stamps/round$(1).sha
	mkdir -p $(ECO_DIR)/round$(1)/logs $(ECO_DIR)/round$(1)/reports
	RESULTS=$(ECO_DIR)/round$(1) REPORTS=$(ECO_DIR)/round$(1)/reports THREADS=$(ECO_THREADS) \
	ECO_START=$(ROUND_START) SDC_FILE=$(ROUND_SDC) ECO_EDITS=$(strip $(ROUND_EDITS)) SETUP_MARGIN=$(ROUND_SETUP_MARGIN) HOLD_MARGIN=$(ROUND_HOLD_MARGIN) \
	ECO_SETUP_OPTIONS='$(PNR_ECO_SETUP_OPTIONS)' ECO_HOLD_OPTIONS='$(PNR_ECO_HOLD_OPTIONS)' \
	ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_EARLIER='$(ROUND_EARLIER)' \
	ECO_SPEF_SLOW='$$(call eco_parasitics,$(ROUND_START),ss_100C_1v60,slow)' \
	ECO_SPEF_FAST='$$(call eco_parasitics,$(ROUND_START),ff_n40C_1v95,fast)' \
	$$(PNR) flow/eco.tcl > $(ECO_DIR)/round$(1)/logs/eco.log 2>&1 || { tail -30 $(ECO_DIR)/round$(1)/logs/eco.log; exit 1; }

# the changed nets alone, with every other wire held
$(ECO_DIR)/round$(1)/reports/route.txt: $(ECO_DIR)/round$(1)/reports/eco.txt
	if test -f $(ECO_DIR)/round$(1)/edited.def; then \
		RESULTS=$(ECO_DIR)/round$(1) REPORTS=$(ECO_DIR)/round$(1)/reports THREADS=$(ECO_THREADS) SRAM_LEF=$(SRAM_LAYOUT_LEF) \
		$$(PNR) flow/eco_route.tcl > $(ECO_DIR)/round$(1)/logs/route.log 2>&1 || { tail -30 $(ECO_DIR)/round$(1)/logs/route.log; exit 1; }; \
	else \
		echo "routing: not run, no change" > $$@; \
	fi

# the routed nets spliced into the edited layout, which the frozen-database check then compares with the start, its
# clock wiring included
$(ECO_DIR)/round$(1)/final.odb $(ECO_DIR)/round$(1)/final.def $(ECO_DIR)/round$(1)/final.v &: $(ECO_DIR)/round$(1)/reports/route.txt
	if test -f $(ECO_DIR)/round$(1)/edited.def; then \
		python3 flow/eco_splice.py --edited $(ECO_DIR)/round$(1)/edited.def --routed $(ECO_DIR)/round$(1)/routed.def \
			--nets $(ECO_DIR)/round$(1)/routed_nets.txt --output $(ECO_DIR)/round$(1)/final.def && \
		RESULTS=$(ECO_DIR)/round$(1) REPORTS=$(ECO_DIR)/round$(1)/reports THREADS=$(ECO_THREADS) SRAM_LEF=$(SRAM_LAYOUT_LEF) \
		$$(PNR) flow/eco_finish.tcl > $(ECO_DIR)/round$(1)/logs/finish.log 2>&1 || { tail -30 $(ECO_DIR)/round$(1)/logs/finish.log; exit 1; }; \
	else \
		touch $(ECO_DIR)/round$(1)/final.odb $(ECO_DIR)/round$(1)/final.def $(ECO_DIR)/round$(1)/final.v; \
	fi
	python3 scripts/check_eco.py --start $(ECO_FROZEN_DEF) --final $(ECO_DIR)/round$(1)/final.def \
		--settings flow/settings.mk --limit $(ECO_CELL_LIMIT) > $(ECO_DIR)/round$(1)/reports/frozen.txt; \
	status=$$$$?; cat $(ECO_DIR)/round$(1)/reports/frozen.txt; exit $$$$status

$(ECO_DIR)/round$(1)/reports/timing_func.txt: flow/eco_timing.tcl $(ECO_DIR)/round$(1)/final.odb
	$(call eco_timing,$(ECO_DIR)/round$(1),func,$(ROUND_SDC))

$(ECO_DIR)/round$(1)/reports/timing_shift.txt: flow/eco_timing.tcl $(SHIFT_SDC_FILE) $(ECO_DIR)/round$(1)/final.odb
	$(call eco_timing,$(ECO_DIR)/round$(1),shift,$(SHIFT_SDC_FILE))

# the round's own routed netlist against the frozen rtl
$(ECO_DIR)/round$(1)/eqcheck/final.pass: $(ECO_DIR)/round$(1)/final.v $(RTL) $(EQUIV_SCRIPT) tools/tools.mk
	@test -f $(SRAM_LIB) -a -d $(SYNTH_DIR)/stages || { echo "no synthesis of the frozen rtl in $(SYNTH_DIR): make synth first"; exit 1; }
	mkdir -p $(ECO_DIR)/round$(1)/eqcheck
	$(call prove,$(ECO_DIR)/round$(1)/eqcheck/final,$(ECO_DIR)/round$(1)/final.v,$(SYNTH_DIR)/stages)
	grep -h '^proof:' $(ECO_DIR)/round$(1)/eqcheck/final.log > $$@

$(ECO_DIR)/round$(1)/round.txt: $(ECO_DIR)/round$(1)/reports/timing_func.txt $(ECO_DIR)/round$(1)/reports/timing_shift.txt \
		$(ECO_DIR)/round$(1)/eqcheck/final.pass
	{ echo "round $(1)"; cat $(ECO_DIR)/round$(1)/reports/eco.txt $(ECO_DIR)/round$(1)/reports/route.txt \
		$(ECO_DIR)/round$(1)/reports/frozen.txt $$^; } > $$@
	cat $$@
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round_inputs,$(round)))$(eval $(call eco_round,$(round))))

# the revision
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef &: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/round.txt)
	cat $^ > $(ECO_DIR)/rounds.txt
	cp $(ECO_LAST)/final.odb $(ECO_LAST)/final.def $(ECO_LAST)/final.v $(ECO_LAST)/final_slow.spef $(ECO_LAST)/final_fast.spef $(ECO_DIR)/

$(ECO_DIR)/final.gds: flow/stream.py $(ECO_DIR)/final.def
	@test -f $(SRAM_LAYOUT_LEF) || { echo "no macro view $(SRAM_LAYOUT_LEF): make gds first"; exit 1; }
	mkdir -p $(ECO_DIR)/logs
	klayout -zz -r flow/stream.py -rd def_file=$(abspath $(ECO_DIR)/final.def) -rd gds_file=$(abspath $@) \
		-rd lefs='$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LAYOUT_LEF))' -rd layouts='$(abspath $(CELL_GDS) $(SRAM_GDS))' \
		-rd technology_file=$(abspath $(PLATFORM_DIR)/sky130hd.lyt) > $(ECO_DIR)/logs/stream.log 2>&1 || { tail -30 $(ECO_DIR)/logs/stream.log; exit 1; }
	tail -4 $(ECO_DIR)/logs/stream.log

# equivalence with the frozen rtl, as for the placed netlist
$(ECO_DIR)/eqcheck/final.pass: $(ECO_DIR)/final.v $(RTL) $(EQUIV_SCRIPT) tools/tools.mk
	@test -f $(SRAM_LIB) -a -d $(SYNTH_DIR)/stages || { echo "no synthesis of the frozen rtl in $(SYNTH_DIR): make synth first"; exit 1; }
	mkdir -p $(ECO_DIR)/eqcheck
	$(call prove,$(ECO_DIR)/eqcheck/final,$(ECO_DIR)/final.v,$(SYNTH_DIR)/stages)
	grep -h '^proof:' $(ECO_DIR)/eqcheck/final.log
	touch $@

# what the sign-off's frozen check does not compare
ECO_FROZEN_CHECK = python3 scripts/check_eco.py --start $(ECO_FROZEN_DEF) --final $(ECO_DIR)/final.def \
	--settings flow/settings.mk --limit $(ECO_CELL_LIMIT)

$(ECO_DIR)/reports/clock_routed.pass: scripts/clock_report.tcl $(ECO_DIR)/final.odb $(ECO_DIR)/final_slow.spef
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	RESULTS=$(ECO_DIR) REPORTS=$(ECO_DIR)/reports THREADS=$(ECO_THREADS) CLOCK_SPEF=$(ECO_DIR)/final_slow.spef SDC_FILE=$(ECO_SDC) \
	$(PNR) scripts/clock_report.tcl > $(ECO_DIR)/logs/clock_routed.log 2>&1; \
	status=$$?; cat $(ECO_DIR)/reports/clock_routed.txt; exit $$status
	touch $@

.PHONY: eco eqcheck-eco eco-frozen-check eco-frozen-check-cases eco-clock-report signoff-eco

eco: $(ECO_DIR)/final.gds

eqcheck-eco: $(ECO_DIR)/eqcheck/final.pass

eco-frozen-check: $(ECO_DIR)/final.def
	$(ECO_FROZEN_CHECK)

# each case must fail, with its own reason
eco-frozen-check-cases: $(ECO_DIR)/final.def
	$(ECO_FROZEN_CHECK) --expect-fail tests/cases/eco

eco-clock-report: $(ECO_DIR)/reports/clock_routed.pass

# the scan shift and four-state runs work in a folder of the revision's own
ECO_DFT_DIR = $(ECO_DIR)/dft
ECO_SIGNOFF_CHECKS = eco-frozen-check eco-frozen-check-cases eqcheck-eco \
	'scan-shift SCAN_NETLIST=$(ECO_NETLIST) DFT_DIR=$(ECO_DFT_DIR)' \
	'xcheck-netlist XCHECK_NETLIST=$(ECO_NETLIST) DFT_DIR=$(ECO_DFT_DIR)' eco-clock-report
ECO_NETLIST = $(ECO_DIR)/final.v

signoff-eco:
	$(MAKE) eco views-$(ECO_REVISION:r%=%)
	@mkdir -p $(ECO_DIR); rm -f $(ECO_DIR)/signoff.txt; status=0; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
		if $(MAKE) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$check: $$result" >> $(ECO_DIR)/signoff.txt; \
	done; \
	signoff run $(ECO_CONFIG) -j $(ECO_THREADS) --out $(ECO_SIGNOFF_DIR) 2>&1 | tee $(ECO_DIR)/signoff.log; \
	verdict=$$(tail -n 1 $(ECO_DIR)/signoff.log); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	echo "signoff run: $${verdict:-no verdict}" >> $(ECO_DIR)/signoff.txt; \
	cat $(ECO_DIR)/signoff.txt; \
	exit $$status

# worst slack by path class at the revision's periods, on the parasitics of its sign-off run
ECO_CLASS_SPEF = $(ECO_SIGNOFF_DIR)/parasitics
$(ECO_DIR)/reports/path_classes.txt: scripts/path_classes.tcl $(ECO_DIR)/final.odb
	@test -f $(ECO_CLASS_SPEF)/ss_100C_1v60.spef -a -f $(ECO_CLASS_SPEF)/ff_n40C_1v95.spef || \
		{ echo "no sign-off parasitics in $(ECO_CLASS_SPEF): run make signoff-eco first"; exit 1; }
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	RESULTS=$(ECO_DIR) THREADS=$(ECO_THREADS) SDC_FILE=$(ECO_SDC) REPORT=$@ \
	SPEF_SLOW=$(ECO_CLASS_SPEF)/ss_100C_1v60.spef SPEF_FAST=$(ECO_CLASS_SPEF)/ff_n40C_1v95.spef \
	$(PNR) scripts/path_classes.tcl > $(ECO_DIR)/logs/path_classes.log 2>&1 || { tail -30 $(ECO_DIR)/logs/path_classes.log; exit 1; }
	cat $@

# insertion delay and skew at every corner on the parasitics of the revision's sign-off run
$(ECO_DIR)/reports/clock_corners.txt: scripts/clock_corner.tcl $(ECO_DIR)/final.odb
	mkdir -p $(ECO_DIR)/reports
	$(call clock_corners,$(ECO_DIR),$(ECO_CLASS_SPEF))

# the same classes on the frozen start at the revision's periods, which the first round reads before it repairs
$(ECO_DIR)/reports/start_classes.txt: scripts/path_classes.tcl $(ECO_SDC)
	@test -n "$(firstword $(call eco_parasitics,$(ECO_START),ss_100C_1v60,slow))" || { echo "no parasitics of the start"; exit 1; }
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	RESULTS=$(dir $(ECO_START)) THREADS=$(ECO_THREADS) SDC_FILE=$(ECO_SDC) REPORT=$@ \
	SPEF_SLOW=$(firstword $(call eco_parasitics,$(ECO_START),ss_100C_1v60,slow)) \
	SPEF_FAST=$(firstword $(call eco_parasitics,$(ECO_START),ff_n40C_1v95,fast)) \
	$(PNR) scripts/path_classes.tcl > $(ECO_DIR)/logs/start_classes.log 2>&1 || { tail -30 $(ECO_DIR)/logs/start_classes.log; exit 1; }
	cat $@

# the revision's layout, and its changed cells with their surroundings
$(ECO_DIR)/routed.png $(ECO_DIR)/changes.png &: $(ECO_DIR)/final.def scripts/layout_picture.tcl
	mkdir -p $(ECO_DIR)/logs
	DEF=$(ECO_DIR)/final.def PICTURE=$(ECO_DIR)/routed.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(ECO_DIR)/logs/routed_picture.log 2>&1
	cat $(ECO_LAST)/reports/changes.txt > $(ECO_DIR)/changes.txt
	DEF=$(ECO_DIR)/final.def PICTURE=$(ECO_DIR)/changes.png FOCUS_CHANGES=$(ECO_DIR)/changes.txt QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(ECO_DIR)/logs/changes_picture.log 2>&1

.PHONY: eco-path-classes eco-clock-corners eco-start-classes eco-picture
eco-picture: $(ECO_DIR)/routed.png
eco-start-classes: $(ECO_DIR)/reports/start_classes.txt

eco-path-classes: $(ECO_DIR)/reports/path_classes.txt

eco-clock-corners: $(ECO_DIR)/reports/clock_corners.txt
