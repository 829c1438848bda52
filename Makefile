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
-include flow/revf.mk
-include flow/tdps.mk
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

# content stamps: a stamp is rewritten only when the hash of its inputs changes, so dates alone never rebuild. The new
# hash goes to a file named after the shell's process, since two makes side by side may stamp the same file.
# $(call stamp,files,words)
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# macro liberty without the address and mask slew limit
sram-lib: $(SRAM_LIB)
$(SRAM_LIB): FORCE
	@mkdir -p $(@D)
	@sed -e '/max_transition *: *0\.04 *;/d' $(SRAM_LIB_KIT) > $@.$$$$ && \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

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
	$(MAKE) reve-source
	signoff run signoff/tdp_e80.toml --only design,bench -j 4 --out build/ci/bench-e80
	$(MAKE) revf-source
	signoff run signoff/tdp_f80.toml --only design,bench -j 4 --out build/ci/bench-f80
	$(MAKE) prove-mutants
	$(MAKE) prove-mutants-cases
	$(MAKE) atpg-case
	$(MAKE) synth
	$(MAKE) $(PLACE_TARGET)
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)
	$(MAKE) tdps-ci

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

# full sign-off in parts of at most six hours on 15 cores, each of which builds what it needs from an empty build
# folder. A part goes on after a failed step, check or run, and ends with its summary in build/summary and a failure
# where anything failed.
FINAL_TARGET ?= gds views-80
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
SIGNOFF_CHECKS = 'scan-shift SCAN_NETLIST=$(FINAL_NETLIST)' 'scan-shift-cases SCAN_NETLIST=$(FINAL_NETLIST)' \
	xcheck 'xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST)' xcheck-cases floorplan-check clock-report clock-report-routed clock-paths \
	prove-mutants prove-mutants-cases
SUMMARY_DIR = build/summary

# run 04's routed layout, which a rebuild from a clean checkout must give byte for byte. The comparison builds nothing,
# so that it never starts a layout run.
LAYOUT_DEF_SHA = 3c58e1015577e0054fcade0a86ecb3784c577bc89875cf4fa33cb1cac0806ecc
LAYOUT_GDS_SHA = f53e56fbec3f3e08e5b0e5f017c725bbfe48f4a395abd9c0061b8742eb049be4

.PHONY: r80-recorded r80-parasitics signoff-checks signoff-rebuild signoff-runs-ab signoff-runs-c signoff-runs-d signoff-runs-e signoff-runs-f
r80-recorded:
	echo "$(LAYOUT_DEF_SHA)  $(LAYOUT_DIR)/final.def" | sha256sum --check
	echo "$(LAYOUT_GDS_SHA)  $(LAYOUT_DIR)/final.gds" | sha256sum --check

# run 04's layout with its own checks, without its views and sign-off run
signoff-checks:
	@mkdir -p $(DFT_DIR); rm -f $(DFT_DIR)/checks.txt
	$(MAKE) gds
	@mkdir -p $(DFT_DIR); status=0; \
	for check in r80-recorded $(SIGNOFF_CHECKS); do \
		if $(MAKE) $$check; then result=pass; else result=FAIL; status=1; fi; \
		echo "$$check: $$result" >> $(DFT_DIR)/checks.txt; \
	done; \
	cat $(DFT_DIR)/checks.txt; \
	exit $$status

# run 04's parasitics as sign-off extracts them, which the 90 MHz round reads. The round takes a run's parasitics only
# where the run also read the GDS streamed from the DEF, so a run of the extraction and LVS alone is made where no run
# has judged the layout yet. Its parasitics are the whole run's but for the date line, as revision E's judging and
# release runs show. Should its report still name no GDS, the whole run follows.
r80_judged = python3 scripts/judged_parasitics.py --def $(LAYOUT_DIR)/final.def --corner ss_100C_1v60 build/signoff/$(LEVEL)

r80-parasitics:
	@test -f $(LAYOUT_DIR)/final.gds || { echo "no $(LAYOUT_DIR)/final.gds: make gds first"; exit 1; }
	@mkdir -p $(DFT_DIR)
	if test -z "$$($(r80_judged))"; then \
		signoff run signoff/$(LEVEL).toml --only parasitics,lvs -j 4 > $(DFT_DIR)/r80_parasitics.log 2>&1; \
		tail -n 1 $(DFT_DIR)/r80_parasitics.log; \
	fi
	if test -z "$$($(r80_judged))"; then \
		echo "the run names no GDS of $(LAYOUT_DIR)/final.def, so the whole run is made"; \
		signoff run signoff/$(LEVEL).toml -j 4 > $(DFT_DIR)/r80_signoff.log 2>&1; \
		tail -n 1 $(DFT_DIR)/r80_signoff.log; \
	fi
	@test -n "$$($(r80_judged))" || { echo "no sign-off run in build/signoff/$(LEVEL) judged $(LAYOUT_DIR)/final.def"; exit 1; }
	@echo "run 04's parasitics: $$($(r80_judged))"

# one step of a part, with its result in the part's summary
# $(call part_step,summary,make arguments)
part_step = mkdir -p $(dir $(1)); if $(MAKE) $(2); then echo "$(2): pass" >> $(1); else echo "$(2): FAIL" >> $(1); fi

# sign-off runs two at a time, since a run holds about 10 GB, each with ECO_SIGNOFF_OPTIONS and its verdict in the summary
# $(call part_runs,summary,configuration:folder list)
part_runs = printf '%s\n' $(2) | xargs -P $(ECO_SIGNOFF_PARALLEL) -I RUN sh -c 'run=RUN; mkdir -p $$(dirname $${run\#*:}); \
		signoff run $${run%%:*} $(ECO_SIGNOFF_OPTIONS) -j $(ECO_THREADS) --out $${run\#*:} > $${run\#*:}.log 2>&1' || true; \
	for run in $(2); do \
		verdict=$$(tail -n 1 $${run\#*:}.log 2>/dev/null); \
		echo "signoff run $${run%%:*} $(ECO_SIGNOFF_OPTIONS): $${verdict:-no verdict}" >> $(1); \
	done

# the checks of each revision go below the steps, and the part fails where a step or check failed or where a run ended
# neither in PASS nor in OPEN
# $(call part_end,summary,files of checks)
part_end = for file in $(2); do echo; echo "$$file"; cat $$file 2>/dev/null || echo "no checks: FAIL"; done >> $(1); \
	cat $(1); ! grep -q ': FAIL$$' $(1) && ! grep '^signoff run ' $(1) | grep -q -v -E '^signoff run [^:]*: SIGNOFF (PASS|OPEN)'

# every layout from run 04's to revision E's with its own checks and its recorded DEF and GDS. The 90 MHz round reads
# run 04's parasitics from sign-off, and revision E's clock per sink reads revision C's judging run, which its checks
# make. Revisions D and E share nothing but revision C's layout, so their checks run side by side, revision D's output
# going to its checks.log, once the pattern generator that both run has been built.
REBUILD_SUMMARY = $(SUMMARY_DIR)/rebuild.txt
REBUILD_CHECK_FILES = $(DFT_DIR)/checks.txt $(foreach revision,r83 r90 revb revc,$(eco_dir_$(revision))/checks.txt) \
	$(REVD_DIR)/checks.txt $(eco_dir_reve)/checks.txt $(eco_dir_revf)/checks.txt

signoff-rebuild:
	@mkdir -p $(SUMMARY_DIR); rm -f $(REBUILD_SUMMARY) $(REBUILD_CHECK_FILES)
	+$(call part_step,$(REBUILD_SUMMARY),signoff-checks)
	+$(call part_step,$(REBUILD_SUMMARY),r80-parasitics)
	+$(call part_step,$(REBUILD_SUMMARY),signoff-eco-checks ECO_REVISION=r83)
	+$(call part_step,$(REBUILD_SUMMARY),signoff-eco-checks ECO_REVISION=r90)
	+$(call part_step,$(REBUILD_SUMMARY),signoff-eco-checks ECO_REVISION=revb)
	+$(call part_step,$(REBUILD_SUMMARY),signoff-eco-checks ECO_REVISION=revc)
	-$(MAKE) --no-print-directory $(ATPG_ENGINE)
	+mkdir -p $(REVD_DIR); \
	{ $(call part_step,$(REBUILD_SUMMARY),revd-checks REVD_CHECK_VIEWS=) > $(REVD_DIR)/checks.log 2>&1; } & \
	$(call part_step,$(REBUILD_SUMMARY),signoff-eco-checks ECO_REVISION=reve); \
	wait
	+$(call part_step,$(REBUILD_SUMMARY),signoff-eco-checks ECO_REVISION=revf)
	@$(call part_end,$(REBUILD_SUMMARY),$(REBUILD_CHECK_FILES))

# the sign-off runs by revision, each part with the layouts and views that its runs judge. Run 04's run goes beside the
# 83.3 MHz revision's, whose round meets its periods on the flow's extraction too, and the 90 MHz round then reads run
# 04's parasitics. Revision D's checks run beside its runs, which end open by design.
RUNS_SUMMARY = $(SUMMARY_DIR)/runs-$(@:signoff-runs-%=%).txt
# the 80 MHz layout and the rounds up to revision C
RUNS_START = gds r80-parasitics 'eco ECO_REVISION=r90' 'revb-source revb-synth eco ECO_REVISION=revb' 'eco ECO_REVISION=revc'

signoff-runs-ab:
	@mkdir -p $(SUMMARY_DIR); rm -f $(RUNS_SUMMARY)
	+$(call part_step,$(RUNS_SUMMARY),$(FINAL_TARGET))
	+$(call part_step,$(RUNS_SUMMARY),r80-recorded)
	+$(call part_step,$(RUNS_SUMMARY),eco views-83 ECO_REVISION=r83)
	+$(call part_step,$(RUNS_SUMMARY),r83-recorded)
	$(call part_runs,$(RUNS_SUMMARY),signoff/$(LEVEL).toml:build/signoff/$(LEVEL) $(call eco_runs,r83))
	+$(call part_step,$(RUNS_SUMMARY),r80-parasitics)
	+$(call part_step,$(RUNS_SUMMARY),eco views-90 ECO_REVISION=r90)
	+$(call part_step,$(RUNS_SUMMARY),r90-recorded)
	+$(call part_step,$(RUNS_SUMMARY),revb-source revb-synth eco views-b ECO_REVISION=revb)
	+$(call part_step,$(RUNS_SUMMARY),revb-recorded)
	$(call part_runs,$(RUNS_SUMMARY),$(call eco_runs,r90) $(call eco_runs,revb))
	@$(call part_end,$(RUNS_SUMMARY))

signoff-runs-c:
	@mkdir -p $(SUMMARY_DIR); rm -f $(RUNS_SUMMARY)
	+@for step in $(RUNS_START) 'views-c ECO_REVISION=revc' revc-recorded; do $(call part_step,$(RUNS_SUMMARY),$$step); done
	$(call part_runs,$(RUNS_SUMMARY),$(call eco_runs,revc))
	@$(call part_end,$(RUNS_SUMMARY))

signoff-runs-d:
	@mkdir -p $(SUMMARY_DIR); rm -f $(RUNS_SUMMARY) $(REVD_DIR)/signoff.txt
	+@for step in $(RUNS_START) revd-recorded revd-signoff; do $(call part_step,$(RUNS_SUMMARY),$$step); done
	@$(call part_end,$(RUNS_SUMMARY),$(REVD_DIR)/signoff.txt)

signoff-runs-e:
	@mkdir -p $(SUMMARY_DIR); rm -f $(RUNS_SUMMARY)
	+@for step in $(RUNS_START) 'reve-source reve-synth eco views-e ECO_REVISION=reve' reve-recorded; do \
		$(call part_step,$(RUNS_SUMMARY),$$step); done
	$(call part_runs,$(RUNS_SUMMARY),$(call eco_runs,reve))
	@$(call part_end,$(RUNS_SUMMARY))

signoff-runs-f:
	@mkdir -p $(SUMMARY_DIR); rm -f $(RUNS_SUMMARY)
	+@for step in $(RUNS_START) 'reve-source reve-synth eco ECO_REVISION=reve' 'revf-source revf-synth eco views-f ECO_REVISION=revf' \
		revf-recorded; do $(call part_step,$(RUNS_SUMMARY),$$step); done
	$(call part_runs,$(RUNS_SUMMARY),$(call eco_runs,revf))
	@$(call part_end,$(RUNS_SUMMARY))

# the whole sign-off, part after part in one build folder; the derivative level's parts, its signoff-tdps among them,
# join here once they are written
DERIVATIVE_SIGNOFF_PARTS ?= signoff-tdps
SIGNOFF_PARTS = signoff-rebuild signoff-runs-ab signoff-runs-c signoff-runs-d signoff-runs-e signoff-runs-f $(DERIVATIVE_SIGNOFF_PARTS)

signoff:
	@mkdir -p $(SUMMARY_DIR); rm -f $(SUMMARY_DIR)/signoff.txt
	+@for part in $(SIGNOFF_PARTS); do $(call part_step,$(SUMMARY_DIR)/signoff.txt,$$part); done
	@$(call part_end,$(SUMMARY_DIR)/signoff.txt)
