set pixel_period 11.1
set register_period 22.2

# clocks
# both start at the same edge and cfg_clk rises with every other clk edge, so every path between them is timed
create_clock -name clk -period $pixel_period [get_ports clk]
create_clock -name cfg_clk -period $register_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional use holds scan shift off, so every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
# functional use keeps the reset synchronisers in the reset paths
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. .. .. constraints tdp_common.sdc]

source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# pixel bus
set_input_delay {*}$pixel -max 4.8 [get_ports {px_valid px_sof px_data[*]}]
set_input_delay {*}$pixel -min 0.0 [get_ports {px_valid px_sof px_data[*]}]

# track stream
set_input_delay {*}$pixel -max 5.4 [get_ports trk_ready]
set_input_delay {*}$pixel -min 0.0 [get_ports trk_ready]
set_output_delay {*}$pixel -max 5.4 [get_ports {trk_valid trk_data[*] trk_last}]
set_output_delay {*}$pixel -min 0.0 [get_ports {trk_valid trk_data[*] trk_last}]

# configuration port and interrupt
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$register -max 12.0 $axi_inputs
set_input_delay {*}$register -min 0.0 $axi_inputs
set_output_delay {*}$register -max 12.0 $axi_outputs
set_output_delay {*}$register -min 0.0 $axi_outputs
set_output_delay {*}$register -max 5.4 [get_ports irq]
set_output_delay {*}$register -min 0.0 [get_ports irq]

# scan port, idle in functional use
set_input_delay {*}$pixel -max 4.8 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$register -max 4.8 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pixel -max 5.4 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$register -max 5.4 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and cfg_rst_n are asynchronous and reach only the first stage of their synchronisers here, so each gets a bound on its wire in place of a budget
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n cfg_rst_n}]
# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
