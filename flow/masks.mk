# layer by layer XOR of two streamed layouts, for a change that may touch only the masks in ALLOWED
BEFORE ?= build/ecoc/final.gds
AFTER ?=
ALLOWED ?= mcon met1 via met2 via2 met3
MASK_DIR ?= build/masks
OUT ?= $(MASK_DIR)
MASK_THREADS = 4

# $(call mask_diff,before,after,allowed,folder)
mask_diff = mkdir -p $(4) && set -o pipefail && \
	klayout -zz -r scripts/mask_diff.py -rd before=$(1) -rd after=$(2) -rd allowed='$(3)' -rd out=$(4) \
	-rd threads=$(MASK_THREADS) 2>&1 | tee $(4)/mask_diff.log

.PHONY: mask-diff mask-diff-cases

# the layouts are no prerequisites, so that a comparison never starts an ECO round
mask-diff:
	@test -n "$(AFTER)" || { echo "mask-diff needs AFTER=, the revised GDS"; exit 1; }
	$(call mask_diff,$(BEFORE),$(AFTER),$(ALLOWED),$(OUT))

# failing cases, each an edit of revision C's stream
MASK_CASE_GDS ?= build/ecoc/final.gds
MASK_CASE_DEF ?= $(basename $(MASK_CASE_GDS)).def
MASK_CASES = $(basename $(notdir $(wildcard tests/cases/masks/*.case)))
case_allowed = $(or $(shell sed -n 's/^allowed: *//p' $(1)),$(ALLOWED))

$(MASK_DIR)/stamps/case_base.sha: FORCE
	@test -f $(MASK_CASE_GDS) -a -f $(MASK_CASE_DEF) || { echo "no $(MASK_CASE_GDS) or $(MASK_CASE_DEF)"; exit 1; }
	@$(call stamp,$(MASK_CASE_GDS) $(MASK_CASE_DEF) scripts/mask_diff.py,$(ALLOWED))

# the unedited stream must pass against itself first, so that a case fails through its own edit
$(MASK_DIR)/cases/self/passed: $(MASK_DIR)/stamps/case_base.sha
	$(call mask_diff,$(MASK_CASE_GDS),$(MASK_CASE_GDS),$(ALLOWED),$(@D))
	touch $@

$(MASK_DIR)/cases/%/failed: tests/cases/masks/%.case $(MASK_DIR)/stamps/case_base.sha $(MASK_DIR)/cases/self/passed
	mkdir -p $(@D)
	klayout -zz -r scripts/mask_diff.py -rd case=$< -rd def_file=$(MASK_CASE_DEF) -rd gds=$(MASK_CASE_GDS) \
		-rd output=$(@D)/final.gds
	-$(call mask_diff,$(MASK_CASE_GDS),$(@D)/final.gds,$(call case_allowed,$<),$(@D))
	rm -f $(@D)/final.gds
	$(call expect_failure,$<,$(@D)/mask_diff.log,MASK DIFF)
	@echo "$*: failed as expected"
	touch $@

mask-diff-cases: $(foreach case,$(MASK_CASES),$(MASK_DIR)/cases/$(case)/failed)
