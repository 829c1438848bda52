# revision D: the pixel-reset event, a metal-only change on revision C's routed database with its spare and tie cells
# alone; the rtl, reference model and testbench are revision B's patched copy with the patches of eco/revd
REVD_DIR = build/ecod
REVD_SOURCE = $(REVD_DIR)/source
REVD_PATCHES = $(wildcard eco/revd/rtl.patch eco/revd/model.patch eco/revd/bench.patch)
REVD_RTL := $(patsubst rtl/%,$(REVD_SOURCE)/rtl/%,$(RTL))

$(REVD_DIR)/stamps/source.sha: $(REVB_SOURCE)/patched FORCE
	@$(call stamp,$(REVB_RTL) $(wildcard $(REVB_SOURCE)/tb/*) $(REVD_PATCHES),)

$(REVD_SOURCE)/patched: $(REVD_DIR)/stamps/source.sha
	rm -rf $(REVD_SOURCE)
	mkdir -p $(REVD_SOURCE)
	cp -r $(REVB_SOURCE)/rtl $(REVB_SOURCE)/tb $(REVD_SOURCE)/
	for patch in $(REVD_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REVD_SOURCE) < $$patch || exit 1; done
	touch $@

$(REVD_RTL): $(REVD_SOURCE)/patched

$(REVD_DIR)/stamps/rtl.sha: $(REVD_SOURCE)/patched FORCE
	@$(call stamp,$(REVD_RTL),)

.PHONY: revd-source
revd-source: $(REVD_SOURCE)/patched

# a full synthesis of revision D's rtl, for sign-off's equivalence and the proofs, as for revision B
REVD_SYNTH_DIR = $(REVD_DIR)/synth

$(REVD_DIR)/stamps/synth.sha: $(REVD_SOURCE)/patched FORCE
	@$(call stamp,$(REVD_RTL) $(SDC_FILES) $(SYNTH_SCRIPT) $(KIT_VIEWS) tools/tools.mk,$(PARAMETERS) $(TOOL_VERSIONS))

$(REVD_SYNTH_DIR)/$(TOP).v: $(REVD_DIR)/stamps/synth.sha $(SRAM_LIB)
	$(call synthesize,$@,$(REVD_SYNTH_DIR),$(PARAMETERS),$(REVD_RTL))

.PHONY: revd-synth
revd-synth: $(REVD_SYNTH_DIR)/$(TOP).v
