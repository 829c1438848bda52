# revisions by ECO on the routed database of this flow, each a chain of rounds of its own: r83 (83.3 MHz, round files
# in eco/) and r90 (90 MHz, in eco/r90/) by timing ECO on run 04's layout, revb (revision B, in eco/revb/), the
# border-ring rule by functional ECO on the 90 MHz layout, and revc (revision C, in eco/revc/), spare cells and the
# version field on revision B's layout, both signed off at all three periods
ECO_REVISION ?= r83
eco_rounds_r83 = eco
eco_dir_r83 = build/eco
eco_configs_r83 = signoff/tdp_eco.toml
eco_views_r83 = views-83
eco_rounds_r90 = eco/r90
eco_dir_r90 = build/eco90
eco_configs_r90 = signoff/tdp_90.toml
eco_views_r90 = views-90
eco_rounds_revb = eco/revb
eco_dir_revb = build/ecob
eco_configs_revb = signoff/tdp_b80.toml signoff/tdp_b83.toml signoff/tdp_b90.toml
eco_views_revb = views-b
eco_start_revb = build/eco90/final.odb
eco_start_sha_revb = b6f6c16b7b01c8f97b186dfb72dfeea89b54b94db785cb6835e3ed508d8a4eff
eco_sdc_revb = eco/r90/constraints/tdp_func.sdc
eco_limit_revb = 1
eco_rounds_revc = eco/revc
eco_dir_revc = build/ecoc
eco_configs_revc = signoff/tdp_c80.toml signoff/tdp_c83.toml signoff/tdp_c90.toml
eco_views_revc = views-c
eco_start_revc = build/ecob/final.odb
eco_start_sha_revc = 55ec6996d2c22a70310f3cfdc497de7c9e1c972be4fefb3b83c9ccfb3bc5da26
eco_sdc_revc = eco/r90/constraints/tdp_func.sdc
eco_limit_revc = 2
eco_rounds_reve = eco/reve
eco_dir_reve = build/ecoe
eco_configs_reve = signoff/tdp_e80.toml signoff/tdp_e83.toml signoff/tdp_e90.toml
eco_views_reve = views-e
eco_start_reve = build/ecoc/final.odb
eco_start_sha_reve = f915b7d555625ab32297c0819feed5800b625825e33def472d0fbf037b0c4a9b
eco_sdc_reve = eco/r90/constraints/tdp_func.sdc
eco_limit_reve = 1
eco_check_options_reve = --chain-insertions eco/reve/chain_insertions.txt
eco_rounds_revf = eco/revf
eco_dir_revf = build/ecof
eco_configs_revf = signoff/tdp_f80.toml signoff/tdp_f83.toml signoff/tdp_f90.toml
eco_views_revf = views-f
eco_start_revf = build/ecoe/final.odb
eco_start_sha_revf = $(REVE_DEF_SHA)
eco_sdc_revf = eco/r90/constraints/tdp_func.sdc
eco_limit_revf = 1
eco_check_options_revf = --chain-insertions eco/revf/chain_insertions.txt
ifeq ($(eco_rounds_$(ECO_REVISION)),)
$(error no ECO revision $(ECO_REVISION))
endif

ECO_ROUND_DIR = $(eco_rounds_$(ECO_REVISION))
ECO_DIR ?= $(eco_dir_$(ECO_REVISION))
ECO_START ?= $(or $(eco_start_$(ECO_REVISION)),$(LAYOUT_DIR)/final.odb)
ECO_START_SHA = $(eco_start_sha_$(ECO_REVISION))
ECO_SDC = $(or $(eco_sdc_$(ECO_REVISION)),$(ECO_ROUND_DIR)/constraints/tdp_func.sdc)
ECO_CONFIGS = $(eco_configs_$(ECO_REVISION))
# one sign-off folder for each configuration, the last of them giving the parasitics that later steps read
# ECO_SIGNOFF_OPTIONS takes --record or --release, whose runs go to folders of their own
ECO_SIGNOFF_OPTIONS ?=
# $(call eco_run_dir,revision folder,configurations,configuration)
eco_run_dir = $(1)/$(if $(filter 1,$(words $(2))),signoff,signoff-$(patsubst tdp_%,%,$(basename $(notdir $(3)))))$(if $(findstring release,$(ECO_SIGNOFF_OPTIONS)),-release)
eco_signoff_dir = $(call eco_run_dir,$(ECO_DIR),$(ECO_CONFIGS),$(1))
# $(call eco_runs,revision): each configuration of any revision with the folder of its run, as configuration:folder
eco_runs = $(foreach config,$(eco_configs_$(1)),$(config):$(call eco_run_dir,$(eco_dir_$(1)),$(eco_configs_$(1)),$(config)))
ECO_SIGNOFF_DIR = $(call eco_signoff_dir,$(lastword $(ECO_CONFIGS)))
ECO_FROZEN_DEF = $(basename $(ECO_START)).def
ECO_THREADS = 4
ECO_ANTENNA_PASSES = 3
# standard cells added, resized, moved or removed over all rounds, in percent of the start's
ECO_CELL_LIMIT = $(or $(eco_limit_$(ECO_REVISION)),4)
# what else the frozen-database check allows, such as flip-flops stitched into the scan chains
ECO_CHECK_OPTIONS = $(eco_check_options_$(ECO_REVISION))
# the rtl that the rounds are proved against, and the synthesis whose stages the proof reads: revision C has revision
# B's, revision E its own patched copy
# and the compact derivative's rounds revision E's rtl with the derivative's own synthesis
ECO_RTL = $(if $(filter revb revc,$(ECO_REVISION)),$(REVB_RTL),$(if $(filter reve tdps,$(ECO_REVISION)),$(REVE_RTL),$(if $(filter revf,$(ECO_REVISION)),$(REVF_RTL),$(RTL))))
ECO_RTL_STAMP = $(if $(filter revb revc,$(ECO_REVISION)),$(REVB_DIR)/stamps/rtl.sha,$(if $(filter reve tdps,$(ECO_REVISION)),$(REVE_DIR)/stamps/rtl.sha,$(if $(filter revf,$(ECO_REVISION)),$(REVF_DIR)/stamps/rtl.sha,$(RTL))))
ECO_SYNTH_DIR = $(if $(filter revb revc,$(ECO_REVISION)),$(REVB_SYNTH_DIR),$(if $(filter reve,$(ECO_REVISION)),$(REVE_SYNTH_DIR),$(if $(filter revf,$(ECO_REVISION)),$(REVF_SYNTH_DIR),$(if $(filter tdps,$(ECO_REVISION)),$(TDPS_SYNTH_DIR),$(SYNTH_DIR)))))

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
	build/signoff/$(LEVEL) $(if $(eco_start_$(ECO_REVISION)),$(wildcard $(dir $(1))signoff*)) $(ECO_SIGNOFF_DIR)) \
	$(basename $(1))_$(3).spef

# $(call eco_timing,folder,mode,constraints)
eco_timing = RESULTS=$(1) REPORTS=$(1)/reports MODE=$(2) SDC_FILE=$(3) THREADS=$(ECO_THREADS) \
	$(PNR) flow/eco_timing.tcl > $(1)/logs/timing_$(2).log 2>&1 || { tail -30 $(1)/logs/timing_$(2).log; exit 1; }

# a round's inputs: its file, its start (the frozen database for round 1) and the changes of the rounds before
define eco_round_inputs
ROUND_SDC := $(ECO_SDC)
ROUND_EDITS :=
ROUND_FILES :=
ROUND_CLOCK_COVER :=
ROUND_GUARDED_CLOCKS :=
ROUND_DONT_TOUCH :=
ROUND_ROUTE_OPTIONS :=
ROUND_SETUP_MARGIN := $(SETUP_MARGIN)
ROUND_HOLD_MARGIN := $(HOLD_MARGIN)
include $(ECO_ROUND_DIR)/round$(1).mk
ROUND_START := $(if $(filter 1,$(1)),$(ECO_START),$(ECO_DIR)/round$(word $(1),0 $(ECO_ROUNDS))/final.odb)
ROUND_EARLIER := $(foreach earlier,$(wordlist 2,$(1),0 $(ECO_ROUNDS)),$(ECO_DIR)/round$(earlier)/reports/changes.txt)
endef

# the frozen database is no target here, since no rule of the revision may rebuild it, so its content is stamped, and
# so are the parasitics that the round may start from
ROUND_SCRIPTS = flow/eco.tcl flow/eco_access.tcl flow/eco_session.tcl flow/eco_route.tcl flow/eco_splice.py flow/def_sections.py \
	flow/eco_finish.tcl flow/common.tcl flow/settings.mk scripts/check_eco.py scripts/check_floorplan.py \
	scripts/judged_parasitics.py scripts/scan_chains.py flow/eco_cut.py flow/eco_metal_route.tcl

# the nets that keep their wires where the edits name such nets: each new pin gets a branch in a routing session of
# its own on the spliced layout, ending on a segment that joins the net's driver below the held layers
ECO_BRANCH_LAYER = met3
ECO_BRANCH_HELD_LAYERS = met4 met5
# $(call eco_branches,round folder)
eco_branches = mv $(1)/final.def $(1)/spliced.def && mkdir -p $(1)/branch/reports && \
	python3 flow/eco_cut.py --def $(1)/spliced.def --changes $(1)/branch/changed_nets.txt \
		--held-layers '$(ECO_BRANCH_HELD_LAYERS)' --anchors $(1)/branch/anchors.txt --output $(1)/branch/cut.def \
		--report $(1)/branch/reports/cut.txt && \
	RESULTS=$(1)/branch REPORTS=$(1)/branch/reports THREADS=$(ECO_THREADS) SRAM_LEF=$(SRAM_LAYOUT_LEF) \
	MAX_ROUTING_LAYER=$(ECO_BRANCH_LAYER) ROUTE_OPTIONS='$(PNR_ECO_ROUTE_BRIDGES)' \
	$(PNR) flow/eco_metal_route.tcl > $(1)/logs/branch_route.log 2>&1 && \
	python3 flow/eco_splice.py --edited $(1)/branch/cut.def --routed $(1)/branch/routed.def --nets $(1)/branch/routed_nets.txt \
		--append $(1)/branch/branch_nets.txt --output $(1)/final.def

define eco_round
$(ECO_DIR)/stamps/round$(1).sha: $(filter-out $(ECO_START),$(ROUND_START)) FORCE
	@test -f $(ROUND_START) || { echo "no start database $(ROUND_START)"; exit 1; }
	@test -z "$(ECO_START_SHA)" || echo "$(ECO_START_SHA)  $(ECO_FROZEN_DEF)" | sha256sum --check --quiet || \
		{ echo "the start $(ECO_FROZEN_DEF) is not the DEF that the revision starts from ($(ECO_START_SHA))"; exit 1; }
	@$$(call stamp,$(ROUND_START) $(ROUND_SCRIPTS) $(ECO_ROUND_DIR)/round$(1).mk $(ROUND_SDC) \
		constraints/tdp_common.sdc $(ROUND_EDITS) $(ROUND_FILES),$(PNR) $(PNR_ECO_SETUP_OPTIONS) $(PNR_ECO_HOLD_OPTIONS) \
		$(ROUND_SETUP_MARGIN) $(ROUND_HOLD_MARGIN) $(ECO_CELL_LIMIT) $(ROUND_CLOCK_COVER) $(ROUND_GUARDED_CLOCKS) $(ROUND_DONT_TOUCH) $(ROUND_ROUTE_OPTIONS) $$(wildcard $$(call eco_parasitics,$(ROUND_START),ss_100C_1v60,slow)))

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
		rm -f $(ECO_DIR)/round$(1)/shut_pins.txt; \
		for try in 1 2 3 4 5 6; do \
			RESULTS=$(ECO_DIR)/round$(1) REPORTS=$(ECO_DIR)/round$(1)/reports THREADS=$(ECO_THREADS) SRAM_LEF=$(SRAM_LAYOUT_LEF) \
			ECO_CLOCK_COVER='$(ROUND_CLOCK_COVER)' ECO_GUARDED_CLOCKS='$(ROUND_GUARDED_CLOCKS)' ROUTE_OPTIONS='$(ROUND_ROUTE_OPTIONS)' $$(PNR) flow/eco_route.tcl > $(ECO_DIR)/round$(1)/logs/route.log 2>&1 && break; \
			pin=$$$$(sed -n 's/.*DRT-0073\] No access point for \([^ ]*\) .*/\1/p' $(ECO_DIR)/round$(1)/logs/route.log); \
			test -n "$$$$pin" -a $$$$try -lt 6 || { tail -30 $(ECO_DIR)/round$(1)/logs/route.log; exit 1; }; \
			echo "$$$$pin has no access point: its access net keeps its wires"; \
			echo "$$$$pin" >> $(ECO_DIR)/round$(1)/shut_pins.txt; \
		done; \
	else \
		echo "routing: not run, no change" > $$@; \
	fi

# the routed nets spliced into the edited layout, which the frozen-database check then compares with the start, its
# clock wiring included
$(ECO_DIR)/round$(1)/final.odb $(ECO_DIR)/round$(1)/final.def $(ECO_DIR)/round$(1)/final.v &: $(ECO_DIR)/round$(1)/reports/route.txt
	if test -f $(ECO_DIR)/round$(1)/edited.def; then \
		python3 flow/eco_splice.py --edited $(ECO_DIR)/round$(1)/edited.def --routed $(ECO_DIR)/round$(1)/routed.def \
			--nets $(ECO_DIR)/round$(1)/routed_nets.txt --output $(ECO_DIR)/round$(1)/final.def && \
		{ test ! -f $(ECO_DIR)/round$(1)/branch/changed_nets.txt || { $$(call eco_branches,$(ECO_DIR)/round$(1)); } || \
			{ tail -30 $(ECO_DIR)/round$(1)/logs/branch_route.log; exit 1; }; } && \
		RESULTS=$(ECO_DIR)/round$(1) REPORTS=$(ECO_DIR)/round$(1)/reports THREADS=$(ECO_THREADS) SRAM_LEF=$(SRAM_LAYOUT_LEF) \
		ECO_DONT_TOUCH='$(ROUND_DONT_TOUCH)' $$(PNR) flow/eco_finish.tcl > $(ECO_DIR)/round$(1)/logs/finish.log 2>&1 || { tail -30 $(ECO_DIR)/round$(1)/logs/finish.log; exit 1; }; \
	else \
		touch $(ECO_DIR)/round$(1)/final.odb $(ECO_DIR)/round$(1)/final.def $(ECO_DIR)/round$(1)/final.v; \
	fi
	python3 scripts/check_eco.py --start $(ECO_FROZEN_DEF) --final $(ECO_DIR)/round$(1)/final.def \
		--settings flow/settings.mk --limit $(ECO_CELL_LIMIT) $(ECO_CHECK_OPTIONS) \
		$(foreach earlier,$(wordlist 1,$(1),$(ECO_ROUNDS)),--allowed $(ECO_DIR)/round$(earlier)/allowed_changes.txt) \
		> $(ECO_DIR)/round$(1)/reports/frozen.txt; \
	status=$$$$?; cat $(ECO_DIR)/round$(1)/reports/frozen.txt; exit $$$$status

$(ECO_DIR)/round$(1)/reports/timing_func.txt: flow/eco_timing.tcl $(ECO_DIR)/round$(1)/final.odb
	$(call eco_timing,$(ECO_DIR)/round$(1),func,$(ROUND_SDC))

$(ECO_DIR)/round$(1)/reports/timing_shift.txt: flow/eco_timing.tcl $(SHIFT_SDC_FILE) $(ECO_DIR)/round$(1)/final.odb
	$(call eco_timing,$(ECO_DIR)/round$(1),shift,$(SHIFT_SDC_FILE))

# the round's own routed netlist against the frozen rtl
$(ECO_DIR)/round$(1)/eqcheck/final.pass: RTL = $(ECO_RTL)
$(ECO_DIR)/round$(1)/eqcheck/final.pass: $(ECO_DIR)/round$(1)/final.v $(ECO_RTL_STAMP) $(EQUIV_SCRIPT) tools/tools.mk
	@test -f $(SRAM_LIB) -a -d $(ECO_SYNTH_DIR)/stages || { echo "no synthesis of the revision's rtl in $(ECO_SYNTH_DIR)"; exit 1; }
	mkdir -p $(ECO_DIR)/round$(1)/eqcheck
	$$(call prove,$(ECO_DIR)/round$(1)/eqcheck/final,$(ECO_DIR)/round$(1)/final.v,$(ECO_SYNTH_DIR)/stages)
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
	$(call stream_gds,$(ECO_DIR)/final.def,$@,$(ECO_DIR)/logs/stream.log)
	tail -4 $(ECO_DIR)/logs/stream.log

# equivalence with the frozen rtl, as for the placed netlist
# a simple assignment, since the revisions that keep the head rtl name RTL in ECO_RTL itself
$(ECO_DIR)/eqcheck/final.pass: RTL := $(ECO_RTL)
$(ECO_DIR)/eqcheck/final.pass: $(ECO_DIR)/final.v $(ECO_RTL_STAMP) $(EQUIV_SCRIPT) tools/tools.mk
	@test -f $(SRAM_LIB) -a -d $(ECO_SYNTH_DIR)/stages || { echo "no synthesis of the revision's rtl in $(ECO_SYNTH_DIR)"; exit 1; }
	mkdir -p $(ECO_DIR)/eqcheck
	$(call prove,$(ECO_DIR)/eqcheck/final,$(ECO_DIR)/final.v,$(ECO_SYNTH_DIR)/stages)
	grep -h '^proof:' $(ECO_DIR)/eqcheck/final.log
	touch $@

# what the sign-off's frozen check does not compare
ECO_FROZEN_CHECK = python3 scripts/check_eco.py --start $(ECO_FROZEN_DEF) --final $(ECO_DIR)/final.def \
	--settings flow/settings.mk --limit $(ECO_CELL_LIMIT) $(ECO_CHECK_OPTIONS) \
	$(foreach round,$(ECO_ROUNDS),--allowed $(ECO_DIR)/round$(round)/allowed_changes.txt)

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
	$(if $(filter reve,$(ECO_REVISION)),$(ECO_FROZEN_CHECK) --expect-fail tests/cases/ecoe)

eco-clock-report: $(ECO_DIR)/reports/clock_routed.pass

# the scan shift and four-state runs work in a folder of the revision's own
ECO_DFT_DIR = $(ECO_DIR)/dft
ECO_SIGNOFF_CHECKS = eco-frozen-check eco-frozen-check-cases eqcheck-eco \
	$(if $(filter reve,$(ECO_REVISION)),reve-scan-shift,$(if $(filter revf,$(ECO_REVISION)),revf-scan-shift,'scan-shift SCAN_NETLIST=$(ECO_NETLIST) DFT_DIR=$(ECO_DFT_DIR)')) \
	'xcheck-netlist XCHECK_NETLIST=$(ECO_NETLIST) DFT_DIR=$(ECO_DFT_DIR)' eco-clock-report \
	$(if $(filter revb,$(ECO_REVISION)),revb-bench-on-a revb-proof-against-a) \
	$(if $(filter revc,$(ECO_REVISION)),spare-reach-case spare-map revc-version-proofs revc-version-cases patterns \
		'patterns-replay REPLAY_NETLIST=$(ECO_NETLIST) PATTERNS=$(ATPG_DIR)/patterns.txt REPLAY_DIR=$(ECO_DIR)/replay' \
		'patterns-replay-cases REPLAY_NETLIST=$(ECO_NETLIST) PATTERNS=$(ATPG_DIR)/patterns.txt REPLAY_DIR=$(ECO_DIR)/replay') \
	$(if $(filter reve,$(ECO_REVISION)),$(REVE_SIGNOFF_CHECKS)) $(if $(filter revf,$(ECO_REVISION)),$(REVF_SIGNOFF_CHECKS))
ECO_NETLIST = $(ECO_DIR)/final.v

# the configurations of a revision share its layout, so they run side by side, at most two at once: a run holds about
# 10 GB, and three of revision B's with a view check beside them ran out of memory on a 47 GB machine
ECO_SIGNOFF_RUNS = $(foreach config,$(ECO_CONFIGS),$(config):$(call eco_signoff_dir,$(config)))
ECO_SIGNOFF_PARALLEL ?= 2

signoff-eco:
	$(MAKE) eco $(eco_views_$(ECO_REVISION))
	@mkdir -p $(ECO_DIR); rm -f $(ECO_DIR)/signoff.txt; status=0; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
		if $(MAKE) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$check: $$result" >> $(ECO_DIR)/signoff.txt; \
	done; \
	printf '%s\n' $(ECO_SIGNOFF_RUNS) | xargs -P $(ECO_SIGNOFF_PARALLEL) -I RUN \
		sh -c 'run=RUN; signoff run $${run%%:*} $(ECO_SIGNOFF_OPTIONS) -j $(ECO_THREADS) --out $${run#*:} > $${run#*:}.log 2>&1' || true; \
	for run in $(ECO_SIGNOFF_RUNS); do \
		verdict=$$(tail -n 1 $${run#*:}.log); \
		case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
		echo "signoff run $${run%%:*} $(ECO_SIGNOFF_OPTIONS): $${verdict:-no verdict}" >> $(ECO_DIR)/signoff.txt; \
	done; \
	cat $(ECO_DIR)/signoff.txt; \
	exit $$status

# the recorded layouts, which a rebuild from a clean checkout must give byte for byte. The 83.3 MHz round changes
# nothing, so its DEF and GDS are run 04's. A comparison builds nothing, so that it never starts a round.
eco_def_sha_r83 = $(LAYOUT_DEF_SHA)
eco_gds_sha_r83 = $(LAYOUT_GDS_SHA)
eco_def_sha_r90 = b6f6c16b7b01c8f97b186dfb72dfeea89b54b94db785cb6835e3ed508d8a4eff
eco_gds_sha_r90 = 5400c3ce212e8057351e7d2f72db708ae7b99212f6ee001b0261dec9447b4b89
eco_def_sha_revb = 55ec6996d2c22a70310f3cfdc497de7c9e1c972be4fefb3b83c9ccfb3bc5da26
eco_gds_sha_revb = 947de822dd7f1e1d233d70809c15256bbafc745a17e2a952dee949667a016ebf
eco_def_sha_revc = f915b7d555625ab32297c0819feed5800b625825e33def472d0fbf037b0c4a9b
eco_gds_sha_revc = 2c5cf766d74789b0b19855759cd69f9cc8aeb4849ad55af2627c02e49a6cd930
eco_def_sha_reve = $(REVE_DEF_SHA)
eco_gds_sha_reve = $(REVE_GDS_SHA)
eco_def_sha_revf = $(REVF_DEF_SHA)
eco_gds_sha_revf = $(REVF_GDS_SHA)

.PHONY: eco-recorded r83-recorded r90-recorded revb-recorded revc-recorded signoff-eco-checks
eco-recorded:
	echo "$(eco_def_sha_$(ECO_REVISION))  $(ECO_DIR)/final.def" | sha256sum --check
	echo "$(eco_gds_sha_$(ECO_REVISION))  $(ECO_DIR)/final.gds" | sha256sum --check

r83-recorded r90-recorded revb-recorded revc-recorded:
	$(MAKE) --no-print-directory eco-recorded ECO_REVISION=$(@:-recorded=)

# the revision's layout with its own checks and its recorded layout, without its views and sign-off runs, for make
# signoff-rebuild. The round's proof reads the synthesis of the revision's rtl, which is made first.
eco_synthesis_revb = revb-source revb-synth
eco_synthesis_revc = revb-source revb-synth
eco_synthesis_reve = reve-source reve-synth
ECO_REBUILD_CHECKS = $(ECO_REVISION)-recorded $(filter-out $(ECO_REVISION)-recorded,$(ECO_SIGNOFF_CHECKS))

signoff-eco-checks:
	@mkdir -p $(ECO_DIR); rm -f $(ECO_DIR)/checks.txt
	$(MAKE) $(eco_synthesis_$(ECO_REVISION)) eco
	@mkdir -p $(ECO_DIR); status=0; \
	for check in $(ECO_REBUILD_CHECKS); do \
		if $(MAKE) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$check: $$result" >> $(ECO_DIR)/checks.txt; \
	done; \
	cat $(ECO_DIR)/checks.txt; \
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
	DEF=$(ECO_DIR)/final.def PICTURE=$(ECO_DIR)/changes.png FOCUS_CHANGES=$(ECO_DIR)/changes.txt \
	FOCUS_NETS=$(wildcard $(ECO_LAST)/routed_nets.txt) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(ECO_DIR)/logs/changes_picture.log 2>&1

.PHONY: eco-path-classes eco-clock-corners eco-start-classes eco-picture
eco-picture: $(ECO_DIR)/routed.png
eco-start-classes: $(ECO_DIR)/reports/start_classes.txt

eco-path-classes: $(ECO_DIR)/reports/path_classes.txt

eco-clock-corners: $(ECO_DIR)/reports/clock_corners.txt
