# revision C: revision B's rtl, model and testbench, and its layout with spare cells and a metal-programmable version
REVC_DIR = build/ecoc
REVC_VERSION_DIR = $(REVC_DIR)/version
REVC_VERSION_BITS = 0 1 2 3

# for each ID bit, revision B's rtl with the bit inverted against revision C's netlist with the bit's tie net on the
# other output of its tie cell, which must prove equal
$(REVC_VERSION_DIR)/bit_%/patched: $(REVB_SOURCE)/patched scripts/version_variant.py
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(REVB_SOURCE)/rtl $(@D)/rtl
	python3 scripts/version_variant.py --bit $* --rtl $(REVB_SOURCE)/rtl/tdp_regs.v --output $(@D)/rtl/tdp_regs.v
	touch $@

$(REVC_VERSION_DIR)/bit_%/final.v: $(REVC_DIR)/final.v scripts/version_variant.py
	mkdir -p $(@D)
	python3 scripts/version_variant.py --bit $* --netlist $< --output $@

# the variant rtl is private to the proof, so that the patched copy that it depends on is still made from revision A's rtl
$(REVC_VERSION_DIR)/bit_%/proof.pass: private RTL = $(patsubst $(REVB_SOURCE)/%,$(REVC_VERSION_DIR)/bit_$*/%,$(REVB_RTL))
$(REVC_VERSION_DIR)/bit_%/proof.pass: $(REVC_VERSION_DIR)/bit_%/final.v $(REVC_VERSION_DIR)/bit_%/patched $(EQUIV_SCRIPT) tools/tools.mk
	@test -f $(SRAM_LIB) -a -d $(REVB_SYNTH_DIR)/stages || { echo "no synthesis of revision B's rtl in $(REVB_SYNTH_DIR)"; exit 1; }
	$(call prove,$(@D)/proof,$<,$(REVB_SYNTH_DIR)/stages)
	grep -h '^proof:' $(@D)/proof.log > $@

# the same variant against revision B's rtl as it stands must fail, or the proofs above would not see the tie
$(REVC_VERSION_DIR)/bit_%/unchanged.failed: RTL = $(REVB_RTL)
$(REVC_VERSION_DIR)/bit_%/unchanged.failed: $(REVC_VERSION_DIR)/bit_%/final.v $(REVB_DIR)/stamps/rtl.sha $(EQUIV_SCRIPT) tools/tools.mk
	if ( $(call prove,$(@D)/unchanged,$<,$(REVB_SYNTH_DIR)/stages) ); then \
		echo "bit $*: the netlist with the tie moved proves equal to revision B's rtl"; exit 1; fi
	touch $@

.PHONY: revc-version-proofs revc-version-cases
revc-version-proofs: $(foreach bit,$(REVC_VERSION_BITS),$(REVC_VERSION_DIR)/bit_$(bit)/proof.pass)
	cat $^

revc-version-cases: $(foreach bit,$(REVC_VERSION_BITS),$(REVC_VERSION_DIR)/bit_$(bit)/unchanged.failed)

# an attempt is judged before sign-off on sign-off's own parasitics: the clock at three corners, and the path classes
# at 11.1 ns with the version bits' D pins and the tightest hold path of revision B
REVC_JUDGE = $(REVC_DIR)/judge
REVC_PATCH_ENDPOINTS = u_regs.read_data?0?$$_DFF_PP0_/D u_regs.read_data?1?$$_DFF_PP0_/D u_regs.read_data?2?$$_DFF_PP0_/D u_regs.read_data?3?$$_DFF_PP0_/D
REVC_WATCH_HOLD = u_regs.store_data\[21\]$$_DFF_P_ u_regs.read_data\[21\]$$_DFF_PP0_

# $(call judge_parasitics,folder,configuration)
judge_parasitics = rm -rf $(1) && { signoff run $(2) --only parasitics,slack,clocks -j 4 --out $(1) > $(1).log 2>&1 || true; } && \
	tail -n 1 $(1).log && test -f $(1)/report.json

# the path classes at 11.1 ns on the judging run's parasitics, with the change's endpoints and the watched hold path:
# $(call judged_path_classes,revision folder,judging folder,endpoints,how many endpoints)
judged_path_classes = mkdir -p $(1)/logs && \
	RESULTS=$(1) THREADS=4 SDC_FILE=eco/r90/constraints/tdp_func.sdc REPORT=$@ \
	PATCH_ENDPOINTS='$(3)' PATCH_ENDPOINT_COUNT=$(4) WATCH_HOLD='$(REVC_WATCH_HOLD)' \
	SPEF_SLOW=$(2)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(2)/parasitics/ff_n40C_1v95.spef \
	$(PNR) scripts/path_classes.tcl > $(1)/logs/judge_classes.log 2>&1 || { tail -30 $(1)/logs/judge_classes.log; exit 1; }

$(REVC_JUDGE)/report.json: $(REVC_DIR)/final.def $(REVC_DIR)/final.gds
	$(call judge_parasitics,$(REVC_JUDGE),signoff/tdp_c90.toml)

$(REVC_JUDGE)/clock_corners.txt: scripts/clock_corner.tcl $(REVC_JUDGE)/report.json
	$(call clock_corners,$(REVC_DIR),$(REVC_JUDGE)/parasitics)

# the start, revision B, judged the same way, for the clock beside it
REVB_JUDGE = $(REVB_DIR)/judge

$(REVB_JUDGE)/report.json: $(REVB_DIR)/final.def $(REVB_DIR)/final.gds
	$(call judge_parasitics,$(REVB_JUDGE),signoff/tdp_b90.toml)

$(REVB_JUDGE)/clock_corners.txt: scripts/clock_corner.tcl $(REVB_JUDGE)/report.json
	$(call clock_corners,$(REVB_DIR),$(REVB_JUDGE)/parasitics)

$(REVC_JUDGE)/path_classes.txt: scripts/path_classes.tcl $(REVC_JUDGE)/report.json
	$(call judged_path_classes,$(REVC_DIR),$(REVC_JUDGE),$(REVC_PATCH_ENDPOINTS),4)
	cat $@

.PHONY: revc-judge revb-judge
revc-judge: $(REVC_JUDGE)/clock_corners.txt $(REVC_JUDGE)/path_classes.txt

revb-judge: $(REVB_JUDGE)/clock_corners.txt

# the change picture: clusters, version cells and removed cells over a dimmed layout
$(REVC_DIR)/changes.txt: scripts/change_marks.py $(REVC_DIR)/final.def
	@test -f $(REVC_DIR)/final_spares/spare_map.csv || { echo "no spare map: make spare-map first"; exit 1; }
	python3 scripts/change_marks.py --map $(REVC_DIR)/final_spares/spare_map.csv --changes $(REVC_DIR)/round1/reports/changes.txt \
		--start $(REVB_DIR)/final.def --final $(REVC_DIR)/final.def > $@

$(REVC_DIR)/spares.png: scripts/marks_picture.tcl $(REVC_DIR)/changes.txt
	mkdir -p $(REVC_DIR)/logs
	DEF=$(REVC_DIR)/final.def MARKS=$(REVC_DIR)/changes.txt PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit scripts/marks_picture.tcl > $(REVC_DIR)/logs/spares_picture.log 2>&1 || \
		{ tail -20 $(REVC_DIR)/logs/spares_picture.log; exit 1; }

.PHONY: revc-picture
revc-picture: $(REVC_DIR)/spares.png

# the spare map and the version tie table join each set of revision C's hand-off views
.PHONY: revc-view-maps
revc-view-maps: spare-map
	for grade in rc80 rc83 rc90; do \
		test -d $(VIEWS_ROOT)/$$grade || { echo "no views in $(VIEWS_ROOT)/$$grade"; exit 1; }; \
		cp $(REVC_DIR)/final_spares/spare_map.csv $(REVC_DIR)/final_spares/version_ties.rst $(VIEWS_ROOT)/$$grade/; \
	done

views-c: revc-view-maps

# the stuck-at patterns of revision C's routed netlist, with their report and fault list, into each set of its views
.PHONY: patterns
patterns: atpg
	for grade in rc80 rc83 rc90; do \
		mkdir -p $(VIEWS_ROOT)/$$grade/patterns; \
		cp $(ATPG_DIR)/patterns.txt $(ATPG_DIR)/report.txt $(ATPG_DIR)/faults.txt $(VIEWS_ROOT)/$$grade/patterns/; \
	done

# slack by path class at each speed grade, with that grade's constraints, on the parasitics of its own sign-off run
# $(call grade_path_classes,revision folder,grade,endpoints,how many endpoints), the grade as c80, d83 or e90
grade_number = $(lastword $(subst c, ,$(subst d, ,$(subst e, ,$(subst f, ,$(1))))))
grade_path_classes = @test -f $(1)/signoff-$(2)/parasitics/ss_100C_1v60.spef -a -f $(1)/signoff-$(2)/parasitics/ff_n40C_1v95.spef || \
		{ echo "no parasitics of the sign-off run in $(1)/signoff-$(2)"; exit 1; } && \
	mkdir -p $(1)/logs $(1)/reports && \
	RESULTS=$(1) THREADS=4 SDC_FILE=$(revb_grade_sdc_b$(call grade_number,$(2))) REPORT=$@ \
	PATCH_ENDPOINTS='$(3)' PATCH_ENDPOINT_COUNT=$(4) WATCH_HOLD='$(REVC_WATCH_HOLD)' \
	SPEF_SLOW=$(1)/signoff-$(2)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(1)/signoff-$(2)/parasitics/ff_n40C_1v95.spef \
	$(PNR) scripts/path_classes.tcl > $(1)/logs/path_classes_$(2).log 2>&1 || { tail -30 $(1)/logs/path_classes_$(2).log; exit 1; }; \
	cat $@

$(REVC_DIR)/reports/path_classes_%.txt: scripts/path_classes.tcl $(REVC_DIR)/final.odb
	$(call grade_path_classes,$(REVC_DIR),$*,$(REVC_PATCH_ENDPOINTS),4)

.PHONY: revc-path-classes
revc-path-classes: $(foreach grade,c80 c83 c90,$(REVC_DIR)/reports/path_classes_$(grade).txt)
