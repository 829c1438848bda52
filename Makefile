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

LAYOUT_DIR ?= build/layout
PLACED_NETLIST ?= $(LAYOUT_DIR)/placed.v
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def
PLACE_TARGET ?= place
FLOORPLAN_CHECK_TARGET ?= floorplan-check

.PHONY: all ci checks synth units eqcheck eqcheck-synth early sram-lib clean-synth FORCE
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
	$(call prove,build/eqcheck/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	grep -h '^proof:' build/eqcheck/synth.log
	cp $< $@

eqcheck-synth: build/eqcheck/synth.pass

$(STAMPS)/eqcheck-placed.sha: $(PLACED_NETLIST) FORCE
	@$(call stamp,$(RTL) $(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_SCRIPT) $(LIB_SLOW) $(SRAM_LIB_KIT) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

build/eqcheck/placed.pass: $(STAMPS)/eqcheck-placed.sha $(SRAM_LIB)
	$(call prove,build/eqcheck/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	grep -h '^proof:' build/eqcheck/placed.log
	cp $< $@

eqcheck: build/eqcheck/placed.pass

# sign-off
checks:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants

early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

ci:
	$(MAKE) checks
	$(MAKE) synth
	$(MAKE) $(PLACE_TARGET)
	$(MAKE) eqcheck
	$(MAKE) early
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

clean-synth:
	rm -rf $(SYNTH_DIR) build/units build/eqcheck $(STAMPS)
