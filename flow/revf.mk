# revision F: revision E's function with two repairs, the history read that met port 0's write of the same word and
# the active-track count over the window check, by an all-layer change on revision E's routed database; the rtl,
# reference model and testbench are revision E's patched copy with the patches of eco/revf
REVF_DIR = build/ecof
REVF_SOURCE = $(REVF_DIR)/source
REVF_PATCHES = $(wildcard eco/revf/rtl.patch eco/revf/model.patch eco/revf/bench.patch)
REVF_RTL := $(patsubst rtl/%,$(REVF_SOURCE)/rtl/%,$(RTL))

$(REVF_DIR)/stamps/source.sha: $(REVE_SOURCE)/patched FORCE
	@$(call stamp,$(REVE_RTL) $(wildcard $(REVE_SOURCE)/tb/*) $(REVF_PATCHES),)

$(REVF_SOURCE)/patched: $(REVF_DIR)/stamps/source.sha
	rm -rf $(REVF_SOURCE)
	mkdir -p $(REVF_SOURCE)
	cp -r $(REVE_SOURCE)/rtl $(REVE_SOURCE)/tb $(REVF_SOURCE)/
	for patch in $(REVF_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REVF_SOURCE) < $$patch || exit 1; done
	touch $@

$(REVF_RTL): $(REVF_SOURCE)/patched

$(REVF_DIR)/stamps/rtl.sha: $(REVF_SOURCE)/patched FORCE
	@$(call stamp,$(REVF_RTL),)

.PHONY: revf-source
revf-source: $(REVF_SOURCE)/patched

# a full synthesis of revision F's rtl, for sign-off's equivalence and the round's proof
REVF_SYNTH_DIR = $(REVF_DIR)/synth

$(REVF_DIR)/stamps/synth.sha: $(REVF_SOURCE)/patched FORCE
	@$(call stamp,$(REVF_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

$(REVF_SYNTH_DIR)/$(TOP).v: $(REVF_DIR)/stamps/synth.sha $(SRAM_LIB)
	$(call synthesize,$@,$(REVF_SYNTH_DIR),$(PARAMETERS),$(REVF_RTL))

.PHONY: revf-synth
revf-synth: $(REVF_SYNTH_DIR)/$(TOP).v

# revision F's two new tests on revision E's rtl, each run alone, which must fail
REVF_ON_E = $(REVF_DIR)/bench-on-e

$(REVF_ON_E)/design.json: eco/revf/design_f80.json $(REVE_SOURCE)/patched $(REVF_SOURCE)/patched
	mkdir -p $(@D)/source
	rm -rf $(@D)/source/rtl $(@D)/source/tb
	cp -r $(REVE_SOURCE)/rtl $(@D)/source/
	cp -r $(REVF_SOURCE)/tb $(@D)/source/
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace("$(REVF_SOURCE)/", "$(@D)/source/") for name in design["files"]]; \
		design["bench"]["files"] = [name.replace("$(REVF_SOURCE)/", "$(@D)/source/") for name in design["bench"]["files"]]; \
		design["model"] = design["model"].replace("$(REVF_SOURCE)/", "$(@D)/source/"); \
		design["bench"]["plusargs"] = ["+test=history_collision", "+test=tracks_step"]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

$(REVF_ON_E)/bench.toml: $(REVF_ON_E)/design.json flow/revf.mk
	printf 'include = "signoff/tdp.limits.toml"\ndesign = "%s"\n\n[[macro]]\nname = "%s"\nlef = "%s"\n' \
		$< $(SRAM) $(SRAM_LAYOUT_LEF) > $@

$(REVF_ON_E)/bench.txt: $(REVF_ON_E)/bench.toml $(REVF_SOURCE)/patched
	-signoff run $< --only design,bench -j 4 --out $(REVF_ON_E)/signoff > $(REVF_ON_E)/signoff.log 2>&1
	grep -h '^FAIL\|^PASS\|^SIGNOFF' $(REVF_ON_E)/signoff.log > $@
	grep -h 'BENCH FAIL\|error\|expected\|but only' $(REVF_ON_E)/signoff/bench/run.*.log 2>/dev/null | sort | uniq | head -40 >> $@ || true
	cat $@
	grep -q '^FAIL *bench' $@ || { echo "revision F's testbench passes on revision E's rtl"; exit 1; }

.PHONY: revf-bench-on-e
revf-bench-on-e: $(REVF_ON_E)/bench.txt

# the change judged before sign-off on sign-off's own parasitics at 11.1 ns, the tightest grade: the clock at three
# corners, and the path classes with the change's endpoints
REVF_JUDGE = $(REVF_DIR)/judge
REVF_PATCH_ENDPOINTS = g_lane?3?.u_lane.u_history.read_enable$$_DFF_PP0_/D g_lane?3?.u_lane.u_history.read_collision$$_DFF_PP0_/D \
	g_lane?0?.u_lane.u_history.read_word?4?$$_DFF_PP0_/D u_linker.active_tracks?0?$$_DFF_P_/D

$(REVF_JUDGE)/report.json: $(REVF_DIR)/final.def $(REVF_DIR)/final.gds
	$(call judge_parasitics,$(REVF_JUDGE),signoff/tdp_f90.toml)

$(REVF_JUDGE)/clock_corners.txt: scripts/clock_corner.tcl $(REVF_JUDGE)/report.json
	$(call clock_corners,$(REVF_DIR),$(REVF_JUDGE)/parasitics)

$(REVF_JUDGE)/path_classes.txt: scripts/path_classes.tcl $(REVF_JUDGE)/report.json
	$(call judged_path_classes,$(REVF_DIR),$(REVF_JUDGE),$(REVF_PATCH_ENDPOINTS),4)
	cat $@

.PHONY: revf-judge
revf-judge: $(REVF_JUDGE)/clock_corners.txt $(REVF_JUDGE)/path_classes.txt

# the scan order of revision F: revision E's chains with the listed insertions
$(REVF_DIR)/scan_order.txt: $(REVE_DIR)/scan_order.txt eco/revf/chain_insertions.txt scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py insert --order $< --insertions eco/revf/chain_insertions.txt --output $@

.PHONY: revf-scan-shift
revf-scan-shift: $(REVF_DIR)/scan_order.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REVF_DIR)/final.v SCAN_ORDER=$< DFT_DIR=$(REVF_DIR)/dft

# the worst slew of every net of the change at three corners on the judging run's parasitics, against the
# constraints' 1.0 ns and, for a clock net, the 150 ps clock slew limit at tt
$(REVF_JUDGE)/net_slews.txt: scripts/net_slews.tcl $(REVF_JUDGE)/report.json
	mkdir -p $(REVF_DIR)/logs
	awk '$$1 == "net" || $$1 == "sink" {print $$2}' $(REVF_DIR)/round1/allowed_changes.txt | tr -d '{}' | sort -u > $(REVF_JUDGE)/nets.txt
	printf '%-14s %-48s %7s  %s\n' corner net 'slew ns' 'at pin' > $@.new
	for corner in $(CLOCK_CORNERS); do \
		RESULTS=$(REVF_DIR) REPORT=$@.new CORNER=$$corner CORNER_SPEF=$(REVF_JUDGE)/parasitics/$$corner.spef NETS=$(REVF_JUDGE)/nets.txt \
		SDC_FILE=eco/r90/constraints/tdp_func.sdc CORNER_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
		$(PNR) scripts/net_slews.tcl > $(REVF_DIR)/logs/net_slews_$$corner.log 2>&1 || { tail -5 $(REVF_DIR)/logs/net_slews_$$corner.log; exit 1; }; \
	done
	mv $@.new $@
	cat $@

.PHONY: revf-net-slews
revf-net-slews: $(REVF_JUDGE)/net_slews.txt

# hold of each new scan link in shift mode at the fast corner, on the judging run's parasitics: into each new flip-flop
# from the one before it, and out of the last into the one that followed
revf_links = $(foreach lane,0 1 2 3 4 5 6 7,{g_lane\[$(lane)\].u_lane.u_history.read_enable$$_DFF_PP0_} \
	{g_lane\[$(lane)\].u_lane.u_history.read_collision$$_DFF_PP0_} \
	{g_lane\[$(lane)\].u_lane.u_history.read_collision$$_DFF_PP0_} \
	{g_lane\[$(lane)\].u_lane.u_history.read_replace$$_DFF_PP0_})

$(REVF_JUDGE)/chain_links.txt: scripts/chain_links.tcl $(REVF_JUDGE)/report.json
	mkdir -p $(REVF_DIR)/logs
	RESULTS=$(REVF_DIR) THREADS=4 SDC_FILE=$(SDC_SHIFT) REPORT=$@ LINKS='$(revf_links)' \
	SPEF_SLOW=$(REVF_JUDGE)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(REVF_JUDGE)/parasitics/ff_n40C_1v95.spef \
	$(PNR) scripts/chain_links.tcl > $(REVF_DIR)/logs/chain_links.log 2>&1 || { tail -20 $(REVF_DIR)/logs/chain_links.log; exit 1; }
	cat $@

.PHONY: revf-chain-links
revf-chain-links: $(REVF_JUDGE)/chain_links.txt

# the spare map, version ties and patterns of revision F, by revision E's targets on revision F's layout, ID bits 3:0
# reading 0x5
revf_spares = $(MAKE) --no-print-directory REVE_DEF=$(REVF_DIR)/final.def REVE_NETLIST=$(REVF_DIR)/final.v \
	REVE_SCAN_ORDER=$(REVF_DIR)/scan_order.txt REVE_ATPG_DIR=$(REVF_DIR)/atpg REVE_ID_VALUE=0x5

.PHONY: revf-spare-map revf-patterns revf-patterns-replay revf-patterns-replay-cases revf-view-maps revf-patterns-views
revf-spare-map: $(REVF_DIR)/scan_order.txt
	$(revf_spares) reve-spare-map

revf-patterns: $(REVF_DIR)/scan_order.txt
	$(revf_spares) reve-patterns

revf-patterns-replay:
	$(MAKE) --no-print-directory patterns-replay REPLAY_NETLIST=$(REVF_DIR)/final.v PATTERNS=$(REVF_DIR)/atpg/patterns.txt \
		REPLAY_DIR=$(REVF_DIR)/replay

# the released cases that take their fault from the generator's report, and revision F's own chain case, since its
# chains are longer than revision E's
REVF_REPLAY_CASES = $(basename $(notdir $(shell grep -l '^planted: ' tests/cases/replay/*.case 2>/dev/null))) \
	$(addprefix revf/,$(basename $(notdir $(wildcard tests/cases/replay/revf/*.case))))

revf-patterns-replay-cases:
	$(MAKE) --no-print-directory REPLAY_NETLIST=$(REVF_DIR)/final.v PATTERNS=$(REVF_DIR)/atpg/patterns.txt \
		REPLAY_DIR=$(REVF_DIR)/replay $(foreach case,$(REVF_REPLAY_CASES),$(REVF_DIR)/replay/cases/$(case)/failed)

REVF_VIEW_SETS = rf80 rf83 rf90

revf-view-maps: revf-spare-map
	for grade in $(REVF_VIEW_SETS); do \
		test -d $(VIEWS_ROOT)/$$grade || { echo "no views in $(VIEWS_ROOT)/$$grade"; exit 1; }; \
		cp $(REVF_DIR)/final_spares/spare_map.csv $(REVF_DIR)/final_spares/version_ties.rst $(VIEWS_ROOT)/$$grade/; \
	done

views-f: revf-view-maps

revf-patterns-views: revf-patterns
	for grade in $(REVF_VIEW_SETS); do \
		mkdir -p $(VIEWS_ROOT)/$$grade/patterns; \
		cp $(REVF_DIR)/atpg/patterns.txt $(REVF_DIR)/atpg/report.txt $(REVF_DIR)/atpg/faults.txt $(VIEWS_ROOT)/$$grade/patterns/; \
	done

# slack by path class at each speed grade, with that grade's constraints, on the parasitics of its own sign-off run
$(REVF_DIR)/reports/path_classes_%.txt: scripts/path_classes.tcl $(REVF_DIR)/final.odb
	$(call grade_path_classes,$(REVF_DIR),$*,$(REVF_PATCH_ENDPOINTS),4)

.PHONY: revf-path-classes
revf-path-classes: $(foreach grade,f80 f83 f90,$(REVF_DIR)/reports/path_classes_$(grade).txt)

# revision F's own checks beside the ECO revision's, which make signoff-eco ECO_REVISION=revf runs before its three
# sign-off runs
REVF_SIGNOFF_CHECKS = revf-recorded revf-bench-on-e revf-proof-against-e revf-proof-against-e-cases revf-judge revf-net-slews revf-chain-links revf-patterns-views revf-patterns-replay \
	revf-patterns-replay-cases

# revision F's rtl against revision E's routed netlist, with the registers that the repairs and the ID change reach
# cut on both sides: every read-word capture and read enable of the eight lanes, the seven active-track bits and
# read data bit 0. It must pass with every other compare point decided, which shows that the change differs nowhere
# else; the list is written here from the rtl's registers
REVF_CUT_PROOF = $(REVF_DIR)/cut_proof
revf_cut_list = for lane in 0 1 2 3 4 5 6 7; do \
		echo "g_lane[$$lane].u_lane.u_history.read_enable\$$_DFF_PP0_:data"; \
		for bit in $$(seq 0 31); do echo "g_lane[$$lane].u_lane.u_history.read_word[$$bit]\$$_DFF_PP0_:data"; done; \
	done; \
	for bit in 0 1 2 3 4 5 6; do echo "u_linker.active_tracks[$$bit]\$$_DFF_P_:data"; done; \
	echo 'u_regs.read_data[0]$$_DFF_PP0_:data'

$(REVF_CUT_PROOF)/points.txt: flow/revf.mk
	mkdir -p $(@D)
	{ $(revf_cut_list); } > $@

$(REVF_CUT_PROOF)/proof.pass: RTL = $(REVF_RTL)
$(REVF_CUT_PROOF)/proof.pass: build/ecoe/final.v $(REVF_DIR)/stamps/rtl.sha $(REVF_CUT_PROOF)/points.txt \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVF_SYNTH_DIR)/stages || { echo "no synthesis of revision F's rtl in $(REVF_SYNTH_DIR)"; exit 1; }
	EQUIV_CUT_POINTS='$(REVF_CUT_PROOF)/points.txt' $(call prove,$(@D)/proof,$<,$(REVF_SYNTH_DIR)/stages)
	python3 scripts/changed_points.py --report $(@D)/proof/report.json --expected $(REVF_CUT_PROOF)/points.txt \
		--complete $(@D)/proof.log > $(@D)/proof.txt; status=$$?; cat $(@D)/proof.txt; exit $$status
	touch $@

# the cut proof must fail at exactly the points that the case leaves out: the active-track bits
$(REVF_CUT_PROOF)/cases/tracks_kept.failed: RTL = $(REVF_RTL)
$(REVF_CUT_PROOF)/cases/tracks_kept.failed: build/ecoe/final.v $(REVF_DIR)/stamps/rtl.sha $(REVF_CUT_PROOF)/points.txt \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVF_SYNTH_DIR)/stages || { echo "no synthesis of revision F's rtl in $(REVF_SYNTH_DIR)"; exit 1; }
	mkdir -p $(@D)
	grep -hv '^u_linker.active_tracks' $(REVF_CUT_PROOF)/points.txt > $(@D)/tracks_kept_cut.txt
	grep -h '^u_linker.active_tracks' $(REVF_CUT_PROOF)/points.txt > $(@D)/tracks_kept_expected.txt
	-EQUIV_CUT_POINTS=$(@D)/tracks_kept_cut.txt $(call prove,$(@D)/tracks_kept,$<,$(REVF_SYNTH_DIR)/stages)
	python3 scripts/changed_points.py --report $(@D)/tracks_kept/report.json --expected $(@D)/tracks_kept_expected.txt \
		--undecided-allowed > $(@D)/tracks_kept.txt; status=$$?; cat $(@D)/tracks_kept.txt; exit $$status
	touch $@

.PHONY: revf-proof-against-e revf-proof-against-e-cases
revf-proof-against-e: $(REVF_CUT_PROOF)/proof.pass

revf-proof-against-e-cases: $(REVF_CUT_PROOF)/cases/tracks_kept.failed

# the recorded layout of revision F, which a rebuild from a clean checkout must give byte for byte
REVF_DEF_SHA = d02f86e06167539d4f6d884fd1af612855c76ee4cd0b26b0c751593818649661
REVF_GDS_SHA = 9f1050a2fc173c2bef58ea9aa99561608baa6b64fcb9bfac74249c3df6ec5a99

.PHONY: revf-recorded
revf-recorded: $(REVF_DIR)/final.gds
	echo "$(REVF_DEF_SHA)  $(REVF_DIR)/final.def" | sha256sum --check
	echo "$(REVF_GDS_SHA)  $(REVF_DIR)/final.gds" | sha256sum --check
