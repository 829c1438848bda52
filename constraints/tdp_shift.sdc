set shift_period 40.0

# clocks
# the tester drives both clock pins with the same shift clock
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift selects the chains and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test mode takes the reset synchronisers out, so the reset pins clear the flip-flops directly and shifting never resets a chain
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tdp_common.sdc]

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# register domain ports and chain 7
set register_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready cfg_rst_n scan_in[7]}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq scan_out[7]}]
set_input_delay {*}$register -max 16.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 16.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# pixel domain ports and chains 0 to 6
# with the synchronisers bypassed the reset pins reach every clear pin, so the tester moves them on the shift clock like any other input
set pixel_inputs [get_ports {rst_n px_valid px_sof px_data[*] trk_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_outputs [get_ports {trk_valid trk_data[*] trk_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel -max 16.0 $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs
set_output_delay {*}$pixel -max 16.0 $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs
