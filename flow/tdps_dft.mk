# results in folders of the routed database that is signed off
TDPS_DFT_DIR = $(TDPS_FINAL_DIR)/dft
TDPS_LAYOUT_COPY = $(TDPS_DFT_DIR)/layout
TDPS_DEF = $(TDPS_FINAL_DIR)/final.def
TDPS_SCAN_ORDER = $(TDPS_FINAL_DIR)/scan_order.txt
# ID bits 3:0 of revision E
TDPS_ID_VALUE = 0x4

# The netlist and its scan order are copied, and copied again only when their content differs, so that no check
# asks make to build the layout that wrote them.
$(TDPS_LAYOUT_COPY)/final.v: FORCE
	@for file in final.v scan_order.txt; do \
		test -f $(TDPS_FINAL_DIR)/$$file || { echo "no $(TDPS_FINAL_DIR)/$$file"; exit 1; }; done
	@mkdir -p $(@D)
	@cmp -s $(TDPS_SCAN_ORDER) $(@D)/scan_order.txt || { cp $(TDPS_SCAN_ORDER) $(@D)/scan_order.txt; rm -f $@; }
	@cmp -s $(TDPS_FINAL_DIR)/final.v $@ || cp $(TDPS_FINAL_DIR)/final.v $@

.PHONY: tdps-scan-shift tdps-scan-shift-cases tdps-xcheck tdps-eqcheck tdps-version-proofs tdps-version-cases

# scan shift through every chain, then the chain lengths: the pixel chains balanced, and every spare flip-flop on a
# chain of its own clock, those of the register file's clusters (spare_frNN) on cfg_clk
TDPS_SCAN_VARIABLES = SCAN_NETLIST=$(TDPS_LAYOUT_COPY)/final.v SCAN_ORDER=$(TDPS_LAYOUT_COPY)/scan_order.txt \
	DFT_DIR=$(TDPS_DFT_DIR)
TDPS_CHAIN_CHECK = python3 scripts/scan_balance.py --order $(TDPS_LAYOUT_COPY)/scan_order.txt \
	--netlist $(TDPS_LAYOUT_COPY)/final.v --balanced clk --within 2 \
	--domain 'spare_f[0-9]+_flop_[0-9]+=clk' --domain 'spare_fr[0-9]+_flop_[0-9]+=cfg_clk'
TDPS_CHAIN_CASES = $(basename $(notdir $(wildcard tests/cases/scan_balance/*.case)))

tdps-scan-shift: $(TDPS_LAYOUT_COPY)/final.v
	$(MAKE) --no-print-directory scan-shift $(TDPS_SCAN_VARIABLES)
	$(call logged,$(TDPS_CHAIN_CHECK),$(TDPS_DFT_DIR)/chains.txt)

$(TDPS_DFT_DIR)/chain_cases/%/failed: tests/cases/scan_balance/%.case $(TDPS_LAYOUT_COPY)/final.v scripts/scan_balance.py
	mkdir -p $(@D)
	-$(TDPS_CHAIN_CHECK) --case $< > $(@D)/check.log 2>&1
	cat $(@D)/check.log
	$(call expect_failure,$<,$(@D)/check.log,SCAN CHAINS)
	@echo "$*: failed as expected"
	touch $@

tdps-scan-shift-cases: $(TDPS_LAYOUT_COPY)/final.v
	$(MAKE) --no-print-directory scan-shift-cases $(TDPS_SCAN_VARIABLES)
	$(MAKE) --no-print-directory $(foreach case,$(TDPS_CHAIN_CASES),$(TDPS_DFT_DIR)/chain_cases/$(case)/failed)

tdps-xcheck: $(TDPS_LAYOUT_COPY)/final.v
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$< DFT_DIR=$(TDPS_DFT_DIR)

# The routed netlist against revision E's rtl, with the derivative's synthesis as hints. The proof must pass with
# every comparable point compared and none left undecided. The rtl is a simple assignment, private to the proof, so
# that the patched copies that it depends on are still made from the rtl that they take.
TDPS_EQCHECK_DIR = $(TDPS_FINAL_DIR)/eqcheck
tdps_synthesis = @test -f $(SRAM_LIB) -a -d $(TDPS_SYNTH_DIR)/stages || \
	{ echo "no synthesis of the derivative in $(TDPS_SYNTH_DIR): make tdps-synth first"; exit 1; }
# $(call tdps_complete,proof folder)
tdps_complete = python3 scripts/changed_points.py --report $(1)/report.json --expected /dev/null --complete $(1).log \
	> $(1).txt; status=$$?; cat $(1).txt; exit $$status

$(TDPS_EQCHECK_DIR)/final.pass: private RTL := $(REVE_RTL)
$(TDPS_EQCHECK_DIR)/final.pass: $(TDPS_LAYOUT_COPY)/final.v $(REVE_DIR)/stamps/rtl.sha scripts/changed_points.py \
		$(EQUIV_SCRIPT) tools/tools.mk
	$(tdps_synthesis)
	mkdir -p $(@D)
	$(call prove,$(@D)/final,$<,$(TDPS_SYNTH_DIR)/stages)
	$(call tdps_complete,$(@D)/final)
	grep -h '^proof:' $(@D)/final.log > $@

tdps-eqcheck: $(TDPS_EQCHECK_DIR)/final.pass
	cat $<

# for each ID bit, revision E's rtl with the bit inverted against the routed netlist with the bit's tie net on the
# other output of its tie cell, which must prove equal
TDPS_VERSION_DIR = $(TDPS_FINAL_DIR)/version
TDPS_VERSION_BITS = 0 1 2 3

$(TDPS_VERSION_DIR)/bit_%/patched: $(REVE_SOURCE)/patched scripts/version_variant.py
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(REVE_SOURCE)/rtl $(@D)/rtl
	python3 scripts/version_variant.py --bit $* --rtl $(REVE_SOURCE)/rtl/tdp_regs.v --output $(@D)/rtl/tdp_regs.v
	touch $@

$(TDPS_VERSION_DIR)/bit_%/final.v: $(TDPS_LAYOUT_COPY)/final.v scripts/version_variant.py
	mkdir -p $(@D)
	python3 scripts/version_variant.py --bit $* --netlist $< --output $@

$(foreach bit,$(TDPS_VERSION_BITS),$(eval $(TDPS_VERSION_DIR)/bit_$(bit)/proof.pass: \
	private RTL := $(patsubst $(REVE_SOURCE)/%,$(TDPS_VERSION_DIR)/bit_$(bit)/%,$(REVE_RTL))))
$(TDPS_VERSION_DIR)/bit_%/proof.pass: $(TDPS_VERSION_DIR)/bit_%/final.v $(TDPS_VERSION_DIR)/bit_%/patched \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	$(tdps_synthesis)
	$(call prove,$(@D)/proof,$<,$(TDPS_SYNTH_DIR)/stages)
	$(call tdps_complete,$(@D)/proof)
	grep -h '^proof:' $(@D)/proof.log > $@

# the same variant against revision E's rtl as it stands must fail, at that bit's read data register alone
$(TDPS_VERSION_DIR)/bit_%/unchanged.failed: private RTL := $(REVE_RTL)
$(TDPS_VERSION_DIR)/bit_%/unchanged.failed: $(TDPS_VERSION_DIR)/bit_%/final.v $(REVE_DIR)/stamps/rtl.sha \
		scripts/changed_points.py $(EQUIV_SCRIPT) tools/tools.mk
	$(tdps_synthesis)
	echo 'u_regs.read_data[$*]$$_DFF_PP0_:data' > $(@D)/unchanged_expected.txt
	-$(call prove,$(@D)/unchanged,$<,$(TDPS_SYNTH_DIR)/stages)
	python3 scripts/changed_points.py --report $(@D)/unchanged/report.json --expected $(@D)/unchanged_expected.txt \
		--undecided-allowed > $(@D)/unchanged.txt; status=$$?; cat $(@D)/unchanged.txt; exit $$status
	touch $@

tdps-version-proofs: $(foreach bit,$(TDPS_VERSION_BITS),$(TDPS_VERSION_DIR)/bit_$(bit)/proof.pass)
	cat $^

tdps-version-cases: $(foreach bit,$(TDPS_VERSION_BITS),$(TDPS_VERSION_DIR)/bit_$(bit)/unchanged.failed)
	cat $(foreach bit,$(TDPS_VERSION_BITS),$(TDPS_VERSION_DIR)/bit_$(bit)/unchanged.txt)

# Spare reach judged against the limits of section Revision C: tapeout base, with the spare flip-flops that are
# clocked and stitched counted as spares, and every spare at most 2 % of the standard cells. The spare map shows
# them in their third state and reads ID bits 3:0, each from its tie's level.
TDPS_SPARES_DIR = $(TDPS_FINAL_DIR)/spares
TDPS_SPARE_LIMIT = 2
TDPS_SPARE_CASES = $(basename $(notdir $(wildcard tests/cases/spares/tdps/*.case)))

tdps_spare_reach = python3 scripts/spare_reach.py check --states --limit $(TDPS_SPARE_LIMIT) --def $(1) $(SPARE_VIEWS)
# the same check with the share taken of a start of nine cells, for its case
tdps_spare_share = $(call tdps_spare_reach,$(1)) --start tests/cases/spares/reve/stitched.def
# $(call tdps_spare_map,def,folder,scan order)
tdps_spare_map = python3 scripts/spare_map.py --def $(1) $(SPARE_VIEWS) --map $(2)/spare_map.csv \
	--versions $(2)/version_ties.rst --states --none-used --scan-order $(3) --expect $(TDPS_ID_VALUE)
tdps_case_verdict = $(if $(filter tdps_spare_map,$(call case_check,$(1))),SPARE MAP,SPARE REACH)

# the layout makes the DEF and the scan order, so they are checked for here and not made
tdps_spare_inputs = @for input in $(TDPS_DEF) $(TDPS_SCAN_ORDER); do \
	test -f $$input || { echo "no $$input"; exit 1; }; done; mkdir -p $(TDPS_SPARES_DIR)

.PHONY: tdps-spare-reach tdps-spare-reach-cases tdps-spare-map

tdps-spare-reach:
	$(tdps_spare_inputs)
	$(call logged,$(call tdps_spare_reach,$(TDPS_DEF)),$(TDPS_SPARES_DIR)/spare_reach.txt)

tdps-spare-map:
	$(tdps_spare_inputs)
	$(call logged,$(call tdps_spare_map,$(TDPS_DEF),$(TDPS_SPARES_DIR),$(TDPS_SCAN_ORDER)),$(TDPS_SPARES_DIR)/spare_map.txt)

$(TDPS_SPARES_DIR)/stamps/def.sha: FORCE
	$(tdps_spare_inputs)
	@$(call stamp,$(TDPS_DEF) $(TDPS_SCAN_ORDER) scripts/spare_reach.py scripts/spare_map.py scripts/check_floorplan.py,\
		$(CELL_LEF) $(SRAM_LEF) $(TDPS_ID_VALUE) $(TDPS_SPARE_LIMIT))

$(TDPS_SPARES_DIR)/cases/%/failed: tests/cases/spares/tdps/%.case $(TDPS_SPARES_DIR)/stamps/def.sha
	$(call spare_case,$(TDPS_DEF),$(call tdps_case_verdict,$<),$(TDPS_SCAN_ORDER))

# the DEF must pass first, so that each case fails through its own edit
tdps-spare-reach-cases:
	$(MAKE) --no-print-directory tdps-spare-reach tdps-spare-map
	$(MAKE) --no-print-directory $(foreach case,$(TDPS_SPARE_CASES),$(TDPS_SPARES_DIR)/cases/$(case)/failed)

# Stuck-at patterns with the stitched spare flip-flops read from the spare map, so that the generator models them on
# their chains. The report must give the test coverage of the specification, a chain test, every flip-flop on a
# chain and every stitched spare of the map among them.
TDPS_ATPG_DIR = $(TDPS_FINAL_DIR)/atpg
TDPS_REPLAY_DIR = $(TDPS_FINAL_DIR)/replay
TDPS_COVERAGE_LIMIT = 95
TDPS_REPLAY_VARIABLES = REPLAY_NETLIST=$(TDPS_FINAL_DIR)/final.v PATTERNS=$(TDPS_ATPG_DIR)/patterns.txt \
	REPLAY_DIR=$(TDPS_REPLAY_DIR)
# the released cases that take their fault from the generator's report, and the derivative's own
TDPS_REPLAY_CASES = $(basename $(notdir $(shell grep -l '^planted: ' tests/cases/replay/*.case 2>/dev/null))) \
	$(addprefix tdps/,$(basename $(notdir $(wildcard tests/cases/replay/tdps/*.case))))

# $(call tdps_patterns_verdict,report,stitched spare flip-flops of the map)
tdps_patterns_verdict = awk -v limit=$(TDPS_COVERAGE_LIMIT) -v stitched=$(2) ' \
	/^test coverage: / { coverage = $$3 } /^patterns: / { patterns = $$2 } /^chain test: / { chain = $$3 } \
	/^flip-flops: / { flops = $$0; print } \
	END { \
		printf "test coverage %s %%, %d patterns, chain test of %d cycles\n", coverage, patterns, chain; \
		if (coverage == "" || coverage + 0 < limit) problems = problems "FAIL test coverage " coverage " %, under " limit " %\n"; \
		if (patterns + 0 < 1) problems = problems "FAIL no pattern\n"; \
		if (chain + 0 < 1) problems = problems "FAIL no chain test\n"; \
		if (flops ~ /on no chain/) problems = problems "FAIL flip-flops taken as unknown for being on no chain\n"; \
		found = match(flops, /[0-9]+ of them stitched spares/) ? substr(flops, RSTART, RLENGTH) + 0 : 0; \
		if (found != stitched) problems = problems "FAIL " found " stitched spare flip-flops modelled, the spare map has " stitched "\n"; \
		printf "%s", problems; print (problems == "" ? "PATTERNS REPORT PASS" : "PATTERNS REPORT FAIL"); \
		exit (problems != "") }' $(1)
tdps_stitched = $$(grep -c ',stitched,' $(TDPS_SPARES_DIR)/spare_map.csv)

.PHONY: tdps-patterns tdps-patterns-cases tdps-patterns-replay tdps-patterns-replay-cases

tdps-patterns: tdps-spare-map
	$(MAKE) --no-print-directory atpg ATPG_NETLIST=$(TDPS_FINAL_DIR)/final.v ATPG_DIR=$(TDPS_ATPG_DIR) \
		ATPG_SPARE_MAP=$(TDPS_SPARES_DIR)/spare_map.csv
	$(call logged,$(call tdps_patterns_verdict,$(TDPS_ATPG_DIR)/report.txt,$(tdps_stitched)),$(TDPS_ATPG_DIR)/verdict.txt)

# the report's judgement must fail on a coverage under the limit and on flip-flops left off the chains, each with its
# own finding, once the report itself passes
tdps-patterns-cases:
	@test -f $(TDPS_ATPG_DIR)/report.txt || { echo "no $(TDPS_ATPG_DIR)/report.txt: make tdps-patterns first"; exit 1; }
	$(call tdps_patterns_verdict,$(TDPS_ATPG_DIR)/report.txt,$(tdps_stitched)) > /dev/null || \
		{ echo "$(TDPS_ATPG_DIR)/report.txt does not pass, so no case can fail through its own edit"; exit 1; }
	mkdir -p $(TDPS_ATPG_DIR)/cases
	sed 's/^test coverage: .*/test coverage: 94.99 %/' $(TDPS_ATPG_DIR)/report.txt > $(TDPS_ATPG_DIR)/cases/coverage.txt
	sed 's/^\(flip-flops: .*\)/\1, 3 on no chain, taken as unknown/' $(TDPS_ATPG_DIR)/report.txt > $(TDPS_ATPG_DIR)/cases/unscanned.txt
	for case in coverage unscanned; do \
		if $(call tdps_patterns_verdict,$(TDPS_ATPG_DIR)/cases/$$case.txt,$(tdps_stitched)) > $(TDPS_ATPG_DIR)/cases/$$case.log; then \
			echo "$$case: the report was judged good, but must fail"; exit 1; fi; \
		cat $(TDPS_ATPG_DIR)/cases/$$case.log; \
	done
	grep -q '^FAIL test coverage 94.99 %, under $(TDPS_COVERAGE_LIMIT) %' $(TDPS_ATPG_DIR)/cases/coverage.log
	grep -q '^FAIL flip-flops taken as unknown for being on no chain' $(TDPS_ATPG_DIR)/cases/unscanned.log
	@echo "coverage, unscanned: failed as expected"

tdps-patterns-replay:
	$(MAKE) --no-print-directory patterns-replay $(TDPS_REPLAY_VARIABLES)

tdps-patterns-replay-cases:
	$(MAKE) --no-print-directory $(TDPS_REPLAY_VARIABLES) \
		$(foreach case,$(TDPS_REPLAY_CASES),$(TDPS_REPLAY_DIR)/cases/$(case)/failed)
