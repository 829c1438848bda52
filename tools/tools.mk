THREADS ?= 4

# synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 4

# place and route
PNR_TOOL = laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# The hold repair also pads ends that already meet its margin (3,994 buffers for 91 ends under it on the 16-slot
# layout), and its last setup step buffers whole nets. An eco round therefore repairs only the ends that miss, a few
# cells at a time, to stay within its change budget.
PNR_ECO_SETUP_OPTIONS = -few_cells
PNR_ECO_HOLD_OPTIONS = -hold_missed_only
# The detailed router cures antenna violations with diodes and load gates too, which a round that must add only its
# listed cells can't take, so such a round asks for metal bridges alone.
PNR_ECO_ROUTE_BRIDGES = -bridge_antennas
# The tree builder delays a whole tree where paths into a later tree would miss hold, which spends the compact
# derivative's insertion delay on what hold repair mends later with a few buffers.
PNR_TREE_OPTIONS = -no_tree_balance

# simulation
SIM_TOOL = poppy
SIM_THREADS = 4

# functional cell models at zero delay
# $(call simulate,log,top,sources,models,argument files)
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
	--top $(2) $(3) $(addprefix -v ,$(4)) $(addprefix -f ,$(5)) > $(1) 2>&1

# equivalence
EQUIV_TOOL = eqcheck
EQUIV_SCRIPT = tools/equiv.tcl
EQUIV_BUDGET_S ?= 2400
EQUIV_THREADS = 4

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; \
                        $(SIM_TOOL) --version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# $(call synthesize,netlist,folder,parameters,sources)
synthesize = mkdir -p $(2)/reports && rm -rf $(2)/stages && \
	SYNTH_THREADS=$(SYNTH_THREADS) LIB_SLOW=$(LIB_SLOW) SRAM_LIB=$(SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	SYNTH_TOP=$(TOP) SYNTH_PARAMETERS='$(3)' SYNTH_SOURCES='$(4)' SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2)/reports SYNTH_NETLIST=$(1) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
	grep -h 'FLOW-040' $(2)/synth.log

# $(call prove,folder,netlist,stages)
prove = tclsh $(EQUIV_SCRIPT) -work $(1) -netlist $(2) -stages $(3) -top $(TOP) \
	-parameters '$(PARAMETERS)' -libs '$(LIB_SLOW) $(SRAM_LIB)' -clocks 'clk cfg_clk' \
	-hold 'scan_en=0' -remove 'scan_out' -budget $(EQUIV_BUDGET_S) -threads $(EQUIV_THREADS) \
	-- $(RTL) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }
