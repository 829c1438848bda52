SHELL = /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

TOP = tdp_top
LEVEL = tdp

# the size is the rtl default of TRACKS, which the testbench and sign-off read too; set it here only for trials
TRACKS ?=
PARAMETERS = $(if $(TRACKS),TRACKS=$(TRACKS))

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LIB_SLOW = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_LIB_KIT = $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB = build/kit/$(SRAM)_TT_1p8V_25C.lib

# constraints
SDC_FUNC = constraints/tdp_func.sdc
SDC_SHIFT = constraints/tdp_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/tdp_common.sdc

KIT_VIEWS = $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SRAM_LIB_KIT)

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
STAMPS = build/stamps

include tools/tools.mk
-include flow/layout.mk
-include flow/clock_sinks.mk
-include flow/revb.mk
-include flow/revc.mk
-include flow/revd.mk
-include flow/reve.mk
-include flow/eco.mk
-include flow/replay.mk
-include flow/spares.mk
-include flow/masks.mk
-include flow/revd_spares.mk
-include flow/reve_spares.mk
-include flow/atpg.mk

LAYOUT_DIR ?= build/layout
PLACED_NETLIST ?= $(LAYOUT_DIR)/placed.v
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def
PLACE_TARGET ?= place
FLOORPLAN_CHECK_TARGET ?= floorplan-check

.PHONY: all ci checks prove-mutants prove-mutants-cases synth units eqcheck eqcheck-synth early sram-lib clean-synth FORCE
FORCE:

all: synth

# content stamps: a stamp is rewritten only when the hash of its inputs changes, so dates alone never rebuild
# $(call stamp,files,words)
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# macro liberty without the address and mask slew limit
sram-lib: $(SRAM_LIB)
$(SRAM_LIB): FORCE
	@mkdir -p $(@D)
	@sed -e '/max_transition *: *0\.04 *;/d' $(SRAM_LIB_KIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(STAMPS)/synth.sha: FORCE
	@$(call stamp,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

# an unchanged netlist keeps its date, so the layout is not redone for an edit that synthesis removes
$(SYNTH_DIR)/synth.done: $(STAMPS)/synth.sha $(SRAM_LIB)
	$(call synthesize,$(SYNTH_NETLIST).new,$(SYNTH_DIR),$(PARAMETERS),$(RTL))
	if cmp -s $(SYNTH_NETLIST).new $(SYNTH_NETLIST); then rm $(SYNTH_NETLIST).new; else mv $(SYNTH_NETLIST).new $(SYNTH_NETLIST); fi
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done
	@test -f $@ || { rm -f $<; $(MAKE) $@; }

synth: $(SYNTH_NETLIST)

# cell count by unit at three sizes
UNIT_TRACKS = 16 32 64
UNIT_NETLISTS = $(foreach tracks,$(UNIT_TRACKS),build/units/tracks-$(tracks)/$(TOP).v)

$(STAMPS)/units-%.sha: FORCE
	@$(call stamp,$(RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$* $(TOOL_VERSIONS))

build/units/tracks-%/$(TOP).v: $(STAMPS)/units-%.sha $(SRAM_LIB)
	$(call synthesize,$@,$(@D),TRACKS=$*,$(RTL))

build/units/units.rst: $(UNIT_NETLISTS) scripts/unit_cells.py
	python3 scripts/unit_cells.py $(foreach tracks,$(UNIT_TRACKS),$(tracks)=build/units/tracks-$(tracks)) > $@
	cat $@

units: build/units/units.rst

# equivalence against the rtl
$(STAMPS)/eqcheck-synth.sha: $(SYNTH_NETLIST) FORCE
	@$(call stamp,$(RTL) $(SYNTH_NETLIST) $(EQUIV_SCRIPT) $(LIB_SLOW) $(SRAM_LIB_KIT) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

build/eqcheck/synth.pass: $(STAMPS)/eqcheck-synth.sha $(SRAM_LIB)
	mkdir -p build/eqcheck
	$(call prove,build/eqcheck/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	grep -h '^proof:' build/eqcheck/synth.log
	cp $< $@

eqcheck-synth: build/eqcheck/synth.pass

$(STAMPS)/eqcheck-placed.sha: $(PLACED_NETLIST) FORCE
	@$(call stamp,$(RTL) $(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_SCRIPT) $(LIB_SLOW) $(SRAM_LIB_KIT) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

build/eqcheck/placed.pass: $(STAMPS)/eqcheck-placed.sha $(SRAM_LIB)
	mkdir -p build/eqcheck
	$(call prove,build/eqcheck/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	grep -h '^proof:' build/eqcheck/placed.log
	cp $< $@

eqcheck: build/eqcheck/placed.pass

# sign-off
checks:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants

early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

# proof that the two surviving mutants change nothing that the design reads, and its failing case
FORMAL_DIR = build/formal

prove-mutants:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/proof tests/formal/mutants.sby proof > $(FORMAL_DIR)/proof.log 2>&1 || { tail -20 $(FORMAL_DIR)/proof.log; exit 1; }
	grep 'DONE (PASS' $(FORMAL_DIR)/proof.log

prove-mutants-cases:
	@mkdir -p $(FORMAL_DIR)
	if sby -f -d $(FORMAL_DIR)/wrong_head_held tests/formal/mutants.sby wrong_head_held > $(FORMAL_DIR)/wrong_head_held.log 2>&1; then \
		echo "wrong_head_held: proved, but must fail"; exit 1; fi
	grep 'failed assertion' $(FORMAL_DIR)/wrong_head_held.log

ci:
	$(MAKE) checks
	$(MAKE) stream-cases
	$(MAKE) revb-source
	signoff run signoff/tdp_b80.toml --only design,bench
	$(MAKE) prove-mutants
	$(MAKE) prove-mutants-cases
	$(MAKE) atpg-case
	$(MAKE) synth
	$(MAKE) $(PLACE_TARGET)
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

clean-synth:
	rm -rf $(SYNTH_DIR) build/units build/eqcheck $(STAMPS)

# scan shift and four-state simulations
.PHONY: scan-shift scan-shift-cases xcheck xcheck-rtl xcheck-netlist xcheck-cases signoff

DFT_DIR = build/dft
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL = $(SRAM_DIR)/verilog/$(SRAM).v
SIM_MODELS = $(CELL_MODELS) $(SRAM_MODEL)

# a case must fail with every one of its expect lines in the log
# $(call expect_failure,case,log,verdict)
expect_failure = grep -q '^expect: ' $(1) && grep -q '^$(3) FAIL' $(2) && ! grep -q '^$(3) PASS' $(2) && \
	sed -n 's/^expect: //p' $(1) | { status=0; while IFS= read -r text; do \
		grep -qF -- "$$text" $(2) || { echo "$(1): nothing like '$$text' in $(2)"; status=1; }; done; exit $$status; }

# the netlist and its scan order are copied together, out of the way of a layout run that rewrites them
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_ORDER ?= $(LAYOUT_DIR)/scan_order.txt
SCAN_DIR = $(DFT_DIR)/scan-$(basename $(notdir $(SCAN_NETLIST)))
SCAN_CASES = $(basename $(notdir $(wildcard tests/cases/scan/*.case)))

$(SCAN_DIR)/netlist.v: $(SCAN_NETLIST)
	mkdir -p $(@D)
	cp $(SCAN_ORDER) $(@D)/scan_order.txt
	cp $(SCAN_NETLIST) $@

$(SCAN_DIR)/lengths.f: $(SCAN_DIR)/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py plusargs --order $(@D)/scan_order.txt > $@

$(SCAN_DIR)/scan_shift.pass: $(SCAN_DIR)/lengths.f tests/scan_shift_tb.v $(SIM_MODELS) tools/tools.mk
	$(call simulate,$(@D)/scan_shift.log,scan_shift_tb,tests/scan_shift_tb.v $(@D)/netlist.v,$(SIM_MODELS),$<) || \
		{ tail -20 $(@D)/scan_shift.log; exit 1; }
	grep -h '^chain \|^scan_out\|^SCAN SHIFT' $(@D)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(@D)/scan_shift.log
	touch $@

scan-shift: $(SCAN_DIR)/scan_shift.pass

$(SCAN_DIR)/cases/%/netlist.v: tests/cases/scan/%.case $(SCAN_DIR)/netlist.v scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py bypass --case $< --order $(SCAN_DIR)/scan_order.txt \
		--netlist $(SCAN_DIR)/netlist.v --output $@

$(SCAN_DIR)/cases/%/failed: $(SCAN_DIR)/cases/%/netlist.v $(SCAN_DIR)/lengths.f tests/scan_shift_tb.v $(SIM_MODELS) tools/tools.mk
	-$(call simulate,$(@D)/scan_shift.log,scan_shift_tb,tests/scan_shift_tb.v $<,$(SIM_MODELS),$(SCAN_DIR)/lengths.f)
	$(call expect_failure,tests/cases/scan/$*.case,$(@D)/scan_shift.log,SCAN SHIFT)
	@echo "$*: failed as expected"
	touch $@

scan-shift-cases: $(foreach case,$(SCAN_CASES),$(SCAN_DIR)/cases/$(case)/failed)

# the rtl and one netlist from power-up, with the control outputs judged from the first clock after both resets
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR = $(DFT_DIR)/xcheck-$(basename $(notdir $(XCHECK_NETLIST)))
XCHECK_CASES = $(basename $(notdir $(wildcard tests/cases/xcheck/*.case)))

# $(call xcheck_run,folder,sources,argument files)
xcheck_run = mkdir -p $(1) && $(call simulate,$(1)/xcheck.log,xcheck_tb,tests/xcheck_tb.v $(2),$(SIM_MODELS),$(3))
xcheck_verdict = grep -h '^read \|unknown\|timed out\|report words\|^XCHECK' $(1)/xcheck.log && \
	grep -q '^XCHECK PASS' $(1)/xcheck.log && touch $(1)/xcheck.pass

$(DFT_DIR)/xcheck-rtl/xcheck.pass: tests/xcheck_tb.v $(RTL) design.json $(SIM_MODELS) tools/tools.mk
	$(call xcheck_run,$(@D),$(RTL)) || { tail -20 $(@D)/xcheck.log; exit 1; }
	$(call xcheck_verdict,$(@D))

$(XCHECK_DIR)/netlist.v: $(XCHECK_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(XCHECK_DIR)/xcheck.pass: $(XCHECK_DIR)/netlist.v tests/xcheck_tb.v $(SIM_MODELS) tools/tools.mk
	$(call xcheck_run,$(@D),$<) || { tail -20 $(@D)/xcheck.log; exit 1; }
	$(call xcheck_verdict,$(@D))

xcheck-rtl: $(DFT_DIR)/xcheck-rtl/xcheck.pass

xcheck-netlist: $(XCHECK_DIR)/xcheck.pass

xcheck: xcheck-rtl xcheck-netlist

$(DFT_DIR)/xcheck-cases/%/sources.f: tests/cases/xcheck/%.case $(RTL) design.json scripts/rtl_case.py
	python3 scripts/rtl_case.py --case $< --output $(@D)

$(DFT_DIR)/xcheck-cases/%/failed: $(DFT_DIR)/xcheck-cases/%/sources.f tests/xcheck_tb.v $(SIM_MODELS) tools/tools.mk
	-$(call xcheck_run,$(@D),,$<)
	$(call expect_failure,tests/cases/xcheck/$*.case,$(@D)/xcheck.log,XCHECK)
	@echo "$*: failed as expected"
	touch $@

xcheck-cases: $(foreach case,$(XCHECK_CASES),$(DFT_DIR)/xcheck-cases/$(case)/failed)

# full sign-off
# every check runs even after one has failed, so that a run reports all of them
FINAL_TARGET ?= gds views-80
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
SIGNOFF_CHECKS = 'scan-shift SCAN_NETLIST=$(FINAL_NETLIST)' 'scan-shift-cases SCAN_NETLIST=$(FINAL_NETLIST)' \
	xcheck 'xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST)' xcheck-cases floorplan-check clock-report clock-report-routed clock-paths \
	prove-mutants prove-mutants-cases

signoff:
	$(MAKE) $(FINAL_TARGET)
	@mkdir -p $(DFT_DIR); rm -f $(DFT_DIR)/signoff.txt; status=0; \
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$check: $$result" >> $(DFT_DIR)/signoff.txt; \
	done; \
	signoff run signoff/$(LEVEL).toml 2>&1 | tee $(DFT_DIR)/signoff.log; \
	verdict=$$(tail -n 1 $(DFT_DIR)/signoff.log); \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	echo "signoff run: $${verdict:-no verdict}" >> $(DFT_DIR)/signoff.txt; \
	cat $(DFT_DIR)/signoff.txt; \
	for revision in r83 r90 revb revc; do \
		if $(MAKE) signoff-eco ECO_REVISION=$$revision; then result=pass; else result=FAIL; status=1; fi; \
		echo "signoff-eco $$revision: $$result"; \
	done; \
	if $(MAKE) revd-checks; then result=pass; else result=FAIL; status=1; fi; \
	echo "revd-checks: $$result"; \
	if $(MAKE) signoff-eco ECO_REVISION=reve; then result=pass; else result=FAIL; status=1; fi; \
	echo "signoff-eco reve: $$result"; \
	exit $$status
