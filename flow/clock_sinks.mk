# late clock arrival at every register and macro clock pin of two routed databases, each on its own parasitics
CLOCK_BEFORE ?= build/ecob
CLOCK_AFTER ?= build/ecoc
CLOCK_BEFORE_SPEF ?= $(CLOCK_BEFORE)/judge/parasitics
CLOCK_AFTER_SPEF ?= $(CLOCK_AFTER)/judge/parasitics
CLOCK_SINK_SDC ?= eco/r90/constraints/tdp_func.sdc
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_SINK_THREADS = 2

# a net list for the comparison, one clock net a line, and the sinks that the trace follows
CLOCK_NETS ?=
CLOCK_TRACE ?= 10
CLOCK_TRACE_CORNER ?= ss_100C_1v60
CLOCK_CHANGED_NETS ?=

# The databases and parasitics are no prerequisites, since rules of the ECO chains can make them and a report must
# not start a round. A content stamp of each side stands in for them.
# $(call clock_sink_rules,layout folder,parasitics folder)
define clock_sink_rules
$(1)/clock_sinks/stamps/inputs.sha: FORCE
	@for file in $(1)/final.odb $(1)/final.def $(foreach corner,$(CLOCK_CORNERS),$(2)/$(corner).spef); do \
		test -f $$$$file || { echo "no $$$$file"; exit 1; }; done
	@$$(call stamp,$(1)/final.odb $(1)/final.def $(foreach corner,$(CLOCK_CORNERS),$(2)/$(corner).spef) scripts/clock_sinks.tcl $(CLOCK_SINK_SDC),$(2))

$(1)/clock_sinks/sinks_%.csv $(1)/clock_sinks/nets_%.csv $(1)/clock_sinks/tree_%.csv: THREADS = $(CLOCK_SINK_THREADS)
$(1)/clock_sinks/sinks_%.csv $(1)/clock_sinks/nets_%.csv $(1)/clock_sinks/tree_%.csv: $(1)/clock_sinks/stamps/inputs.sha
	mkdir -p $$(@D)/logs
	RESULTS=$(1) CORNER=$$* CORNER_SPEF=$(2)/$$*.spef CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$*.lib SDC_FILE=$(CLOCK_SINK_SDC) \
	SINKS_CSV=$$(@D)/sinks_$$*.csv CLOCK_NETS_CSV=$$(@D)/nets_$$*.csv CLOCK_TREE=$$(@D)/tree_$$*.csv \
	$$(PNR) scripts/clock_sinks.tcl > $$(@D)/logs/$$*.log 2>&1 || { tail -20 $$(@D)/logs/$$*.log; exit 1; }
	grep -h ' written to ' $$(@D)/logs/$$*.log
endef

$(eval $(call clock_sink_rules,$(CLOCK_BEFORE),$(CLOCK_BEFORE_SPEF)))
ifneq ($(CLOCK_AFTER),$(CLOCK_BEFORE))
$(eval $(call clock_sink_rules,$(CLOCK_AFTER),$(CLOCK_AFTER_SPEF)))
endif

clock_sink_files = $(foreach corner,$(CLOCK_CORNERS),$(foreach kind,sinks nets tree,$(1)/clock_sinks/$(kind)_$(corner).csv))
CLOCK_SINK_INPUTS = scripts/clock_sinks.py $(call clock_sink_files,$(CLOCK_BEFORE)) $(call clock_sink_files,$(CLOCK_AFTER))
clock_sinks = python3 scripts/clock_sinks.py --before $(CLOCK_BEFORE)/clock_sinks --after $(CLOCK_AFTER)/clock_sinks \
	--corners $(CLOCK_CORNERS) --corner $(CLOCK_TRACE_CORNER)

# comparison, per sink and per clock, into the after side's folder
CLOCK_COMPARISON = $(CLOCK_AFTER)/clock_sinks/against_$(notdir $(CLOCK_BEFORE))$(if $(CLOCK_NETS),_$(basename $(notdir $(CLOCK_NETS))))

$(CLOCK_COMPARISON).txt: $(CLOCK_SINK_INPUTS) $(CLOCK_NETS)
	$(clock_sinks) --table $(CLOCK_COMPARISON).csv $(if $(CLOCK_NETS),--nets $(CLOCK_NETS)) > $@ || { cat $@; exit 1; }
	cat $@

# the clock nets above the sinks that moved most, and the changed signal nets beside their wires
CLOCK_TRACE_REPORT = $(CLOCK_AFTER)/clock_sinks/trace_$(notdir $(CLOCK_BEFORE)).txt

$(CLOCK_TRACE_REPORT): $(CLOCK_SINK_INPUTS) $(CLOCK_CHANGED_NETS)
	$(clock_sinks) --trace $(CLOCK_TRACE) --before-def $(CLOCK_BEFORE)/final.def --after-def $(CLOCK_AFTER)/final.def \
		--tech-lef $(TECH_LEF) --before-spef $(CLOCK_BEFORE_SPEF)/$(CLOCK_TRACE_CORNER).spef \
		--after-spef $(CLOCK_AFTER_SPEF)/$(CLOCK_TRACE_CORNER).spef $(if $(CLOCK_CHANGED_NETS),--changed-nets $(CLOCK_CHANGED_NETS)) \
		> $@ || { cat $@; exit 1; }
	sed -n '/^trace at/,$$p' $@

# each case changes a copy of the sinks files and must fail with every one of its expect lines
CLOCK_SINK_CASES = $(basename $(notdir $(wildcard tests/cases/clock_sinks/*.case)))
CLOCK_CASE_DIR = $(CLOCK_AFTER)/clock_sinks/cases

$(CLOCK_CASE_DIR)/%/failed: tests/cases/clock_sinks/%.case $(CLOCK_SINK_INPUTS)
	python3 scripts/clock_sinks.py --before $(CLOCK_BEFORE)/clock_sinks --after $(CLOCK_AFTER)/clock_sinks --case $< --output $(@D)
	-python3 scripts/clock_sinks.py --before $(@D)/before --after $(@D)/after --corners $(CLOCK_CORNERS) \
		$$(test -f $(@D)/nets.txt && echo --nets $(@D)/nets.txt) > $(@D)/check.log 2>&1
	tail -n 1 $(@D)/check.log
	$(call expect_failure,$<,$(@D)/check.log,CLOCK SINKS)
	@echo "$*: failed as expected"
	touch $@

.PHONY: clock-sinks clock-sinks-trace clock-sinks-cases revc-clock-trace
clock-sinks: $(CLOCK_COMPARISON).txt

clock-sinks-trace: $(CLOCK_TRACE_REPORT)

# the unchanged files must pass first, so that each case fails through its own change
clock-sinks-cases: $(CLOCK_COMPARISON).txt
	$(MAKE) --no-print-directory $(foreach case,$(CLOCK_SINK_CASES),$(CLOCK_CASE_DIR)/$(case)/failed)

revc-clock-trace:
	$(MAKE) --no-print-directory clock-sinks-trace CLOCK_BEFORE=$(REVB_DIR) CLOCK_AFTER=$(REVC_DIR) \
		CLOCK_BEFORE_SPEF=$(REVB_DIR)/judge/parasitics CLOCK_AFTER_SPEF=$(REVC_DIR)/judge/parasitics CLOCK_TRACE_CORNER=ss_100C_1v60
