# views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SRAM_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export LIB_SLOW ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LIB ?= build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
export RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES_NOMINAL ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_SLOW ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export TRACKS_TCL ?= $(PLATFORM_DIR)/make_tracks.tcl
export DESIGN_TOP = tdp_top
export SDC_FILE ?= constraints/tdp_func.sdc
export SHIFT_SDC_FILE ?= constraints/tdp_shift.sdc

export DONT_USE_CELLS = *__probe_p_* *__probec_p_* *__lpflow_* *__macro_sparecell \
	*__einvn_* *__einvp_* *__ebufn_* *__dlx* *__dlr* *__dlclkp_*

# floorplan
export PLACE_SITE = unithd
export CORE_MARGIN = 16.1 10.88
export TARGET_UTILIZATION = 45
export UTILIZATION_TOLERANCE = 1.5
export ASPECT_RATIO = 1.5

# macros
export MACRO_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
export HISTORY_MACROS = *u_history*u_macro
export STORE_MACRO = *u_store*u_macro
export MACRO_HALO = 10
export MACRO_GATE_AREA = 0.06
export WEST_CHANNEL = 50
export COLUMN_CHANNEL = 60
export SOUTH_CHANNEL = 80
export READ_CHANNEL = 130
export GCELL_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8
# lower left corner of the link store, as shares of the core's width and height
export STORE_ORIGIN = 0.705 0.575

# pins
export PIN_LAYER_HORIZONTAL = met3
export PIXEL_PIN_LAYERS = met3 met1
export PIN_LAYER_VERTICAL = met2
export PIN_CORNER_SPAN = 400

# power grid
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14
export RAIL_WIDTH = 0.48
export STRAP_MET4_WIDTH = 1.6
export STRAP_MET4_PITCH = 54.28
export STRAP_MET5_WIDTH = 3.2
export STRAP_MET5_PITCH = 108.8
export SUPPLY_PIN_LENGTH = 4
export POWER_LAYERS = met1 met4 met5

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLOCK_ROUTING_LAYER = met3
export SIGNAL_WIRE_LAYER = met1
export CLOCK_WIRE_LAYER = met3
export GLOBAL_ROUTE_ADJUSTMENTS = met1 0.2 met2 0.2 met3 0.1 met4 0.1
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN = 30
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# scan
export SCAN_CHAINS = 8
export SYNC_FIRST_STAGE = *_reset.stage0*

# placement
export PLACE_DENSITY = 0.60
export MACRO_PIN_DRIVER = sky130_fd_sc_hd__buf_8
export FANOUT_TREE_SINKS = 200
export FANOUT_BUFFER = sky130_fd_sc_hd__buf_8
export FANOUT_LEAF_SIZE = 32
export FANOUT_LIMIT = 12
export MACRO_SLEW_PINS = addr0* addr1* wmask0*

# clock tree
export TRUNK_INVERTER = sky130_fd_sc_hd__clkinv_16
export TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_GATE_TAP = 512
export CLOCK_LEAF_SIZE = 32
# largest half perimeter of the registers on one east-region tap, um
export CLOCK_TAP_SPREAD = 1600
export CLOCK_MAX_SKEW = 0.3
export CLOCK_MAX_SLEW = 0.2
export CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_4
export CLOCK_BALANCE_STEP = 0.2
export LATENCY_LIMIT = 3.5
export SKEW_LIMIT = 0.6
export FAR_LANE_LIMIT = 3.2
export FAR_LANES = 0 7
export CAPTURE_FLOPS = *u_history*read_word*

# timing repair
export SETUP_MARGIN = 0.0
export HOLD_MARGIN = 0.20
export SLEW_MARGIN = 10
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
