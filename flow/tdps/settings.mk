# the compact derivative's settings, read after the released ones in flow/settings.mk, which hold where not set here

# floorplan
export TARGET_UTILIZATION = 65

# macros: rows from south to north, each with its orientation, the channel below it and its columns from west to
# east, a lane number or the link store
export MACRO_ROWS_A = {R0 80 {0 1 2}} {MX 200 {3 4 store}} {R0 100 {5 6 7}}
export MACRO_ROWS_B = {MX 130 {0 1 2}} {R0 100 {3 4 store}} {MX 200 {5 6 7}}
export STORE_ORIENT_A = R180
export STORE_ORIENT_B = MY
export FAR_LANES_A = 0 5
export FAR_LANES_B = 3 5

# power grid
export STRAP_MET5_WIDTH = 4.8
export STRAP_MET5_PITCH = 54.4

# timing at the tightest grade
export DERIVATIVE_SDC = eco/r90/constraints/tdp_func.sdc

# version field and spare cells
export VERSION_ID = 4
export REGISTER_SPARE_CLUSTERS = 2
export REGISTER_CELLS = u_regs.*
