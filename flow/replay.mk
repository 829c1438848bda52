# scan pattern replay
.PHONY: patterns-replay patterns-replay-cases

REPLAY_NETLIST ?= build/layout/final.v
REPLAY_SCAN_ORDER ?= $(firstword $(wildcard $(dir $(REPLAY_NETLIST))scan_order.txt) build/layout/scan_order.txt)
REPLAY_DIR ?= build/replay
REPLAY_SLICE ?= 100
REPLAY_JOBS ?= 4

# one thread a slice, since four slices side by side finish sooner than one slice on four threads
$(REPLAY_DIR)/slices/%.pass $(REPLAY_DIR)/cases/%/failed: SIM_THREADS = 1

# the netlist, its scan order and the patterns are copied together, out of the way of runs that rewrite them, and
# copied again whenever their content differs, so that a folder can be used for another netlist or pattern set
$(REPLAY_DIR)/netlist.v: FORCE
	@mkdir -p $(@D)
	@cmp -s $(REPLAY_SCAN_ORDER) $(@D)/scan_order.txt || cp $(REPLAY_SCAN_ORDER) $(@D)/scan_order.txt
	@cmp -s $(REPLAY_NETLIST) $@ || cp $(REPLAY_NETLIST) $@

$(REPLAY_DIR)/patterns.txt: FORCE
	@test -n "$(PATTERNS)" || { echo "PATTERNS=file is not set"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(PATTERNS) $@ || cp $(PATTERNS) $@

$(REPLAY_DIR)/lengths.f: $(REPLAY_DIR)/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py plusargs --order $(@D)/scan_order.txt > $@

# the macro models without their message on every access
replay_quiet_macros = awk '$$1 == "$(SRAM)" { print "    defparam scan_patterns_tb.dut." $$2 " .VERBOSE = 0;" }' \
	$(REPLAY_DIR)/netlist.v

$(REPLAY_DIR)/replay_setup.v: $(REPLAY_DIR)/netlist.v
	{ echo 'module replay_setup;'; $(replay_quiet_macros); echo 'endmodule'; } > $@.new
	@grep -q VERBOSE $@.new || { echo "no $(SRAM) in $<"; exit 1; }
	mv $@.new $@

# a slice is the chain test alone, or FIRST-COUNT patterns
slice_plusargs = $(if $(filter chaintest,$(1)),+chaintest=1 +count=0,\
	+chaintest=0 +first=$(word 1,$(subst -, ,$(1))) +count=$(word 2,$(subst -, ,$(1))))
replay_sources = tests/scan_patterns_tb.v $(REPLAY_DIR)/netlist.v
replay_count = $(shell grep -c '^pattern ' $(REPLAY_DIR)/patterns.txt)
replay_slices = chaintest $(shell awk -v total=$(replay_count) -v size=$(REPLAY_SLICE) \
	'BEGIN { for (first = 0; first < total; first += size) print first "-" (total - first < size ? total - first : size) }')

$(REPLAY_DIR)/slices/%.pass: $(REPLAY_DIR)/lengths.f $(REPLAY_DIR)/replay_setup.v $(REPLAY_DIR)/patterns.txt \
		tests/scan_patterns_tb.v tools/tools.mk
	@mkdir -p $(@D)
	echo '+patterns=$(REPLAY_DIR)/patterns.txt $(call slice_plusargs,$*) +observed=$(@D)/$*.observed' > $(@D)/$*.f
	start=$$(date +%s); \
	$(call simulate,$(@D)/$*.log,scan_patterns_tb,$(replay_sources) $(REPLAY_DIR)/replay_setup.v,$(SIM_MODELS),$(REPLAY_DIR)/lengths.f $(@D)/$*.f); \
	echo $$(( $$(date +%s) - start )) > $(@D)/$*.seconds
	grep -h '^mismatch\|^PATTERNS' $(@D)/$*.log || { tail -20 $(@D)/$*.log; exit 1; }
	grep -q '^PATTERNS PASS' $(@D)/$*.log
	touch $@

# every slice runs even after one has failed, and the replay passes only when each of them has passed
patterns-replay: $(REPLAY_DIR)/lengths.f $(REPLAY_DIR)/replay_setup.v $(REPLAY_DIR)/patterns.txt
	@test $(replay_count) -gt 0 || { echo "$(PATTERNS) holds no pattern"; exit 1; }
	-$(MAKE) --no-print-directory -k -j$(REPLAY_JOBS) $(foreach slice,$(replay_slices),$(REPLAY_DIR)/slices/$(slice).pass)
	@status=0; seconds=0; \
	for slice in $(replay_slices); do \
		verdict=$$(grep -h '^PATTERNS' $(REPLAY_DIR)/slices/$$slice.log 2>/dev/null); \
		test -f $(REPLAY_DIR)/slices/$$slice.pass || status=1; \
		seconds=$$(( seconds + $$(cat $(REPLAY_DIR)/slices/$$slice.seconds 2>/dev/null || echo 0) )); \
		echo "$$slice: $${verdict:-no verdict}"; \
	done > $(REPLAY_DIR)/replay.txt; \
	summary=$$(awk -v seconds=$$seconds -v status=$$status -v total=$(replay_count) \
		'$$2 == "PATTERNS" { patterns += $$4; bits += $$6; mismatches += $$9 } \
		END { printf "%d of %d patterns and the chain test in %d slices, %d bits compared, %d mismatches, %d s of simulation\n", \
			patterns, total, NR, bits, mismatches, seconds; \
			if (status == 0 && patterns == total && mismatches == 0) print "PATTERNS REPLAY PASS"; else print "PATTERNS REPLAY FAIL" }' \
		$(REPLAY_DIR)/replay.txt); \
	echo "$$summary" >> $(REPLAY_DIR)/replay.txt
	@cat $(REPLAY_DIR)/replay.txt
	@grep -q '^PATTERNS REPLAY PASS' $(REPLAY_DIR)/replay.txt

# the generator's report goes with the patterns, for the cases that take their fault from it
REPLAY_REPORT ?= $(dir $(PATTERNS))report.txt

$(REPLAY_DIR)/report.txt: FORCE
	@test -f $(REPLAY_REPORT) || { echo "$(REPLAY_REPORT) does not exist"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(REPLAY_REPORT) $@ || cp $(REPLAY_REPORT) $@

# a case plants stuck-at faults by force, on a net (NAME) or on a cell's pin (INSTANCE/PIN), and names the slice
# that must then fail: 'replay: chain test' or 'replay: FIRST COUNT'. The simulator joins a port to the net on it, so
# a force on an input pin acts on the whole net. 'planted: capture' takes these lines from the planted capture fault
# of the report (the net, the pattern that detects it and the first compare that shows it), after 'report: pattern
# + N' has moved that line N patterns on. A case with 'refused:' lines must miss its expectations, with each of these
# reasons.
REPLAY_CASES = $(basename $(notdir $(wildcard tests/cases/replay/*.case)))

replay_edit_report = awk -v step=$$(sed -n 's/^report: pattern + *//p' $(1) | grep . || echo 0) \
	'/^planted capture fault: / { for (i = 2; i <= NF; i++) if ($$(i - 1) == "pattern") { \
		number = $$i; sub(/,$$/, "", number); $$i = (number + step) ($$i ~ /,$$/ ? "," : "") } } { print }'

replay_planted = sed -n 's/^planted capture fault: net \([^ ]*\) stuck-at \([01]\) (pin [^)]*), DT by pattern \([0-9]*\), seen at [0-9]* compares, first \(.*\)$$/\1 \2 \3 \4/p' $(1) | \
	awk 'NR == 1 { first = $$0; sub(/^[^ ]+ [01] [0-9]+ /, "", first); \
		if (first ~ /^pattern [0-9]+ unload/) expect = "mismatch: " first; \
		else if (first ~ /^output /) expect = "mismatch: pattern " $$3 " capture: " substr(first, 8) " is"; \
		else exit 1; \
		print "stuck: " $$1 " " $$2; print "replay: " $$3 " 1"; print "expect: " expect; print "expect: PATTERNS FAIL"; \
		found = 1 } END { exit !found }'

# every expect line found in the log of a replay that failed, with the reasons on the standard output
replay_case_check = ( status=0; grep -q '^expect: ' $(1) || { echo "$(1): no expect line"; status=1; }; \
	grep -q '^PATTERNS FAIL' $(2) || { echo "$(1): the replay did not fail"; status=1; }; \
	sed -n 's/^expect: //p' $(1) > $(1).expect; \
	while IFS= read -r text; do grep -qF -- "$$text" $(2) || { echo "$(1): nothing like '$$text' in $(2)"; status=1; }; \
	done < $(1).expect; exit $$status )

$(REPLAY_DIR)/cases/%/failed: tests/cases/replay/%.case $(REPLAY_DIR)/lengths.f $(REPLAY_DIR)/netlist.v \
		$(REPLAY_DIR)/patterns.txt $(REPLAY_DIR)/report.txt tests/scan_patterns_tb.v tools/tools.mk
	@mkdir -p $(@D)
	$(call replay_edit_report,$<) $(REPLAY_DIR)/report.txt > $(@D)/report.txt
	grep -v '^planted: \|^report: ' $< > $(@D)/case.txt
	if grep -q '^planted: capture$$' $<; then \
		$(call replay_planted,$(@D)/report.txt) >> $(@D)/case.txt || \
			{ echo "$(@D)/report.txt: no planted capture fault that the case can use"; exit 1; }; \
	fi
	grep -h '^stuck: \|^replay: \|^expect: ' $(@D)/case.txt
	{ echo 'module replay_setup;'; $(replay_quiet_macros); \
	sed -n 's/^stuck: //p' $(@D)/case.txt | awk '{ name = $$1; pin = ""; \
		if (name ~ /\//) { split(name, parts, "/"); pin = "." parts[2]; name = parts[1] } \
		if (name !~ /^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$$/ || pin != "") name = "\\" name " "; \
		printf "    initial force scan_patterns_tb.dut.%s%s = 1%cb%s;\n", name, pin, 39, $$2 }'; \
	echo 'endmodule'; } > $(@D)/replay_setup.v
	@grep -q force $(@D)/replay_setup.v || { echo "$<: no stuck line"; exit 1; }
	replay=$$(sed -n 's/^replay: //p' $(@D)/case.txt); \
	case "$$replay" in \
		"chain test") plusargs="+chaintest=1 +count=0" ;; \
		[0-9]*" "[0-9]*) set -- $$replay; plusargs="+chaintest=0 +first=$$1 +count=$$2" ;; \
		*) echo "$<: no replay line"; exit 1 ;; \
	esac; \
	echo "+patterns=$(REPLAY_DIR)/patterns.txt $$plusargs" > $(@D)/case.f
	-$(call simulate,$(@D)/replay.log,scan_patterns_tb,$(replay_sources) $(@D)/replay_setup.v,$(SIM_MODELS),$(REPLAY_DIR)/lengths.f $(@D)/case.f)
	grep -h '^mismatch\|^PATTERNS' $(@D)/replay.log || tail -20 $(@D)/replay.log
	@if grep -q '^refused: ' $<; then \
		if $(call replay_case_check,$(@D)/case.txt,$(@D)/replay.log) > $(@D)/check.txt; then \
			echo "$<: the case met its expectations, which it must miss"; exit 1; \
		fi; \
		cat $(@D)/check.txt; \
		sed -n 's/^refused: //p' $< > $(@D)/refused.txt; \
		while IFS= read -r text; do grep -qF -- "$$text" $(@D)/check.txt || \
			{ echo "$<: nothing like '$$text' among the reasons"; exit 1; }; done < $(@D)/refused.txt; \
		echo "$*: the case missed its expectations, as it must"; \
	else \
		$(call replay_case_check,$(@D)/case.txt,$(@D)/replay.log) && echo "$*: failed as expected"; \
	fi
	touch $@

patterns-replay-cases: $(foreach case,$(REPLAY_CASES),$(REPLAY_DIR)/cases/$(case)/failed)
