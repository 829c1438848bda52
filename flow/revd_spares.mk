# revision D: used spares marked, the spares left measured, ID bits 3:0 read 0x3
REVD_DEF ?= build/ecod/final.def
REVD_SPARES_DIR ?= $(basename $(REVD_DEF))_spares
REVD_ID_VALUE ?= 0x3
REVD_SPARE_VIEWS = --lef $(CELL_LEF) --lef $(SRAM_LEF)
REVD_SPARE_CASES = $(basename $(notdir $(wildcard tests/cases/spares/revd/*.case)))

# $(call revd_spare_map,def,folder) and its copy that expects revision C's value
revd_map = python3 scripts/spare_map.py --def $(1) $(REVD_SPARE_VIEWS) --map $(2)/spare_map.csv \
	--versions $(2)/version_ties.rst --inverted 0 --mark-used --expect $(3)
revd_spare_map = $(call revd_map,$(1),$(2),$(REVD_ID_VALUE))
revc_id_value = $(call revd_map,$(1),$(2),0x2)
revd_spare_measure = python3 scripts/spare_reach.py measure --def $(1) $(REVD_SPARE_VIEWS)
revd_case_check = $(shell sed -n 's/^check: *//p' $(1))
revd_case_verdict = $(if $(filter revd_spare_measure,$(call revd_case_check,$(1))),SPARE MEASURE,SPARE MAP)

# the ECO revision makes the DEF, so it is checked for here and not made
revd_def = @test -f $(REVD_DEF) || { echo "no DEF $(REVD_DEF)"; exit 1; }; mkdir -p $(REVD_SPARES_DIR)

.PHONY: revd-spare-map revd-spare-reach revd-spare-cases revd-version-case

revd-spare-map:
	$(revd_def)
	$(call revd_spare_map,$(REVD_DEF),$(REVD_SPARES_DIR)) > $(REVD_SPARES_DIR)/spare_map.txt; \
	status=$$?; cat $(REVD_SPARES_DIR)/spare_map.txt; exit $$status

revd-spare-reach:
	$(revd_def)
	$(call revd_spare_measure,$(REVD_DEF)) > $(REVD_SPARES_DIR)/spare_reach_remaining.txt; \
	status=$$?; cat $(REVD_SPARES_DIR)/spare_reach_remaining.txt; exit $$status

$(REVD_SPARES_DIR)/stamps/def.sha: FORCE
	$(revd_def)
	@$(call stamp,$(REVD_DEF) scripts/spare_reach.py scripts/spare_map.py scripts/check_floorplan.py,$(CELL_LEF) $(SRAM_LEF) $(REVD_ID_VALUE))

# a case without an edit judges the DEF as it stands
$(REVD_SPARES_DIR)/cases/%/failed: tests/cases/spares/revd/%.case $(REVD_SPARES_DIR)/stamps/def.sha
	mkdir -p $(@D)
	rm -f $(@D)/final.def
	if grep -q '^\(def\|remove\):' $<; then \
		python3 scripts/spare_reach.py case --def $(REVD_DEF) $(REVD_SPARE_VIEWS) --case $< --output $(@D)/final.def; \
	else ln -s $(abspath $(REVD_DEF)) $(@D)/final.def; fi
	-$(call $(call revd_case_check,$<),$(@D)/final.def,$(@D)) > $(@D)/check.log 2>&1
	cat $(@D)/check.log
	rm -f $(@D)/final.def
	$(call expect_failure,$<,$(@D)/check.log,$(call revd_case_verdict,$<))
	@echo "$*: failed as expected"
	touch $@

revd-version-case: $(REVD_SPARES_DIR)/cases/revc_id_value/failed

# the DEF itself must pass first, so that each case fails through its own edit
revd-spare-cases:
	$(MAKE) --no-print-directory revd-spare-map revd-spare-reach
	$(MAKE) --no-print-directory $(foreach case,$(REVD_SPARE_CASES),$(REVD_SPARES_DIR)/cases/$(case)/failed)
