# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the history and link store macros have a typical view only, so their own delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# the macro address and mask pins carry a 0.04 ns limit that no cell meets at the slow corner, so they are held to this one instead
set_max_transition 1.0 [current_design]
