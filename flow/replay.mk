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

# a case plants stuck-at faults by force, on a net (NAME) or on a cell's pin (INSTANCE/PIN), and names the slice
# that must then fail: 'replay: chain test' or 'replay: FIRST COUNT'. The simulator joins a port to the net on it, so
# a force on an input pin acts on the whole net.
REPLAY_CASES = $(basename $(notdir $(wildcard tests/cases/replay/*.case)))

$(REPLAY_DIR)/cases/%/failed: tests/cases/replay/%.case $(REPLAY_DIR)/lengths.f $(REPLAY_DIR)/netlist.v \
		$(REPLAY_DIR)/patterns.txt tests/scan_patterns_tb.v tools/tools.mk
	@mkdir -p $(@D)
	{ echo 'module replay_setup;'; $(replay_quiet_macros); \
	sed -n 's/^stuck: //p' $< | awk '{ name = $$1; pin = ""; \
		if (name ~ /\//) { split(name, parts, "/"); pin = "." parts[2]; name = parts[1] } \
		if (name !~ /^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$$/ || pin != "") name = "\\" name " "; \
		printf "    initial force scan_patterns_tb.dut.%s%s = 1%cb%s;\n", name, pin, 39, $$2 }'; \
	echo 'endmodule'; } > $(@D)/replay_setup.v
	@grep -q force $(@D)/replay_setup.v || { echo "$<: no stuck line"; exit 1; }
	replay=$$(sed -n 's/^replay: //p' $<); \
	case "$$replay" in \
		"chain test") plusargs="+chaintest=1 +count=0" ;; \
		[0-9]*" "[0-9]*) set -- $$replay; plusargs="+chaintest=0 +first=$$1 +count=$$2" ;; \
		*) echo "$<: no replay line"; exit 1 ;; \
	esac; \
	echo "+patterns=$(REPLAY_DIR)/patterns.txt $$plusargs" > $(@D)/case.f
	-$(call simulate,$(@D)/replay.log,scan_patterns_tb,$(replay_sources) $(@D)/replay_setup.v,$(SIM_MODELS),$(REPLAY_DIR)/lengths.f $(@D)/case.f)
	grep -h '^mismatch\|^PATTERNS' $(@D)/replay.log || tail -20 $(@D)/replay.log
	$(call expect_failure,$<,$(@D)/replay.log,PATTERNS)
	@echo "$*: failed as expected"
	touch $@

patterns-replay-cases: $(foreach case,$(REPLAY_CASES),$(REPLAY_DIR)/cases/$(case)/failed)
