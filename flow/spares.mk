# spare cells, version ties and cells that drive no load, judged on a routed DEF, by default revision C's
DEF ?= build/ecoc/final.def
SPARES_DIR ?= $(basename $(DEF))_spares
SPARE_START ?= build/ecob/final.def
NO_LOAD_ALLOWED ?= eco/revc/no_load_allowed.txt
SPARE_VIEWS = --lef $(CELL_LEF) --lef $(SRAM_LEF)
SPARE_SCRIPTS = scripts/spare_reach.py scripts/spare_map.py scripts/no_load.py scripts/check_floorplan.py
SPARE_CASES = $(basename $(notdir $(wildcard tests/cases/spares/*.case)))

# a case names the check that judges it
spare_reach = python3 scripts/spare_reach.py check --def $(1) $(SPARE_VIEWS)
no_load = python3 scripts/no_load.py --def $(1) $(SPARE_VIEWS) --allowed $(NO_LOAD_ALLOWED)
case_check = $(shell sed -n 's/^check: *//p' $(1))
case_verdict = $(if $(filter no_load,$(call case_check,$(1))),NO LOAD,SPARE REACH)

# the DEF is no prerequisite, since a rule of the ECO revision may make it, and this check must not start a round
spare_def = @test -f $(DEF) || { echo "no DEF $(DEF)"; exit 1; }; mkdir -p $(SPARES_DIR)

.PHONY: spare-reach spare-reach-case spare-map no-load

spare-reach:
	$(spare_def)
	$(call spare_reach,$(DEF)) --start $(SPARE_START) > $(SPARES_DIR)/spare_reach.txt; \
	status=$$?; cat $(SPARES_DIR)/spare_reach.txt; exit $$status

spare-map:
	$(spare_def)
	python3 scripts/spare_map.py --def $(DEF) $(SPARE_VIEWS) --map $(SPARES_DIR)/spare_map.csv \
		--versions $(SPARES_DIR)/version_ties.rst --inverted 0 --expect 0x2 > $(SPARES_DIR)/spare_map.txt; \
	status=$$?; cat $(SPARES_DIR)/spare_map.txt; exit $$status

no-load:
	$(spare_def)
	$(call no_load,$(DEF)) > $(SPARES_DIR)/no_load.txt; status=$$?; cat $(SPARES_DIR)/no_load.txt; exit $$status

$(SPARES_DIR)/stamps/def.sha: FORCE
	$(spare_def)
	@$(call stamp,$(DEF) $(SPARE_SCRIPTS) $(wildcard $(NO_LOAD_ALLOWED)),$(CELL_LEF) $(SRAM_LEF) $(NO_LOAD_ALLOWED))

# each case edits a copy of the DEF and must fail with every one of its expect lines
$(SPARES_DIR)/cases/%/failed: tests/cases/spares/%.case $(SPARES_DIR)/stamps/def.sha
	mkdir -p $(@D)
	python3 scripts/spare_reach.py case --def $(DEF) $(SPARE_VIEWS) --case $< --output $(@D)/final.def
	-$(call $(call case_check,$<),$(@D)/final.def) > $(@D)/check.log 2>&1
	cat $(@D)/check.log
	rm -f $(@D)/final.def
	$(call expect_failure,$<,$(@D)/check.log,$(call case_verdict,$<))
	@echo "$*: failed as expected"
	touch $@

# the DEF itself must pass first, so that each case fails through its own edit
spare-reach-case:
	$(MAKE) --no-print-directory spare-reach no-load
	$(MAKE) --no-print-directory $(foreach case,$(SPARE_CASES),$(SPARES_DIR)/cases/$(case)/failed)
