# revision E: no spare in use, spare flip-flops that are clocked and stitched into a chain counted as available,
# the spares left measured by type and region, ID bits 3:0 read 0x4
REVE_DIR ?= build/ecoe
REVE_DEF ?= $(REVE_DIR)/final.def
REVE_NETLIST ?= $(REVE_DIR)/final.v
REVE_SCAN_ORDER ?= $(REVE_DIR)/scan_order.txt
REVE_SPARES_DIR ?= $(basename $(REVE_DEF))_spares
REVE_ATPG_DIR ?= $(REVE_DIR)/atpg
REVE_ID_VALUE ?= 0x4
REVE_SPARE_SCRIPTS = scripts/spare_reach.py scripts/spare_map.py scripts/check_floorplan.py
REVE_SPARE_CASES = $(basename $(notdir $(wildcard tests/cases/spares/reve/*.case)))

# revision E's layout has no stitched spare, so the stitched_* cases edit a small DEF that has one
REVE_STITCHED_DEF = tests/cases/spares/reve/stitched.def
REVE_STITCHED_SCAN_ORDER = tests/cases/spares/reve/stitched_scan_order.txt
REVE_STITCHED_DIR = $(REVE_SPARES_DIR)/stitched
REVE_STITCHED_CASES = $(filter stitched_%,$(REVE_SPARE_CASES))

# $(call reve_map,def,folder,ID value,scan order) and its copies that expect revision C's and revision D's values
reve_map = python3 scripts/spare_map.py --def $(1) $(SPARE_VIEWS) --map $(2)/spare_map.csv \
	--versions $(2)/version_ties.rst --inverted 0 --states --none-used --scan-order $(4) --expect $(3)
reve_spare_map = $(call reve_map,$(1),$(2),$(REVE_ID_VALUE),$(or $(3),$(REVE_SCAN_ORDER)))
reve_revc_id_value = $(call reve_map,$(1),$(2),0x2,$(REVE_SCAN_ORDER))
reve_revd_id_value = $(call reve_map,$(1),$(2),0x3,$(REVE_SCAN_ORDER))
reve_spare_measure = python3 scripts/spare_reach.py measure --def $(1) $(SPARE_VIEWS) --states
reve_case_verdict = $(if $(filter reve_spare_measure,$(call case_check,$(1))),SPARE MEASURE,SPARE MAP)

# $(call logged,command,log): the command's output kept and shown, with its status
logged = $(1) > $(2); status=$$?; cat $(2); exit $$status

# the ECO revision makes the DEF and the scan order, so they are checked for here and not made
reve_inputs = @for input in $(REVE_DEF) $(REVE_SCAN_ORDER); do \
	test -f $$input || { echo "no $$input"; exit 1; }; done; mkdir -p $(REVE_SPARES_DIR)

.PHONY: reve-spare-map reve-spare-reach reve-stitched-map reve-spare-cases reve-version-cases reve-patterns

reve-spare-map: $(REVE_SCAN_ORDER)
	$(reve_inputs)
	$(call logged,$(call reve_spare_map,$(REVE_DEF),$(REVE_SPARES_DIR)),$(REVE_SPARES_DIR)/spare_map.txt)

reve-spare-reach:
	$(reve_inputs)
	$(call logged,$(call reve_spare_measure,$(REVE_DEF)),$(REVE_SPARES_DIR)/spare_reach_remaining.txt)

$(REVE_SPARES_DIR)/stamps/def.sha: FORCE
	$(reve_inputs)
	@$(call stamp,$(REVE_DEF) $(REVE_SCAN_ORDER) $(REVE_SPARE_SCRIPTS),$(CELL_LEF) $(SRAM_LEF) $(REVE_ID_VALUE))

reve-stitched-map:
	mkdir -p $(REVE_STITCHED_DIR)
	$(call logged,$(call reve_spare_map,$(REVE_STITCHED_DEF),$(REVE_STITCHED_DIR),$(REVE_STITCHED_SCAN_ORDER)),\
		$(REVE_STITCHED_DIR)/spare_map.txt)
	@grep -q '^states: .*, 1 stitched, ' $(REVE_STITCHED_DIR)/spare_map.txt || \
		{ echo "$(REVE_STITCHED_DEF): not exactly one stitched spare flip-flop"; exit 1; }

$(REVE_STITCHED_DIR)/stamps/def.sha: FORCE
	@$(call stamp,$(REVE_STITCHED_DEF) $(REVE_STITCHED_SCAN_ORDER) $(REVE_SPARE_SCRIPTS),\
		$(CELL_LEF) $(SRAM_LEF) $(REVE_ID_VALUE))

# $(call spare_case,def,verdict,scan order): the case edits a copy of the DEF, or judges the DEF as it stands when it
# has no edit, and must fail with every one of its expect lines
define spare_case
mkdir -p $(@D)
rm -f $(@D)/final.def
if grep -q '^\(def\|remove\):' $<; then \
	python3 scripts/spare_reach.py case --def $(1) $(SPARE_VIEWS) --case $< --output $(@D)/final.def; \
else ln -s $(abspath $(1)) $(@D)/final.def; fi
-$(call $(call case_check,$<),$(@D)/final.def,$(@D),$(3)) > $(@D)/check.log 2>&1
cat $(@D)/check.log
rm -f $(@D)/final.def
$(call expect_failure,$<,$(@D)/check.log,$(2))
@echo "$*: failed as expected"
touch $@
endef

$(REVE_SPARES_DIR)/cases/%/failed: tests/cases/spares/reve/%.case $(REVE_SPARES_DIR)/stamps/def.sha
	$(call spare_case,$(REVE_DEF),$(call reve_case_verdict,$<),$(REVE_SCAN_ORDER))

$(REVE_STITCHED_DIR)/%/failed: tests/cases/spares/reve/%.case $(REVE_STITCHED_DIR)/stamps/def.sha
	$(call spare_case,$(REVE_STITCHED_DEF),$(call reve_case_verdict,$<),$(REVE_STITCHED_SCAN_ORDER))

reve-version-cases: $(REVE_SPARES_DIR)/cases/revc_id_value/failed $(REVE_SPARES_DIR)/cases/revd_id_value/failed

# each DEF must pass first, so that each case fails through its own edit
reve-spare-cases:
	$(MAKE) --no-print-directory reve-spare-map reve-spare-reach reve-stitched-map
	$(MAKE) --no-print-directory $(foreach case,$(filter-out $(REVE_STITCHED_CASES),$(REVE_SPARE_CASES)),\
		$(REVE_SPARES_DIR)/cases/$(case)/failed) $(foreach case,$(REVE_STITCHED_CASES),$(REVE_STITCHED_DIR)/$(case)/failed)

# stuck-at patterns of revision E's netlist, with the stitched spares read from its spare map
reve-patterns: reve-spare-map
	$(MAKE) --no-print-directory atpg ATPG_NETLIST=$(REVE_NETLIST) ATPG_DIR=$(REVE_ATPG_DIR) \
		ATPG_SPARE_MAP=$(REVE_SPARES_DIR)/spare_map.csv
