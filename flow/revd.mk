# revision D: the pixel-reset event, a metal-only change on revision C's routed database with its spare and tie cells
# alone; the rtl, reference model and testbench are revision B's patched copy with the patches of eco/revd
REVD_DIR = build/ecod
REVD_SOURCE = $(REVD_DIR)/source
REVD_PATCHES = $(wildcard eco/revd/rtl.patch eco/revd/model.patch eco/revd/bench.patch)
REVD_RTL := $(patsubst rtl/%,$(REVD_SOURCE)/rtl/%,$(RTL))

$(REVD_DIR)/stamps/source.sha: $(REVB_SOURCE)/patched FORCE
	@$(call stamp,$(REVB_RTL) $(wildcard $(REVB_SOURCE)/tb/*) $(REVD_PATCHES),)

$(REVD_SOURCE)/patched: $(REVD_DIR)/stamps/source.sha
	rm -rf $(REVD_SOURCE)
	mkdir -p $(REVD_SOURCE)
	cp -r $(REVB_SOURCE)/rtl $(REVB_SOURCE)/tb $(REVD_SOURCE)/
	for patch in $(REVD_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE) < $$patch || exit 1; done
	touch $@

$(REVD_RTL): $(REVD_SOURCE)/patched

$(REVD_DIR)/stamps/rtl.sha: $(REVD_SOURCE)/patched FORCE
	@$(call stamp,$(REVD_RTL),)

.PHONY: revd-source
revd-source: $(REVD_SOURCE)/patched

# a full synthesis of revision D's rtl, for sign-off's equivalence and the proofs, as for revision B
REVD_SYNTH_DIR = $(REVD_DIR)/synth

$(REVD_DIR)/stamps/synth.sha: $(REVD_SOURCE)/patched FORCE
	@$(call stamp,$(REVD_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

$(REVD_SYNTH_DIR)/$(TOP).v: $(REVD_DIR)/stamps/synth.sha $(SRAM_LIB)
	$(call synthesize,$@,$(REVD_SYNTH_DIR),$(PARAMETERS),$(REVD_RTL))

.PHONY: revd-synth
revd-synth: $(REVD_SYNTH_DIR)/$(TOP).v

# the metal-only change, in stages that each keep their result: pins moved by the connection list, freed branches
# cut, new nets and branches routed on met1 to met3 with every other wire held, the routing spliced into the DEF
REVD_START = build/ecoc/final.odb
REVD_START_SHA = f915b7d555625ab32297c0819feed5800b625825e33def472d0fbf037b0c4a9b
REVD_CONNECTIONS = eco/revd/connections.txt
REVD_TOP_LAYER = met3
# layers above the top one, whose wires a cut of a freed branch leaves in place
REVD_HELD_LAYERS = met4 met5
REVD_CHANGE = $(REVD_DIR)/change
REVD_SCRIPTS = flow/eco_metal.tcl flow/eco_cut.py flow/eco_metal_route.tcl flow/eco_session.tcl flow/eco_splice.py \
	flow/def_sections.py flow/eco_finish.tcl flow/eco_access.tcl flow/common.tcl flow/settings.mk

$(REVD_DIR)/stamps/change.sha: FORCE
	@test -f $(REVD_START) || { echo "no start database $(REVD_START): make eco ECO_REVISION=revc first"; exit 1; }
	@echo "$(REVD_START_SHA)  $(basename $(REVD_START)).def" | sha256sum --check --quiet || \
		{ echo "the start $(basename $(REVD_START)).def is not revision C's DEF ($(REVD_START_SHA))"; exit 1; }
	@$(call stamp,$(REVD_START) $(REVD_SCRIPTS) $(REVD_CONNECTIONS),$(PNR) $(REVD_TOP_LAYER) $(REVD_HELD_LAYERS) $(PNR_ECO_ROUTE_BRIDGES))

$(REVD_CHANGE)/connected.def: $(REVD_DIR)/stamps/change.sha
	rm -rf $(REVD_CHANGE)
	mkdir -p $(REVD_CHANGE)/logs $(REVD_CHANGE)/reports
	RESULTS=$(REVD_CHANGE) REPORTS=$(REVD_CHANGE)/reports THREADS=$(ECO_THREADS) ECO_START=$(REVD_START) \
	ECO_CONNECTIONS=$(REVD_CONNECTIONS) $(PNR) flow/eco_metal.tcl > $(REVD_CHANGE)/logs/edit.log 2>&1 || \
		{ tail -30 $(REVD_CHANGE)/logs/edit.log; exit 1; }

$(REVD_CHANGE)/cut.def: $(REVD_CHANGE)/connected.def
	python3 flow/eco_cut.py --def $< --changes $(REVD_CHANGE)/changed_nets.txt --whole 'spare_*_tie_*' --held-layers '$(REVD_HELD_LAYERS)' \
		--anchors $(REVD_CHANGE)/anchors.txt --output $@ --report $(REVD_CHANGE)/reports/cut.txt

$(REVD_CHANGE)/routed.def: $(REVD_CHANGE)/cut.def
	RESULTS=$(REVD_CHANGE) REPORTS=$(REVD_CHANGE)/reports THREADS=$(ECO_THREADS) SRAM_LEF=$(SRAM_LAYOUT_LEF) \
	MAX_ROUTING_LAYER=$(REVD_TOP_LAYER) ROUTE_OPTIONS='$(PNR_ECO_ROUTE_BRIDGES)' \
	$(PNR) flow/eco_metal_route.tcl > $(REVD_CHANGE)/logs/route.log 2>&1 || { tail -30 $(REVD_CHANGE)/logs/route.log; exit 1; }

# the unused spares and version ties keep dont_touch, which DEF does not hold
$(REVD_CHANGE)/final.def: $(REVD_CHANGE)/routed.def
	python3 flow/eco_splice.py --edited $(REVD_CHANGE)/cut.def --routed $< --nets $(REVD_CHANGE)/routed_nets.txt \
		--append $(REVD_CHANGE)/branch_nets.txt --output $@

$(REVD_DIR)/final.odb $(REVD_DIR)/final.def $(REVD_DIR)/final.v $(REVD_DIR)/final_slow.spef $(REVD_DIR)/final_fast.spef &: $(REVD_CHANGE)/final.def
	awk '/^ *- (spare_|version_tie_)/ && /PLACED|FIXED/ {print $$2}' $< | grep -vxF -f <(awk '!/^#/ && NF == 3 {print $$1}' $(REVD_CONNECTIONS)) \
		> $(REVD_CHANGE)/dont_touch.txt
	RESULTS=$(REVD_CHANGE) REPORTS=$(REVD_CHANGE)/reports THREADS=$(ECO_THREADS) SRAM_LEF=$(SRAM_LAYOUT_LEF) \
	ECO_DONT_TOUCH="$$(cat $(REVD_CHANGE)/dont_touch.txt)" $(PNR) flow/eco_finish.tcl > $(REVD_CHANGE)/logs/finish.log 2>&1 || \
		{ tail -30 $(REVD_CHANGE)/logs/finish.log; exit 1; }
	cp $(REVD_CHANGE)/final.odb $(REVD_CHANGE)/final.def $(REVD_CHANGE)/final.v $(REVD_CHANGE)/final_slow.spef \
		$(REVD_CHANGE)/final_fast.spef $(REVD_DIR)/

$(REVD_DIR)/final.gds: flow/stream.py $(REVD_DIR)/final.def
	@test -f $(SRAM_LAYOUT_LEF) || { echo "no macro view $(SRAM_LAYOUT_LEF): make gds first"; exit 1; }
	mkdir -p $(REVD_DIR)/logs
	$(call stream_gds,$(REVD_DIR)/final.def,$@,$(REVD_DIR)/logs/stream.log)
	tail -4 $(REVD_DIR)/logs/stream.log

.PHONY: revd revd-change
revd-change: $(REVD_DIR)/final.def
revd: $(REVD_DIR)/final.gds

# revision D's rtl against revision C's routed netlist: the proof must fail, and exactly at the points that the change
# names. The checker stops at its first witness, which is ID bit 0, so a second proof takes revision C's netlist with
# bit 0's tie moved as revision D has it, and fails at irq and read data bit 6. That one stops after its witness with
# points undecided, which the first decides; each finds the three new registers of the rtl (pixel_reset_seen, its
# one-cycle copy and IRQ_ENABLE bit 6) without partner
REVD_AGAINST_C = $(REVD_DIR)/eqcheck/against_c

$(REVD_AGAINST_C)_id/final.v: build/ecoc/final.v scripts/version_variant.py
	mkdir -p $(@D)
	python3 scripts/version_variant.py --bit 0 --netlist $< --output $@

# $(call revd_points,folder,expected points)
revd_points = python3 scripts/changed_points.py --report $(1)/report.json --expected $(2) --unpartnered 3 > $(1).txt; \
	status=$$?; cat $(1).txt; exit $$status

$(REVD_AGAINST_C).pass: RTL = $(REVD_RTL)
$(REVD_AGAINST_C).pass: build/ecoc/final.v $(REVD_DIR)/stamps/rtl.sha eco/revd/changed_points.txt \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVD_SYNTH_DIR)/stages || { echo "no synthesis of revision D's rtl in $(REVD_SYNTH_DIR)"; exit 1; }
	mkdir -p $(REVD_DIR)/eqcheck
	-$(call prove,$(REVD_AGAINST_C),$<,$(REVD_SYNTH_DIR)/stages)
	$(call revd_points,$(REVD_AGAINST_C),eco/revd/changed_points.txt)
	touch $@

$(REVD_AGAINST_C)_id.pass: RTL = $(REVD_RTL)
$(REVD_AGAINST_C)_id.pass: $(REVD_AGAINST_C)_id/final.v $(REVD_DIR)/stamps/rtl.sha eco/revd/changed_points_id.txt \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVD_SYNTH_DIR)/stages || { echo "no synthesis of revision D's rtl in $(REVD_SYNTH_DIR)"; exit 1; }
	-$(call prove,$(REVD_AGAINST_C)_id/proof,$<,$(REVD_SYNTH_DIR)/stages)
	$(call revd_points,$(REVD_AGAINST_C)_id/proof,eco/revd/changed_points_id.txt --undecided-allowed)
	touch $@

# the routed netlist of the change against revision D's rtl, a complete proof
$(REVD_DIR)/eqcheck/final.pass: RTL = $(REVD_RTL)
$(REVD_DIR)/eqcheck/final.pass: $(REVD_DIR)/final.v $(REVD_DIR)/stamps/rtl.sha $(EQUIV_SCRIPT) tools/tools.mk
	@test -f $(SRAM_LIB) -a -d $(REVD_SYNTH_DIR)/stages || { echo "no synthesis of revision D's rtl in $(REVD_SYNTH_DIR)"; exit 1; }
	mkdir -p $(@D)
	$(call prove,$(REVD_DIR)/eqcheck/final,$<,$(REVD_SYNTH_DIR)/stages)
	grep -h '^proof:' $(REVD_DIR)/eqcheck/final.log > $@

.PHONY: revd-proof revd-proof-against-c
revd-proof: $(REVD_DIR)/eqcheck/final.pass
revd-proof-against-c: $(REVD_AGAINST_C).pass $(REVD_AGAINST_C)_id.pass

# the change is judged before sign-off on sign-off's own parasitics at 11.1 ns, the tightest grade: the clock at three
# corners, and the path classes with the new terms' endpoints and the tightest hold path of revision B
REVD_JUDGE = $(REVD_DIR)/judge
REVD_PATCH_ENDPOINTS = u_regs.read_data?0?$$_DFF_PP0_/D u_regs.read_data?6?$$_DFF_PP0_/D u_regs.irq_level$$_DFF_PP0_/D \
	spare_f00_flop_0/D spare_f00_flop_1/D spare_f03_flop_0/D

$(REVD_JUDGE)/report.json: $(REVD_DIR)/final.def $(REVD_DIR)/final.gds
	$(call judge_parasitics,$(REVD_JUDGE),signoff/tdp_d90.toml)

$(REVD_JUDGE)/clock_corners.txt: scripts/clock_corner.tcl $(REVD_JUDGE)/report.json
	$(call clock_corners,$(REVD_DIR),$(REVD_JUDGE)/parasitics)

$(REVD_JUDGE)/path_classes.txt: scripts/path_classes.tcl $(REVD_JUDGE)/report.json
	$(call judged_path_classes,$(REVD_DIR),$(REVD_JUDGE),$(REVD_PATCH_ENDPOINTS),6)
	cat $@

.PHONY: revd-judge
revd-judge: $(REVD_JUDGE)/clock_corners.txt $(REVD_JUDGE)/path_classes.txt

# capacitance per micron of each layer round the register file on the judging run's slow parasitics, with the figures
# of the three nets that miss their limits, for weighing a route on other layers; a report, which judges nothing
REVD_CAP_WINDOW = 1600 1750 2000 2100
REVD_CAP_NETS = u_regs._0725_ u_regs._0594_ clknet_leaf_3_cfg_clk_tap_registers

$(REVD_JUDGE)/layer_capacitance.txt: scripts/layer_capacitance.py $(REVD_JUDGE)/report.json
	python3 scripts/layer_capacitance.py --def $(REVD_DIR)/final.def --spef $(REVD_JUDGE)/parasitics/ss_100C_1v60.spef \
		--window '$(REVD_CAP_WINDOW)' --nets '$(REVD_CAP_NETS)' > $@.new
	mv $@.new $@
	cat $@

# the report fails on parasitics it cannot read
revd-layer-capacitance-case: scripts/layer_capacitance.py $(REVD_JUDGE)/report.json
	mkdir -p $(REVD_DIR)/cases
	head -c 4000 $(REVD_JUDGE)/parasitics/ss_100C_1v60.spef > $(REVD_DIR)/cases/no_nets.spef
	if python3 scripts/layer_capacitance.py --def $(REVD_DIR)/final.def --spef $(REVD_DIR)/cases/no_nets.spef \
		--window '$(REVD_CAP_WINDOW)' > $(REVD_DIR)/cases/layer_capacitance.log 2>&1; then \
		echo "layer capacitance: parasitics without nets read, but must fail"; exit 1; fi
	grep -F "no capacitance unit or no D_NET" $(REVD_DIR)/cases/layer_capacitance.log

.PHONY: revd-layer-capacitance revd-layer-capacitance-case
revd-layer-capacitance: $(REVD_JUDGE)/layer_capacitance.txt

# the ungated cfg_clk nets of revision C that pass the rising edge within reach of the two spare flip-flops of the
# register file's cluster, with their drivers' arrivals on sign-off's parasitics, for weighing which net the new
# registers join; a report, which judges nothing
REVD_CLOCK_START = build/ecoc
REVD_CLOCK_TARGETS = spare_f00_flop_0 spare_f00_flop_1
REVD_CLOCK_REACH = 250
revd_clock_candidates = python3 scripts/clock_candidates.py --clock-sinks $(REVD_CLOCK_START)/clock_sinks \
	--def $(REVD_CLOCK_START)/final.def --tech-lef $(TECH_LEF) --clock cfg_clk --reach $(REVD_CLOCK_REACH) \
	--latest $(LATENCY_LIMIT) --skew $(SKEW_LIMIT) --targets

$(REVD_DIR)/reports/clock_candidates.txt: scripts/clock_candidates.py scripts/clock_sinks.py $(REVD_CLOCK_START)/final.def
	@test -f $(REVD_CLOCK_START)/clock_sinks/tree_ss_100C_1v60.csv || \
		{ echo "no clock sink files of revision C in $(REVD_CLOCK_START)/clock_sinks: make revd-clock-sinks first"; exit 1; }
	mkdir -p $(@D)
	$(revd_clock_candidates) $(REVD_CLOCK_TARGETS) > $@.new
	mv $@.new $@
	cat $@

# the report fails on a flip-flop that the layout does not hold
revd-clock-candidates-case: scripts/clock_candidates.py scripts/clock_sinks.py $(REVD_CLOCK_START)/final.def
	mkdir -p $(REVD_DIR)/cases
	if $(revd_clock_candidates) spare_f00_flop_0 spare_f00_flop_9 > $(REVD_DIR)/cases/clock_candidates.log 2>&1; then \
		echo "clock candidates: a flip-flop that the layout does not hold was taken, but must fail"; exit 1; fi
	grep -F "no placed cell spare_f00_flop_9" $(REVD_DIR)/cases/clock_candidates.log

.PHONY: revd-clock-candidates revd-clock-candidates-case
revd-clock-candidates: $(REVD_DIR)/reports/clock_candidates.txt

# the frozen-database check of the metal-only change: every cell, fill included, held in type and place, and each clock
# net that gains a sink keeps every start segment and differs by the listed sinks alone
REVD_FROZEN_CHECK = python3 scripts/check_eco.py --start $(basename $(REVD_START)).def --final $(REVD_DIR)/final.def \
	--settings flow/settings.mk --limit 0 --cells-held --allowed $(REVD_CHANGE)/allowed_changes.txt

.PHONY: revd-frozen-check revd-frozen-check-cases
revd-frozen-check: $(REVD_DIR)/final.def
	$(REVD_FROZEN_CHECK)

# each case must fail, with its own reason: revision C's cases and those of the metal-only change
revd-frozen-check-cases: $(REVD_DIR)/final.def
	$(REVD_FROZEN_CHECK) --expect-fail tests/cases/eco
	$(REVD_FROZEN_CHECK) --expect-fail tests/cases/ecod

# revision D's testbench on revision C's rtl (revision B's patched copy), which must fail
REVD_ON_C = $(REVD_DIR)/bench-on-c

$(REVD_ON_C)/design.json: eco/revd/design_d80.json $(REVB_SOURCE)/patched
	mkdir -p $(@D)/source
	rm -rf $(@D)/source/rtl $(@D)/source/tb
	cp -r $(REVB_SOURCE)/rtl $(@D)/source/
	cp -r $(REVD_SOURCE)/tb $(@D)/source/
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace("$(REVD_SOURCE)/", "$(@D)/source/") for name in design["files"]]; \
		design["bench"]["files"] = [name.replace("$(REVD_SOURCE)/", "$(@D)/source/") for name in design["bench"]["files"]]; \
		design["model"] = design["model"].replace("$(REVD_SOURCE)/", "$(@D)/source/"); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

$(REVD_ON_C)/bench.toml: $(REVD_ON_C)/design.json flow/revd.mk
	printf 'include = "signoff/tdp.limits.toml"\ndesign = "%s"\n\n[[macro]]\nname = "%s"\nlef = "%s"\n' \
		$< $(SRAM) $(SRAM_LAYOUT_LEF) > $@

$(REVD_ON_C)/bench.txt: $(REVD_ON_C)/bench.toml $(REVD_SOURCE)/patched
	-signoff run $< --only design,bench -j 4 --out $(REVD_ON_C)/signoff > $(REVD_ON_C)/signoff.log 2>&1
	grep -h '^FAIL\|^PASS\|^SIGNOFF' $(REVD_ON_C)/signoff.log > $@
	grep -h 'error\|expected\|but only' $(REVD_ON_C)/signoff/bench/*.log 2>/dev/null | sort | uniq | head -40 >> $@ || true
	cat $@
	grep -q '^FAIL *bench' $@ || { echo "revision D's testbench passes on revision C's rtl"; exit 1; }

.PHONY: revd-bench-on-c
revd-bench-on-c: $(REVD_ON_C)/bench.txt

# the masks that revision D changes, by a per-layer XOR of its GDS against revision C's, with the check's failing case
.PHONY: revd-masks revd-masks-cases
revd-masks: $(REVD_DIR)/final.gds
	$(MAKE) --no-print-directory mask-diff BEFORE=build/ecoc/final.gds AFTER=$(REVD_DIR)/final.gds OUT=$(REVD_DIR)/masks

revd-masks-cases:
	$(MAKE) --no-print-directory mask-diff-cases MASK_DIR=$(REVD_DIR)/masks-cases

# insertion delay and skew against the limits, on the flow's own extraction, as for the other revisions
$(REVD_DIR)/reports/clock_routed.pass: scripts/clock_report.tcl $(REVD_DIR)/final.odb $(REVD_DIR)/final_slow.spef
	mkdir -p $(REVD_DIR)/logs $(REVD_DIR)/reports
	RESULTS=$(REVD_DIR) REPORTS=$(REVD_DIR)/reports THREADS=4 CLOCK_SPEF=$(REVD_DIR)/final_slow.spef \
	SDC_FILE=eco/r90/constraints/tdp_func.sdc $(PNR) scripts/clock_report.tcl > $(REVD_DIR)/logs/clock_routed.log 2>&1; \
	status=$$?; cat $(REVD_DIR)/reports/clock_routed.txt; exit $$status
	touch $@

.PHONY: revd-clock-report
revd-clock-report: $(REVD_DIR)/reports/clock_routed.pass

# the change picture: moved cells named, changed nets bright, over a dimmed layout
$(REVD_DIR)/changes.png: scripts/change_picture.tcl scripts/picture_layout.tcl $(REVD_DIR)/final.def
	mkdir -p $(REVD_DIR)/logs
	DEF=$(REVD_DIR)/final.def ALLOWED=$(REVD_CHANGE)/allowed_changes.txt PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/change_picture.tcl > $(REVD_DIR)/logs/changes_picture.log 2>&1 || \
		{ tail -20 $(REVD_DIR)/logs/changes_picture.log; exit 1; }

.PHONY: revd-picture
revd-picture: $(REVD_DIR)/changes.png

# the spare map with the used cells marked and the version tie table join each set of revision D's hand-off views
.PHONY: revd-view-maps
revd-view-maps: revd-spare-map
	for grade in rd80 rd83 rd90; do \
		test -d $(VIEWS_ROOT)/$$grade || { echo "no views in $(VIEWS_ROOT)/$$grade"; exit 1; }; \
		cp $(REVD_DIR)/final_spares/spare_map.csv $(REVD_DIR)/final_spares/version_ties.rst $(VIEWS_ROOT)/$$grade/; \
	done

views-d: revd-view-maps

# stuck-at patterns of revision D's routed netlist, with the used spares read from its spare map, into its views;
# revision C's make patterns stays as released
REVD_ATPG_DIR = $(REVD_DIR)/atpg

.PHONY: revd-patterns revd-patterns-replay revd-patterns-replay-cases
revd-patterns: revd-spare-map
	$(MAKE) --no-print-directory atpg ATPG_NETLIST=$(REVD_DIR)/final.v ATPG_DIR=$(REVD_ATPG_DIR) \
		ATPG_SPARE_MAP=$(REVD_DIR)/final_spares/spare_map.csv
	for grade in rd80 rd83 rd90; do \
		mkdir -p $(VIEWS_ROOT)/$$grade/patterns; \
		cp $(REVD_ATPG_DIR)/patterns.txt $(REVD_ATPG_DIR)/report.txt $(REVD_ATPG_DIR)/faults.txt $(VIEWS_ROOT)/$$grade/patterns/; \
	done

revd-patterns-replay:
	$(MAKE) --no-print-directory patterns-replay REPLAY_NETLIST=$(REVD_DIR)/final.v PATTERNS=$(REVD_ATPG_DIR)/patterns.txt \
		REPLAY_DIR=$(REVD_DIR)/replay

revd-patterns-replay-cases:
	$(MAKE) --no-print-directory patterns-replay-cases REPLAY_NETLIST=$(REVD_DIR)/final.v \
		PATTERNS=$(REVD_ATPG_DIR)/patterns.txt REPLAY_DIR=$(REVD_DIR)/replay

# every sink of the clock nets that gain a sink, before and after at three corners on sign-off's parasitics, with the
# sinks that moved most traced to the nets beside their clock wires
.PHONY: revd-clock-sinks
revd-clock-sinks:
	@test -f $(REVD_JUDGE)/report.json || { echo "no judged parasitics of revision D: make revd-judge first"; exit 1; }
	$(MAKE) --no-print-directory clock-sinks clock-sinks-trace CLOCK_BEFORE=build/ecoc CLOCK_AFTER=$(REVD_DIR) \
		CLOCK_BEFORE_SPEF=build/ecoc/judge/parasitics CLOCK_AFTER_SPEF=$(REVD_JUDGE)/parasitics CLOCK_NETS=eco/revd/clock_nets.txt

# revision D's own checks and its three sign-off runs, the runs two at a time beside the checks; REVD_SIGNOFF_OPTIONS
# takes --record or --release
REVD_SIGNOFF_OPTIONS ?=
REVD_CONFIGS = signoff/tdp_d80.toml signoff/tdp_d83.toml signoff/tdp_d90.toml
revd_signoff_dir = $(REVD_DIR)/signoff-$(patsubst tdp_%,%,$(basename $(notdir $(1))))$(if $(findstring release,$(REVD_SIGNOFF_OPTIONS)),-release)
REVD_SIGNOFF_RUNS = $(foreach config,$(REVD_CONFIGS),$(config):$(call revd_signoff_dir,$(config)))
REVD_SIGNOFF_CHECKS = revd-frozen-check revd-frozen-check-cases revd-proof revd-proof-against-c revd-masks revd-masks-cases \
	revd-clock-report revd-spare-cases revd-bench-on-c \
	'scan-shift SCAN_NETLIST=$(REVD_DIR)/final.v DFT_DIR=$(REVD_DIR)/dft' \
	'xcheck-netlist XCHECK_NETLIST=$(REVD_DIR)/final.v DFT_DIR=$(REVD_DIR)/dft' \
	revd-patterns revd-patterns-replay revd-patterns-replay-cases

# revision D is withdrawn, and make signoff rebuilds it with its own checks and compares its DEF and GDS with the
# recorded ones; its sign-off runs, which end open on its pending rows, are in make revd-signoff alone
REVD_DEF_SHA = d26947d64d74dc1ff4abf32a4ac12f77ea59a3804ebaf50e6e63e5ee189afa4d
REVD_GDS_SHA = 6d60a7adff4909a5a91dffec8c4b4eb23445a35f9955d4730bf9be2bb1c364fe

.PHONY: revd-recorded revd-checks
revd-recorded: $(REVD_DIR)/final.gds
	echo "$(REVD_DEF_SHA)  $(REVD_DIR)/final.def" | sha256sum --check
	echo "$(REVD_GDS_SHA)  $(REVD_DIR)/final.gds" | sha256sum --check

# make signoff-rebuild leaves out the view sets, which only the sign-off runs compare
REVD_CHECK_VIEWS ?= views-d

revd-checks:
	$(MAKE) revd revd-synth $(REVD_CHECK_VIEWS)
	@rm -f $(REVD_DIR)/checks.txt; status=0; \
	for check in revd-recorded $(REVD_SIGNOFF_CHECKS); do \
		if $(MAKE) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$check: $$result" >> $(REVD_DIR)/checks.txt; \
	done; \
	cat $(REVD_DIR)/checks.txt; \
	exit $$status

.PHONY: revd-signoff revd-signoff-runs signoff-revision
# the runs are a target of their own, so that make -n shows them without starting them
revd-signoff-runs:
	printf '%s\n' $(REVD_SIGNOFF_RUNS) | xargs -P 2 -I RUN \
		sh -c 'run=RUN; signoff run $${run%%:*} $(REVD_SIGNOFF_OPTIONS) -j 4 --out $${run#*:} > $${run#*:}.log 2>&1' || true

revd-signoff:
	$(MAKE) revd revd-synth views-d
	@rm -f $(REVD_DIR)/signoff.txt; status=0; \
	{ $(MAKE) --no-print-directory revd-signoff-runs || true; } & \
	runs=$$!; \
	for check in $(REVD_SIGNOFF_CHECKS); do \
		if $(MAKE) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$check: $$result" >> $(REVD_DIR)/signoff.txt; \
	done; \
	wait $$runs; \
	for run in $(REVD_SIGNOFF_RUNS); do \
		verdict=$$(tail -n 1 $${run#*:}.log); \
		case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
		echo "signoff run $${run%%:*} $(REVD_SIGNOFF_OPTIONS): $${verdict:-no verdict}" >> $(REVD_DIR)/signoff.txt; \
	done; \
	cat $(REVD_DIR)/signoff.txt; \
	exit $$status

# one revision with all that it starts from, from an empty build folder: run 04's layout and its sign-off run, whose
# parasitics the 90 MHz round reads, each ECO chain up to the revision, then the revision's views, own checks and
# sign-off runs, for revision D or revision E
SIGNOFF_REVISION ?= reve
signoff-revision:
	@test "$(SIGNOFF_REVISION)" = revd -o "$(SIGNOFF_REVISION)" = reve || \
		{ echo "signoff-revision builds revision D or E (SIGNOFF_REVISION=revd or reve)"; exit 1; }
	$(MAKE) gds
	mkdir -p $(DFT_DIR)
	signoff run signoff/$(LEVEL).toml -j 4 > $(DFT_DIR)/run04_signoff.log 2>&1 || true
	tail -n 1 $(DFT_DIR)/run04_signoff.log
	$(MAKE) eco ECO_REVISION=r90
	$(MAKE) revb-source revb-synth
	$(MAKE) eco ECO_REVISION=revb
	$(MAKE) eco ECO_REVISION=revc
	$(if $(filter revd,$(SIGNOFF_REVISION)),$(MAKE) revd-signoff,$(MAKE) reve-source reve-synth && \
		{ $(MAKE) signoff-eco ECO_REVISION=reve ECO_SIGNOFF_OPTIONS='$(ECO_SIGNOFF_OPTIONS)'; status=$$?; \
		$(MAKE) reve-recorded && exit $$status; })

# slack by path class at each speed grade, with that grade's constraints, on the parasitics of its own sign-off run
$(REVD_DIR)/reports/path_classes_%.txt: scripts/path_classes.tcl $(REVD_DIR)/final.odb
	$(call grade_path_classes,$(REVD_DIR),$*,$(REVD_PATCH_ENDPOINTS),6)

.PHONY: revd-path-classes
revd-path-classes: $(foreach grade,d80 d83 d90,$(REVD_DIR)/reports/path_classes_$(grade).txt)
