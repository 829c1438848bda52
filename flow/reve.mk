# revision E: the pixel-reset event of revision D by an all-layer change on revision C's routed database, with new
# cells beside the logic they join, every new register on a scan chain and spare cells where revision D found none;
# the rtl, reference model and testbench are revision B's patched copy with the patches of eco/reve
REVE_DIR = build/ecoe
REVE_SOURCE = $(REVE_DIR)/source
REVE_PATCHES = $(wildcard eco/reve/rtl.patch eco/reve/model.patch eco/reve/bench.patch)
REVE_RTL := $(patsubst rtl/%,$(REVE_SOURCE)/rtl/%,$(RTL))

$(REVE_DIR)/stamps/source.sha: $(REVB_SOURCE)/patched FORCE
	@$(call stamp,$(REVB_RTL) $(wildcard $(REVB_SOURCE)/tb/*) $(REVE_PATCHES),)

$(REVE_SOURCE)/patched: $(REVE_DIR)/stamps/source.sha
	rm -rf $(REVE_SOURCE)
	mkdir -p $(REVE_SOURCE)
	cp -r $(REVB_SOURCE)/rtl $(REVB_SOURCE)/tb $(REVE_SOURCE)/
	for patch in $(REVE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REVE_SOURCE) < $$patch || exit 1; done
	touch $@

$(REVE_RTL): $(REVE_SOURCE)/patched

$(REVE_DIR)/stamps/rtl.sha: $(REVE_SOURCE)/patched FORCE
	@$(call stamp,$(REVE_RTL),)

.PHONY: reve-source
reve-source: $(REVE_SOURCE)/patched

# a full synthesis of revision E's rtl, for sign-off's equivalence and the proofs
REVE_SYNTH_DIR = $(REVE_DIR)/synth

$(REVE_DIR)/stamps/synth.sha: $(REVE_SOURCE)/patched FORCE
	@$(call stamp,$(REVE_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

$(REVE_SYNTH_DIR)/$(TOP).v: $(REVE_DIR)/stamps/synth.sha $(SRAM_LIB)
	$(call synthesize,$@,$(REVE_SYNTH_DIR),$(PARAMETERS),$(REVE_RTL))

.PHONY: reve-synth
reve-synth: $(REVE_SYNTH_DIR)/$(TOP).v

# revision E's testbench on revision C's rtl (revision B's patched copy), which must fail
REVE_ON_C = $(REVE_DIR)/bench-on-c

$(REVE_ON_C)/design.json: eco/reve/design_e80.json $(REVB_SOURCE)/patched $(REVE_SOURCE)/patched
	mkdir -p $(@D)/source
	rm -rf $(@D)/source/rtl $(@D)/source/tb
	cp -r $(REVB_SOURCE)/rtl $(@D)/source/
	cp -r $(REVE_SOURCE)/tb $(@D)/source/
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace("$(REVE_SOURCE)/", "$(@D)/source/") for name in design["files"]]; \
		design["bench"]["files"] = [name.replace("$(REVE_SOURCE)/", "$(@D)/source/") for name in design["bench"]["files"]]; \
		design["model"] = design["model"].replace("$(REVE_SOURCE)/", "$(@D)/source/"); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

$(REVE_ON_C)/bench.toml: $(REVE_ON_C)/design.json flow/reve.mk
	printf 'include = "signoff/tdp.limits.toml"\ndesign = "%s"\n\n[[macro]]\nname = "%s"\nlef = "%s"\n' \
		$< $(SRAM) $(SRAM_LAYOUT_LEF) > $@

$(REVE_ON_C)/bench.txt: $(REVE_ON_C)/bench.toml $(REVE_SOURCE)/patched
	-signoff run $< --only design,bench -j 4 --out $(REVE_ON_C)/signoff > $(REVE_ON_C)/signoff.log 2>&1
	grep -h '^FAIL\|^PASS\|^SIGNOFF' $(REVE_ON_C)/signoff.log > $@
	grep -h 'error\|expected\|but only' $(REVE_ON_C)/signoff/bench/*.log 2>/dev/null | sort | uniq | head -40 >> $@ || true
	cat $@
	grep -q '^FAIL *bench' $@ || { echo "revision E's testbench passes on revision C's rtl"; exit 1; }

.PHONY: reve-bench-on-c
reve-bench-on-c: $(REVE_ON_C)/bench.txt

# the change is judged before sign-off on sign-off's own parasitics at 11.1 ns, the tightest grade: the clock at three
# corners, and the path classes with the change's endpoints and the tightest hold path of revision B
REVE_JUDGE = $(REVE_DIR)/judge
REVE_PATCH_ENDPOINTS = u_regs.read_data?1?$$_DFF_PP0_/D u_regs.read_data?2?$$_DFF_PP0_/D u_regs.read_data?6?$$_DFF_PP0_/D \
	u_regs.irq_level$$_DFF_PP0_/D u_regs.pixel_reset_seen$$_DFF_PP0_/D u_regs.irq_enable?6?$$_DFF_PP0_/D \
	u_regs.pixel_reset_delayed_n$$_DFF_P_/D

$(REVE_JUDGE)/report.json: $(REVE_DIR)/final.def $(REVE_DIR)/final.gds
	$(call judge_parasitics,$(REVE_JUDGE),signoff/tdp_e90.toml)

$(REVE_JUDGE)/clock_corners.txt: scripts/clock_corner.tcl $(REVE_JUDGE)/report.json
	$(call clock_corners,$(REVE_DIR),$(REVE_JUDGE)/parasitics)

$(REVE_JUDGE)/path_classes.txt: scripts/path_classes.tcl $(REVE_JUDGE)/report.json
	$(call judged_path_classes,$(REVE_DIR),$(REVE_JUDGE),$(REVE_PATCH_ENDPOINTS),7)
	cat $@

.PHONY: reve-judge
reve-judge: $(REVE_JUDGE)/clock_corners.txt $(REVE_JUDGE)/path_classes.txt

# revision E's rtl against revision C's routed netlist: the proof must fail, and exactly at the points that the change
# names. The checker stops at its first witness, in the ID bits, so a second proof takes revision C's netlist with the
# ties of bits 1 and 2 moved as revision E has them, and fails at irq and read data bit 6. Each finds the three new
# registers of the rtl (pixel_reset_seen, its one-cycle copy and IRQ_ENABLE bit 6) without partner. Both stop with
# points undecided, which the cut proof below decides
REVE_AGAINST_C = $(REVE_DIR)/eqcheck/against_c

$(REVE_AGAINST_C)_id/final.v: build/ecoc/final.v scripts/version_variant.py
	mkdir -p $(@D)
	python3 scripts/version_variant.py --bit 1 --netlist $< --output $@.bit_1
	python3 scripts/version_variant.py --bit 2 --netlist $@.bit_1 --output $@

$(REVE_AGAINST_C).pass: RTL = $(REVE_RTL)
$(REVE_AGAINST_C).pass: build/ecoc/final.v $(REVE_DIR)/stamps/rtl.sha eco/reve/changed_points.txt \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVE_SYNTH_DIR)/stages || { echo "no synthesis of revision E's rtl in $(REVE_SYNTH_DIR)"; exit 1; }
	mkdir -p $(REVE_DIR)/eqcheck
	-$(call prove,$(REVE_AGAINST_C),$<,$(REVE_SYNTH_DIR)/stages)
	$(call revd_points,$(REVE_AGAINST_C),eco/reve/changed_points.txt --undecided-allowed)
	touch $@

$(REVE_AGAINST_C)_id.pass: RTL = $(REVE_RTL)
$(REVE_AGAINST_C)_id.pass: $(REVE_AGAINST_C)_id/final.v $(REVE_DIR)/stamps/rtl.sha eco/reve/changed_points_id.txt \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVE_SYNTH_DIR)/stages || { echo "no synthesis of revision E's rtl in $(REVE_SYNTH_DIR)"; exit 1; }
	-$(call prove,$(REVE_AGAINST_C)_id/proof,$<,$(REVE_SYNTH_DIR)/stages)
	$(call revd_points,$(REVE_AGAINST_C)_id/proof,eco/reve/changed_points_id.txt --undecided-allowed)
	touch $@

# the cut proof: the data inputs of the registers that both lists name become free inputs of the same name in copies
# of the reference and of revision C's netlist, so the proof has no witness to stop at. It must pass with every other
# compare point decided, which shows that the change differs nowhere else
REVE_CUT_PROOF = $(REVE_DIR)/cut_proof
REVE_CUT_POINTS = eco/reve/changed_points.txt eco/reve/changed_points_id.txt

$(REVE_CUT_PROOF)/proof.pass: RTL = $(REVE_RTL)
$(REVE_CUT_PROOF)/proof.pass: build/ecoc/final.v $(REVE_DIR)/stamps/rtl.sha $(REVE_CUT_POINTS) scripts/changed_points.py \
		$(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVE_SYNTH_DIR)/stages || { echo "no synthesis of revision E's rtl in $(REVE_SYNTH_DIR)"; exit 1; }
	mkdir -p $(@D)
	EQUIV_CUT_POINTS='$(REVE_CUT_POINTS)' $(call prove,$(@D)/proof,$<,$(REVE_SYNTH_DIR)/stages)
	python3 scripts/changed_points.py --report $(@D)/proof/report.json --expected $(REVE_CUT_POINTS) \
		--complete $(@D)/proof.log > $(@D)/proof.txt; status=$$?; cat $(@D)/proof.txt; exit $$status
	touch $@

.PHONY: reve-proof-against-c
reve-proof-against-c: $(REVE_AGAINST_C).pass $(REVE_AGAINST_C)_id.pass $(REVE_CUT_PROOF)/proof.pass

# the cut proof must fail, at exactly the point that each case leaves, with the irq register left out of the cut, and
# with revision C's netlist with the tie of ID bit 0 moved, a point outside both lists
$(REVE_CUT_PROOF)/cases/irq_kept.failed: RTL = $(REVE_RTL)
$(REVE_CUT_PROOF)/cases/irq_kept.failed: build/ecoc/final.v $(REVE_DIR)/stamps/rtl.sha $(REVE_CUT_POINTS) \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVE_SYNTH_DIR)/stages || { echo "no synthesis of revision E's rtl in $(REVE_SYNTH_DIR)"; exit 1; }
	mkdir -p $(@D)
	grep -hv '^u_regs.irq_level' $(REVE_CUT_POINTS) > $(@D)/irq_kept_cut.txt
	grep -h '^u_regs.irq_level' $(REVE_CUT_POINTS) > $(@D)/irq_kept_expected.txt
	-EQUIV_CUT_POINTS=$(@D)/irq_kept_cut.txt $(call prove,$(@D)/irq_kept,$<,$(REVE_SYNTH_DIR)/stages)
	python3 scripts/changed_points.py --report $(@D)/irq_kept/report.json --expected $(@D)/irq_kept_expected.txt \
		--undecided-allowed > $(@D)/irq_kept.txt; status=$$?; cat $(@D)/irq_kept.txt; exit $$status
	touch $@

$(REVE_CUT_PROOF)/cases/bit_0.v: build/ecoc/final.v scripts/version_variant.py
	mkdir -p $(@D)
	python3 scripts/version_variant.py --bit 0 --netlist $< --output $@

$(REVE_CUT_PROOF)/cases/bit_0.failed: RTL = $(REVE_RTL)
$(REVE_CUT_PROOF)/cases/bit_0.failed: $(REVE_CUT_PROOF)/cases/bit_0.v $(REVE_DIR)/stamps/rtl.sha $(REVE_CUT_POINTS) \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVE_SYNTH_DIR)/stages || { echo "no synthesis of revision E's rtl in $(REVE_SYNTH_DIR)"; exit 1; }
	echo 'u_regs.read_data[0]$$_DFF_PP0_:data' > $(@D)/bit_0_expected.txt
	-EQUIV_CUT_POINTS='$(REVE_CUT_POINTS)' $(call prove,$(@D)/bit_0,$<,$(REVE_SYNTH_DIR)/stages)
	python3 scripts/changed_points.py --report $(@D)/bit_0/report.json --expected $(@D)/bit_0_expected.txt \
		--undecided-allowed > $(@D)/bit_0.txt; status=$$?; cat $(@D)/bit_0.txt; exit $$status
	touch $@

.PHONY: reve-proof-against-c-cases
reve-proof-against-c-cases: $(REVE_CUT_PROOF)/cases/irq_kept.failed $(REVE_CUT_PROOF)/cases/bit_0.failed

# every sink of the clock nets that gain a sink, before and after at three corners on sign-off's parasitics, with the
# sinks that moved most traced to the nets beside their clock wires; revision C's judging run is made here where it is
# missing, since no target before this one in make signoff-revision makes it
.PHONY: reve-clock-sinks
reve-clock-sinks:
	@test -f $(REVE_JUDGE)/report.json || { echo "no judged parasitics of revision E: make reve-judge first"; exit 1; }
	$(MAKE) --no-print-directory $(REVC_JUDGE)/report.json
	$(MAKE) --no-print-directory clock-sinks clock-sinks-trace CLOCK_BEFORE=build/ecoc CLOCK_AFTER=$(REVE_DIR) \
		CLOCK_BEFORE_SPEF=build/ecoc/judge/parasitics CLOCK_AFTER_SPEF=$(REVE_JUDGE)/parasitics CLOCK_NETS=eco/reve/clock_nets.txt

# the masks that revision E changes, by a per-layer XOR of its GDS against revision C's, every layer allowed and counted
.PHONY: reve-masks
reve-masks: $(REVE_DIR)/final.gds
	$(MAKE) --no-print-directory mask-diff BEFORE=build/ecoc/final.gds AFTER=$(REVE_DIR)/final.gds ALLOWED=all OUT=$(REVE_DIR)/masks

# the change picture: new cells and clusters named, changed nets and clock branches bright, over a dimmed layout
$(REVE_DIR)/change_picture.png: scripts/change_picture.tcl scripts/picture_layout.tcl $(REVE_DIR)/final.def
	mkdir -p $(REVE_DIR)/logs
	DEF=$(REVE_DIR)/final.def ALLOWED=$(REVE_DIR)/round1/allowed_changes.txt PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/change_picture.tcl > $(REVE_DIR)/logs/changes_picture.log 2>&1 || \
		{ tail -20 $(REVE_DIR)/logs/changes_picture.log; exit 1; }

.PHONY: reve-picture
reve-picture: $(REVE_DIR)/change_picture.png

# the scan order of revision E: revision C's chains with the listed insertions
$(REVE_DIR)/scan_order.txt: $(LAYOUT_DIR)/scan_order.txt eco/reve/chain_insertions.txt scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py insert --order $< --insertions eco/reve/chain_insertions.txt --output $@

.PHONY: reve-scan-shift
reve-scan-shift: $(REVE_DIR)/scan_order.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REVE_DIR)/final.v SCAN_ORDER=$< DFT_DIR=$(REVE_DIR)/dft

# the worst slew of every net of the change at three corners on the judging run's parasitics: the nets that the edit
# stage routes again and the clock nets that gain a sink, against the constraints' 1.0 ns and, for a clock net, the
# 150 ps clock slew limit at tt
$(REVE_JUDGE)/net_slews.txt: scripts/net_slews.tcl $(REVE_JUDGE)/report.json
	mkdir -p $(REVE_DIR)/logs
	awk '$$1 == "net" || $$1 == "sink" {print $$2}' $(REVE_DIR)/round1/allowed_changes.txt | tr -d '{}' | sort -u > $(REVE_JUDGE)/nets.txt
	printf '%-14s %-48s %7s  %s\n' corner net 'slew ns' 'at pin' > $@.new
	for corner in $(CLOCK_CORNERS); do \
		RESULTS=$(REVE_DIR) REPORT=$@.new CORNER=$$corner CORNER_SPEF=$(REVE_JUDGE)/parasitics/$$corner.spef NETS=$(REVE_JUDGE)/nets.txt \
		SDC_FILE=eco/r90/constraints/tdp_func.sdc CORNER_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
		$(PNR) scripts/net_slews.tcl > $(REVE_DIR)/logs/net_slews_$$corner.log 2>&1 || { tail -5 $(REVE_DIR)/logs/net_slews_$$corner.log; exit 1; }; \
	done
	mv $@.new $@
	cat $@

.PHONY: reve-net-slews
reve-net-slews: $(REVE_JUDGE)/net_slews.txt

# the spare map, the version tie table and the pattern set join each set of revision E's hand-off views
REVE_VIEW_SETS = re80 re83 re90

.PHONY: reve-view-maps reve-patterns-views reve-patterns-replay reve-patterns-replay-cases
reve-view-maps: reve-spare-map
	for grade in $(REVE_VIEW_SETS); do \
		test -d $(VIEWS_ROOT)/$$grade || { echo "no views in $(VIEWS_ROOT)/$$grade"; exit 1; }; \
		cp $(REVE_SPARES_DIR)/spare_map.csv $(REVE_SPARES_DIR)/version_ties.rst $(VIEWS_ROOT)/$$grade/; \
	done

views-e: reve-view-maps

reve-patterns-views: reve-patterns
	for grade in $(REVE_VIEW_SETS); do \
		mkdir -p $(VIEWS_ROOT)/$$grade/patterns; \
		cp $(REVE_ATPG_DIR)/patterns.txt $(REVE_ATPG_DIR)/report.txt $(REVE_ATPG_DIR)/faults.txt $(VIEWS_ROOT)/$$grade/patterns/; \
	done

reve-patterns-replay:
	$(MAKE) --no-print-directory patterns-replay REPLAY_NETLIST=$(REVE_DIR)/final.v PATTERNS=$(REVE_ATPG_DIR)/patterns.txt \
		REPLAY_DIR=$(REVE_DIR)/replay

reve-patterns-replay-cases:
	$(MAKE) --no-print-directory patterns-replay-cases REPLAY_NETLIST=$(REVE_DIR)/final.v \
		PATTERNS=$(REVE_ATPG_DIR)/patterns.txt REPLAY_DIR=$(REVE_DIR)/replay

.PHONY: reve-masks-cases
reve-masks-cases:
	$(MAKE) --no-print-directory mask-diff-cases MASK_DIR=$(REVE_DIR)/masks-cases

# revision E's own checks beside the ECO revision's, which make signoff-eco ECO_REVISION=reve runs before its three
# sign-off runs; the judging run's clock per sink and slews come first, since they read its parasitics
REVE_SIGNOFF_CHECKS = reve-bench-on-c reve-proof-against-c reve-proof-against-c-cases reve-masks reve-masks-cases \
	reve-spare-cases reve-version-cases reve-patterns-views reve-patterns-replay reve-patterns-replay-cases reve-judge \
	reve-clock-sinks reve-net-slews reve-net-slews-case reve-chain-links reve-chain-links-case reve-recorded

# hold of each new scan link in shift mode at the fast corner, on the judging run's parasitics: into each new flip-flop
# from the one before it, and out of it into the one that followed
REVE_CHAIN_LINKS = {u_regs.committed_set\[82\]$$_DFF_P_} {u_regs.pixel_reset_seen$$_DFF_PP0_} \
	{u_regs.pixel_reset_seen$$_DFF_PP0_} {u_regs.read_data\[1\]$$_DFF_PP0_} \
	{u_regs.irq_enable\[0\]$$_DFF_PP0_} {u_regs.irq_enable\[6\]$$_DFF_PP0_} \
	{u_regs.irq_enable\[6\]$$_DFF_PP0_} {u_regs.irq_enable\[5\]$$_DFF_PP0_} \
	{u_cand_queue.exposure_miss_limit\[4\]\[1\]$$_DFFE_PP_} {u_regs.pixel_reset_delayed_n$$_DFF_P_} \
	{u_regs.pixel_reset_delayed_n$$_DFF_P_} {u_cand_queue.exposure_miss_limit\[5\]\[1\]$$_DFFE_PP_}

$(REVE_JUDGE)/chain_links.txt: scripts/chain_links.tcl $(REVE_JUDGE)/report.json
	mkdir -p $(REVE_DIR)/logs
	RESULTS=$(REVE_DIR) THREADS=4 SDC_FILE=$(SDC_SHIFT) REPORT=$@ LINKS='$(REVE_CHAIN_LINKS)' \
	SPEF_SLOW=$(REVE_JUDGE)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(REVE_JUDGE)/parasitics/ff_n40C_1v95.spef \
	$(PNR) scripts/chain_links.tcl > $(REVE_DIR)/logs/chain_links.log 2>&1 || { tail -20 $(REVE_DIR)/logs/chain_links.log; exit 1; }
	cat $@

.PHONY: reve-chain-links
reve-chain-links: $(REVE_JUDGE)/chain_links.txt

# the report fails on a link that the layout does not hold
reve-chain-links-case: scripts/chain_links.tcl $(REVE_JUDGE)/report.json
	mkdir -p $(REVE_DIR)/cases
	if RESULTS=$(REVE_DIR) THREADS=4 SDC_FILE=$(SDC_SHIFT) REPORT=$(REVE_DIR)/cases/chain_links.txt \
		LINKS='{u_regs.pixel_reset_seen$$_DFF_PP0_} {u_regs.irq_enable\[5\]$$_DFF_PP0_}' \
		SPEF_SLOW=$(REVE_JUDGE)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(REVE_JUDGE)/parasitics/ff_n40C_1v95.spef \
		$(PNR) scripts/chain_links.tcl > $(REVE_DIR)/cases/chain_links.log 2>&1; then \
		echo "chain links: a link that the layout does not hold was timed, but must fail"; exit 1; fi
	grep -F "no scan path from" $(REVE_DIR)/cases/chain_links.log

.PHONY: reve-chain-links-case

# the slew report fails on a net that the layout does not hold
reve-net-slews-case: scripts/net_slews.tcl $(REVE_JUDGE)/report.json
	mkdir -p $(REVE_DIR)/cases
	echo u_regs.no_such_net > $(REVE_DIR)/cases/nets.txt
	if RESULTS=$(REVE_DIR) REPORT=$(REVE_DIR)/cases/net_slews.txt CORNER=ss_100C_1v60 \
		CORNER_SPEF=$(REVE_JUDGE)/parasitics/ss_100C_1v60.spef NETS=$(REVE_DIR)/cases/nets.txt SDC_FILE=eco/r90/constraints/tdp_func.sdc \
		CORNER_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
		$(PNR) scripts/net_slews.tcl > $(REVE_DIR)/cases/net_slews.log 2>&1; then \
		echo "net slews: a net that the layout does not hold was read, but must fail"; exit 1; fi
	grep -F "no net u_regs.no_such_net" $(REVE_DIR)/cases/net_slews.log

.PHONY: reve-net-slews-case

# slack by path class at each speed grade, with that grade's constraints, on the parasitics of its own sign-off run
$(REVE_DIR)/reports/path_classes_%.txt: scripts/path_classes.tcl $(REVE_DIR)/final.odb
	$(call grade_path_classes,$(REVE_DIR),$*,$(REVE_PATCH_ENDPOINTS),7)

.PHONY: reve-path-classes
reve-path-classes: $(foreach grade,e80 e83 e90,$(REVE_DIR)/reports/path_classes_$(grade).txt)

# the recorded layout of revision E, which a rebuild from a clean checkout must give byte for byte
REVE_DEF_SHA = 8845a0d8ab968b5f5e79edbef6f44e6a7d721ad30af51fba41e225f259feae18
REVE_GDS_SHA = 4c82a1306bff227d20609e26e49c5ed92bb23965e5f447c5d2e7b97051ff462d

.PHONY: reve-recorded
reve-recorded: $(REVE_DIR)/final.gds
	echo "$(REVE_DEF_SHA)  $(REVE_DIR)/final.def" | sha256sum --check
	echo "$(REVE_GDS_SHA)  $(REVE_DIR)/final.gds" | sha256sum --check
