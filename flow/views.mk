# hand-off views, one set for each revision
VIEWS_ROOT = build/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift

# revisions: the 80 MHz database of this flow, and the 83.3 MHz and 90 MHz ones of the timing ECO
revision_dir_r80 = $(LAYOUT_DIR)
revision_func_sdc_r80 = $(SDC_FUNC)
revision_signoff_r80 = build/signoff/tdp/report.json
revision_dir_r83 = build/eco
revision_func_sdc_r83 = eco/constraints/tdp_func.sdc
revision_signoff_r83 = build/eco/signoff/report.json
revision_dir_r90 = build/eco90
revision_func_sdc_r90 = eco/r90/constraints/tdp_func.sdc
revision_signoff_r90 = build/eco90/signoff/report.json

# revisions B, C, D, E and F: one database each, signed off at all three speed grades with each grade's constraints
grade_func_sdc_80 = $(SDC_FUNC)
grade_func_sdc_83 = eco/constraints/tdp_func.sdc
grade_func_sdc_90 = eco/r90/constraints/tdp_func.sdc
$(foreach revision,b c d e f,$(foreach grade,80 83 90,$(eval revision_dir_r$(revision)$(grade) = build/eco$(revision)) \
	$(eval revision_func_sdc_r$(revision)$(grade) = $(grade_func_sdc_$(grade))) \
	$(eval revision_signoff_r$(revision)$(grade) = build/eco$(revision)/signoff-$(revision)$(grade)/report.json)))

# the 90 MHz revision and revisions B to F get constraints for each corner, since at 11.1 ns no one register lies
# within the read-back tolerance of the mean clock arrival at all three corners
$(foreach revision,r90 rb80 rb83 rb90 rc80 rc83 rc90 rd80 rd83 rd90 re80 re83 re90 rf80 rf83 rf90,$(eval revision_sdc_by_corner_$(revision) = yes))

REVISION ?= r80
REVISION_DIR ?= $(revision_dir_$(REVISION))
REVISION_FUNC_SDC ?= $(revision_func_sdc_$(REVISION))
REVISION_SHIFT_SDC ?= $(SDC_SHIFT)
VIEWS_SIGNOFF_REPORT ?= $(revision_signoff_$(REVISION))
SDC_BY_CORNER ?= $(revision_sdc_by_corner_$(REVISION))
VIEWS_GOAL = views-$(REVISION:r%=%)

VIEWS_DIR = $(VIEWS_ROOT)/$(REVISION)
VIEW = $(VIEWS_DIR)/$(TOP)
VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_CHECK = $(VIEWS_DIR)/check

mode_sdc_func = $(REVISION_FUNC_SDC)
mode_sdc_shift = $(REVISION_SHIFT_SDC)
corner_lib_ss_100C_1v60 = $(LIB_SLOW)
corner_lib_tt_025C_1v80 = $(LIB_TYPICAL)
corner_lib_ff_n40C_1v95 = $(LIB_FAST)
corner_rules_ss_100C_1v60 = $(RCX_RULES_SLOW)
corner_rules_tt_025C_1v80 = $(RCX_RULES_NOMINAL)
corner_rules_ff_n40C_1v95 = $(RCX_RULES_FAST)

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib)

# $(call handoff_sdc,mode,corner) and $(call model_sdc,corner)
ifeq ($(SDC_BY_CORNER),yes)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(mode)_$(corner).sdc))
handoff_sdc = $(VIEW)_$(1)_$(2).sdc
model_sdc = $(VIEWS_DIR)/model/func_$(1).sdc
else
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)
handoff_sdc = $(VIEW)_$(1).sdc
model_sdc = $(VIEWS_DIR)/model/func.sdc
endif
VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW_LIBS) $(VIEW).v $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW).odb $(VIEW).def

# parasitics, hand-off constraints and read-back run in openroad, as sign-off does: the router's own extraction gave
# slacks up to 0.21 ns away from sign-off's, and the arrival procedure picks other reference registers in the router
TIMER = openroad -no_init -no_splash -threads $(THREADS) -exit
CUT_RESISTANCE_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# the macro views are the kit's, as sign-off reads them
VIEW_KIT = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB_KIT)

# the writer's stamp line goes, since the tools and their versions are recorded in tools/
stamp_line = 1,2{/generated-by: /d}

# $(call view_session,command,script,log,variables)
view_session = mkdir -p $(VIEW_LOGS) && $(4) $(1) $(2) > $(VIEW_LOGS)/$(3).log 2>&1 || { tail -30 $(VIEW_LOGS)/$(3).log; exit 1; }

# the database is no target here, since a view set must never rebuild its layout, so its content is stamped
REVISION_FILES = $(addprefix $(REVISION_DIR)/final.,odb def v gds)

$(VIEWS_DIR)/database.sha: FORCE
	@for file in $(REVISION_FILES); do test -f $$file || { echo "$(REVISION): no $$file"; exit 1; }; done
	@test $(REVISION_DIR)/final.gds -nt $(REVISION_DIR)/final.def || { echo "$(REVISION): the GDS is older than the DEF it is streamed from"; exit 1; }
	@$(call stamp,$(REVISION_FILES),)

# the database and its DEF, netlist and GDS are copied together, and a layout run that rewrites them meanwhile is
# caught by their stamp
$(VIEW).odb $(VIEW).def $(VIEW).v $(VIEW).gds &: $(VIEWS_DIR)/database.sha
	for kind in odb def v gds; do cp $(REVISION_DIR)/final.$$kind $(VIEW).$$kind; done
	{ sha256sum $(REVISION_FILES); echo; } | sha256sum | cmp -s - $< || { echo "$(REVISION_DIR) changed while it was copied"; exit 1; }

# the date is cleared, so that a rebuild gives the same file and the same manifest
$(VIEW)_%.spef: flow/view_parasitics.tcl $(VIEW).def $(CUT_RESISTANCE_LEF)
	$(call view_session,$(TIMER),$<,parasitics_$*,$(VIEW_KIT) DEF=$(VIEW).def \
		CUT_RESISTANCE_LEF=$(CUT_RESISTANCE_LEF) CORNER_RULES=$(corner_rules_$*) SPEF=$@.new)
	sed -e '1,5s/^\*DATE ".*"$$/*DATE ""/' $@.new > $@
	rm $@.new

ifeq ($(SDC_BY_CORNER),yes)
# a session for each corner and mode, with that corner alone loaded
# $(call corner_sdc_session,mode,corner)
corner_sdc_session = $(call view_session,$(TIMER),flow/handoff_sdc.tcl,sdc_$(1)_$(2),$(VIEW_KIT) VIEW_CORNERS=$(2) \
	CORNER_LIBS=$(corner_lib_$(2)) NETLIST=$(VIEW).v SPEFS=$(VIEW)_$(2).spef \
	SDC=$(mode_sdc_$(1)) MODE=$(1) REVISION=$(REVISION) GENERATOR='make $(VIEWS_GOAL)' HANDOFF_SDC=$@)

$(VIEW)_func_%.sdc: flow/handoff_sdc.tcl $(REVISION_FUNC_SDC) $(SDC_FILES) $(VIEW).v $(VIEW)_%.spef
	$(call corner_sdc_session,func,$*)

$(VIEW)_shift_%.sdc: flow/handoff_sdc.tcl $(REVISION_SHIFT_SDC) $(SDC_FILES) $(VIEW).v $(VIEW)_%.spef
	$(call corner_sdc_session,shift,$*)
else
$(VIEW)_func.sdc: $(REVISION_FUNC_SDC) $(SDC_FILES)
$(VIEW)_shift.sdc: $(REVISION_SHIFT_SDC) $(SDC_FILES)
$(VIEW)_%.sdc: flow/handoff_sdc.tcl $(VIEW).v $(VIEW_SPEFS)
	$(call view_session,$(TIMER),$<,sdc_$*,$(VIEW_KIT) VIEW_CORNERS='$(VIEW_CORNERS)' \
		CORNER_LIBS='$(foreach corner,$(VIEW_CORNERS),$(corner_lib_$(corner)))' NETLIST=$(VIEW).v SPEFS='$(VIEW_SPEFS)' \
		SDC=$(mode_sdc_$*) MODE=$* REVISION=$(REVISION) GENERATOR='make $(VIEWS_GOAL)' HANDOFF_SDC=$@)
endif

# the port drivers come out of the constraints for the models, which would add them to every arc
VIEW_MODEL_SDCS = $(sort $(foreach corner,$(VIEW_CORNERS),$(call model_sdc,$(corner))))
$(VIEW_MODEL_SDCS): $(VIEWS_DIR)/model/%.sdc: $(VIEW)_%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' $< > $@

$(VIEW)_%.lib: flow/views.tcl $(VIEW).odb $(VIEW)_%.spef $(call model_sdc,%)
	$(call view_session,$(PNR),$<,liberty_$*,SRAM_LIB=$(SRAM_LIB_KIT) THREADS=$(THREADS) DATABASE=$(VIEW).odb \
		SPEF=$(VIEW)_$*.spef SDC_FILE=$(call model_sdc,$*) CORNER=$* CORNER_LIB=$(corner_lib_$*) LIBERTY=$@.new)
	{ echo '/* written by make $(VIEWS_GOAL) with flow/views.tcl */'; sed -e '$(stamp_line)' $@.new; } > $@
	rm $@.new

$(VIEW).lef: flow/abstract.tcl $(VIEW).odb
	$(call view_session,$(PNR),$<,abstract,DATABASE=$(VIEW).odb LEF=$@.new)
	{ echo '# written by make $(VIEWS_GOAL) with flow/abstract.tcl'; sed -e '$(stamp_line)' $@.new; } > $@
	rm $@.new

$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES)
	{ echo '# written by make $(VIEWS_GOAL): every view of revision $(REVISION), its size in bytes and its SHA-256'; \
	for file in $(VIEW_FILES); do echo "$$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; done; } > $@
	cat $@

# read-back: each constraint set alone with the hand-off netlist and parasitics, a session for each corner and mode
# $(call view_timing,corner,constraints,figures)
view_timing = mkdir -p $(dir $(3)) && $(VIEW_KIT) CORNER_LIB=$(corner_lib_$(1)) NETLIST=$(VIEW).v SPEF=$(VIEW)_$(1).spef \
	SDC=$(2) FIGURES=$(3) CONSTRAINTS=$(3:.txt=.sdc) $(TIMER) scripts/view_timing.tcl > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
VIEW_TIMING_INPUTS = scripts/view_timing.tcl $(VIEW).v $(VIEW)_%.spef

$(VIEW_CHECK)/%/func_handoff.txt: $(call handoff_sdc,func,%) $(VIEW_TIMING_INPUTS)
	$(call view_timing,$*,$<,$@)

$(VIEW_CHECK)/%/func_project.txt: $(REVISION_FUNC_SDC) $(VIEW_TIMING_INPUTS)
	$(call view_timing,$*,$<,$@)

$(VIEW_CHECK)/%/shift_handoff.txt: $(call handoff_sdc,shift,%) $(VIEW_TIMING_INPUTS)
	$(call view_timing,$*,$<,$@)

$(VIEW_CHECK)/%/shift_project.txt: $(REVISION_SHIFT_SDC) $(VIEW_TIMING_INPUTS)
	$(call view_timing,$*,$<,$@)

VIEW_FIGURES = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_CHECK)/$(corner)/$(mode)_handoff.txt))
VIEW_CHECK_ARGUMENTS = --folder $(VIEW_CHECK) --corners '$(VIEW_CORNERS)' --modes '$(VIEW_MODES)'

$(VIEW_CHECK)/check.pass: scripts/view_check.py $(VIEW_FIGURES) $(VIEW_FIGURES:_handoff.txt=_project.txt)
	python3 scripts/view_check.py compare $(VIEW_CHECK_ARGUMENTS) > $(VIEW_CHECK)/check.txt; \
	status=$$?; cat $(VIEW_CHECK)/check.txt; exit $$status
	touch $@

# the figures of the revision's own sign-off run, which must have judged the DEF of these views
view-signoff-check: scripts/view_check.py $(VIEW_FIGURES) $(VIEW).def
	python3 scripts/view_check.py signoff $(VIEW_CHECK_ARGUMENTS) --report $(VIEWS_SIGNOFF_REPORT) --layout $(VIEW).def \
		> $(VIEW_CHECK)/signoff.txt; status=$$?; cat $(VIEW_CHECK)/signoff.txt; exit $$status

# each case edits the functional hand-off constraints and must fail at the slow corner with its own reason
CASE_CORNER = ss_100C_1v60
VIEW_CASES = $(basename $(notdir $(wildcard tests/cases/views/*.case)))

$(VIEW_CHECK)/cases/%/failed: tests/cases/views/%.case scripts/view_check.py $(call handoff_sdc,func,$(CASE_CORNER)) \
		$(VIEW_CHECK)/$(CASE_CORNER)/func_project.txt scripts/view_timing.tcl $(VIEW).v $(VIEW)_$(CASE_CORNER).spef
	mkdir -p $(@D)/$(CASE_CORNER)
	python3 scripts/view_check.py case --case $< --sdc $(call handoff_sdc,func,$(CASE_CORNER)) --output $(@D)/func.sdc
	cp $(VIEW_CHECK)/$(CASE_CORNER)/func_project.txt $(VIEW_CHECK)/$(CASE_CORNER)/func_project.sdc $(@D)/$(CASE_CORNER)/
	$(call view_timing,$(CASE_CORNER),$(@D)/func.sdc,$(@D)/$(CASE_CORNER)/func_handoff.txt)
	-python3 scripts/view_check.py compare --folder $(@D) --corners $(CASE_CORNER) --modes func > $(@D)/check.log
	cat $(@D)/check.log
	$(call expect_failure,$<,$(@D)/check.log,VIEWS CHECK)
	@echo "$*: failed as expected"
	touch $@

# LEF and Liberty go into the repository, the rest stays in the build folder
view-copy: $(VIEW).lef $(VIEW_LIBS) $(VIEWS_DIR)/MANIFEST.txt
	mkdir -p views/$(REVISION)
	cp $^ views/$(REVISION)/

# one target for each goal and revision: views-80, views-check-b90, views-signoff-check-83, views-copy-b80 and so on
view_targets = views:view-set views-check:view-check views-signoff-check:view-signoff-check views-copy:view-copy
view_revisions = 80 83 90 b80 b83 b90 c80 c83 c90 d80 d83 d90 e80 e83 e90 f80 f83 f90
view_target_names = $(foreach pair,$(view_targets),$(foreach revision,$(view_revisions),$(firstword $(subst :, ,$(pair)))-$(revision)))

.PHONY: view-set view-check view-signoff-check view-check-cases view-copy views views-check views-check-cases views-b views-c views-d views-e views-f \
	$(view_target_names)

view-set: $(VIEWS_DIR)/MANIFEST.txt

view-check: $(VIEW_CHECK)/check.pass

view-check-cases: $(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/cases/$(case)/failed)

# $(call for_revision,revision,goal)
for_revision = $(MAKE) --no-print-directory REVISION=$(1) $(2)

views: views-80 views-83 views-90

views-check: views-check-80 views-check-83 views-check-90

views-check-cases:
	$(call for_revision,r80,view-check-cases)

# revisions B to F
views-b: views-b80 views-b83 views-b90

views-c: views-c80 views-c83 views-c90

views-d: views-d80 views-d83 views-d90

views-e: views-e80 views-e83 views-e90

views-f: views-f80 views-f83 views-f90

$(foreach pair,$(view_targets),$(foreach revision,$(view_revisions),$(eval \
$(firstword $(subst :, ,$(pair)))-$(revision): ; $$(call for_revision,r$(revision),$(lastword $(subst :, ,$(pair)))))))
