# stuck-at patterns and fault grading of a netlist, and the small cases of the generator
.PHONY: atpg atpg-case

ATPG_NETLIST ?= build/ecoc/final.v
ATPG_DIR ?= build/ecoc/atpg
ATPG_THREADS ?= 4
ATPG_HOLDS ?= test_mode=1,rst_n=1,cfg_rst_n=1
ATPG_SPARE_MAP ?=
ATPG_ENGINE = build/atpg/engine
ATPG_SOURCES = $(wildcard atpg/*.py)
ATPG_CASES = $(basename $(notdir $(wildcard tests/cases/atpg/*.case)))

# the generator imports python-sat (module pysat), which a machine without it must install from PyPI
atpg_check_sat = python3 -c 'import pysat.solvers' 2>/dev/null || { echo "python3 can't import pysat: pip install python-sat"; exit 1; }

$(ATPG_ENGINE): atpg/engine.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

# the netlist is copied, and copied again only when its content differs, so that the generator never asks make to
# build the layout that wrote it
$(ATPG_DIR)/netlist.v: FORCE
	@test -f $(ATPG_NETLIST) || { echo "$(ATPG_NETLIST) does not exist"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(ATPG_NETLIST) $@ || cp $(ATPG_NETLIST) $@

# a netlist with spare cells in use needs its spare map, which is copied in the same way
$(ATPG_DIR)/spare_map.csv: FORCE
	@test -f $(ATPG_SPARE_MAP) || { echo "$(ATPG_SPARE_MAP) does not exist"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(ATPG_SPARE_MAP) $@ || cp $(ATPG_SPARE_MAP) $@

atpg_spare_map = $(if $(ATPG_SPARE_MAP),$(ATPG_DIR)/spare_map.csv)

$(ATPG_DIR)/report.txt: $(ATPG_DIR)/netlist.v $(atpg_spare_map) $(ATPG_ENGINE) $(ATPG_SOURCES) $(LIB_TYPICAL) $(SRAM_LIB_KIT)
	@$(atpg_check_sat)
	set -o pipefail; python3 atpg/atpg.py $< --source $(ATPG_NETLIST) --liberty $(LIB_TYPICAL) --macro-liberty $(SRAM_LIB_KIT) \
		$(if $(ATPG_SPARE_MAP),--spare-map $(atpg_spare_map)) --engine $(ATPG_ENGINE) --hold $(ATPG_HOLDS) \
		--threads $(ATPG_THREADS) --output $(@D) 2>&1 | tee $(@D)/atpg.log

atpg: $(ATPG_DIR)/report.txt

# a case without expect lines must meet its counts, and one with expect lines must fail with them
build/atpg/cases/%/atpg.log: tests/cases/atpg/%.case $(ATPG_ENGINE) $(ATPG_SOURCES) $(wildcard tests/cases/atpg/*.v) \
		$(wildcard tests/cases/atpg/*.csv) FORCE
	@$(atpg_check_sat)
	@mkdir -p $(@D)
	-python3 atpg/atpg.py tests/cases/atpg/$$(sed -n 's/^netlist: //p' $<) $$(sed -n 's/^options: //p' $<) \
		--liberty $(LIB_TYPICAL) --engine $(ATPG_ENGINE) --threads 2 --expect $< --output $(@D) > $@ 2>&1

build/atpg/cases/%/checked: build/atpg/cases/%/atpg.log
	@grep -h '^count:\|^ATPG CASE' $< || tail -20 $<
	@if grep -q '^expect: ' tests/cases/atpg/$*.case; then \
		$(call expect_failure,tests/cases/atpg/$*.case,$<,ATPG CASE) && echo "$*: failed as expected"; \
	else \
		grep -q '^ATPG CASE PASS' $<; \
	fi
	@touch $@

atpg-case: $(foreach case,$(ATPG_CASES),build/atpg/cases/$(case)/checked)
