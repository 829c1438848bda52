# revision B: the rtl, reference model and testbench of the frozen design with the patches of eco/revb, in a copy
REVB_DIR = build/ecob
REVB_SOURCE = $(REVB_DIR)/source
REVB_PATCHES = $(wildcard eco/revb/rtl.patch eco/revb/model.patch eco/revb/bench.patch)
REVB_RTL := $(patsubst rtl/%,$(REVB_SOURCE)/rtl/%,$(RTL))

$(REVB_DIR)/stamps/source.sha: FORCE
	@$(call stamp,$(RTL) $(wildcard tb/*) $(REVB_PATCHES),)

$(REVB_SOURCE)/patched: $(REVB_DIR)/stamps/source.sha
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)
	cp -r rtl tb $(REVB_SOURCE)/
	for patch in $(REVB_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REVB_SOURCE) < $$patch || exit 1; done
	touch $@

$(REVB_RTL): $(REVB_SOURCE)/patched

# the content of the patched rtl, so that a change of the testbench patch alone proves nothing again
$(REVB_DIR)/stamps/rtl.sha: $(REVB_SOURCE)/patched FORCE
	@$(call stamp,$(REVB_RTL),)

.PHONY: revb-source
revb-source: $(REVB_SOURCE)/patched

# a full synthesis of revision B's rtl, as the frozen one was made: sign-off's equivalence reads it, and its cell count
# stands beside the frozen netlist's, but the layout takes the gate-level patch instead
REVB_SYNTH_DIR = $(REVB_DIR)/synth

$(REVB_DIR)/stamps/synth.sha: $(REVB_SOURCE)/patched FORCE
	@$(call stamp,$(REVB_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

$(REVB_SYNTH_DIR)/$(TOP).v: $(REVB_DIR)/stamps/synth.sha $(SRAM_LIB)
	$(call synthesize,$@,$(REVB_SYNTH_DIR),$(PARAMETERS),$(REVB_RTL))

.PHONY: revb-synth
revb-synth: $(REVB_SYNTH_DIR)/$(TOP).v

# revision B's testbench on revision A's rtl, which must fail: the reason for changing the rtl after its freeze
REVB_ON_A = $(REVB_DIR)/bench-on-a

$(REVB_ON_A)/design.json: eco/revb/design_b80.json $(REVB_SOURCE)/patched
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace("$(REVB_SOURCE)/", "") for name in design["files"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

$(REVB_ON_A)/bench.toml: $(REVB_ON_A)/design.json flow/revb.mk
	printf 'include = "signoff/tdp.limits.toml"\ndesign = "%s"\n\n[[macro]]\nname = "%s"\nlef = "%s"\n' \
		$< $(SRAM) $(SRAM_LAYOUT_LEF) > $@

$(REVB_ON_A)/bench.txt: $(REVB_ON_A)/bench.toml
	-signoff run $< --only design,bench -j 4 --out $(REVB_ON_A)/signoff > $(REVB_ON_A)/signoff.log 2>&1
	grep -h '^FAIL\|^PASS\|^SIGNOFF' $(REVB_ON_A)/signoff.log > $@
	grep -h 'error\|expected\|but only' $(REVB_ON_A)/signoff/bench/*.log 2>/dev/null | sort | uniq | head -40 >> $@ || true
	cat $@
	grep -q '^FAIL *bench' $@ || { echo "revision B's testbench passes on revision A's rtl"; exit 1; }

.PHONY: revb-bench-on-a
revb-bench-on-a: $(REVB_ON_A)/bench.txt

# revision B's rtl against revision A's routed netlist, the start of its rounds: the proof must fail, and exactly at
# the registers that the change request reaches
$(REVB_DIR)/eqcheck/against_a.pass: RTL = $(REVB_RTL)
$(REVB_DIR)/eqcheck/against_a.pass: build/eco90/final.v $(REVB_DIR)/stamps/rtl.sha eco/revb/changed_points.txt \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	@test -d $(REVB_SYNTH_DIR)/stages || { echo "no synthesis of revision B's rtl in $(REVB_SYNTH_DIR)"; exit 1; }
	mkdir -p $(@D)
	-$(call prove,$(REVB_DIR)/eqcheck/against_a,$<,$(REVB_SYNTH_DIR)/stages)
	python3 scripts/changed_points.py --report $(REVB_DIR)/eqcheck/against_a/report.json \
		--expected eco/revb/changed_points.txt > $(REVB_DIR)/eqcheck/against_a.txt; \
	status=$$?; cat $(REVB_DIR)/eqcheck/against_a.txt; exit $$status
	touch $@

.PHONY: revb-proof-against-a
revb-proof-against-a: $(REVB_DIR)/eqcheck/against_a.pass

# slack by path class at each speed grade, with that grade's constraints, on the parasitics of its own sign-off run
# REVB_SIGNOFF_SUFFIX=-release takes the parasitics of the release runs
REVB_SIGNOFF_SUFFIX ?=
# the D pins that the patch drives: the eight flag-mask registers and ID bits 0 and 1 (? stands for a bracket)
REVB_PATCH_ENDPOINTS = u_peak.flag_mask*/D u_regs.read_data?0?$$_DFF_PP0_/D u_regs.read_data?1?$$_DFF_PP0_/D
REVB_PATCH_ENDPOINT_COUNT = 10
revb_grade_sdc_b80 = constraints/tdp_func.sdc
revb_grade_sdc_b83 = eco/constraints/tdp_func.sdc
revb_grade_sdc_b90 = eco/r90/constraints/tdp_func.sdc

$(REVB_DIR)/reports/path_classes_%.txt: scripts/path_classes.tcl $(REVB_DIR)/final.odb
	@test -f $(REVB_DIR)/signoff-$*$(REVB_SIGNOFF_SUFFIX)/parasitics/ss_100C_1v60.spef -a -f $(REVB_DIR)/signoff-$*$(REVB_SIGNOFF_SUFFIX)/parasitics/ff_n40C_1v95.spef || \
		{ echo "no parasitics of the sign-off run in $(REVB_DIR)/signoff-$*$(REVB_SIGNOFF_SUFFIX)"; exit 1; }
	mkdir -p $(REVB_DIR)/logs $(REVB_DIR)/reports
	RESULTS=$(REVB_DIR) THREADS=4 SDC_FILE=$(revb_grade_sdc_$*) REPORT=$@ \
	PATCH_ENDPOINTS='$(REVB_PATCH_ENDPOINTS)' PATCH_ENDPOINT_COUNT=$(REVB_PATCH_ENDPOINT_COUNT) \
	SPEF_SLOW=$(REVB_DIR)/signoff-$*$(REVB_SIGNOFF_SUFFIX)/parasitics/ss_100C_1v60.spef SPEF_FAST=$(REVB_DIR)/signoff-$*$(REVB_SIGNOFF_SUFFIX)/parasitics/ff_n40C_1v95.spef \
	$(PNR) scripts/path_classes.tcl > $(REVB_DIR)/logs/path_classes_$*.log 2>&1 || { tail -30 $(REVB_DIR)/logs/path_classes_$*.log; exit 1; }
	cat $@

.PHONY: revb-path-classes
revb-path-classes: $(foreach grade,b80 b83 b90,$(REVB_DIR)/reports/path_classes_$(grade).txt)
