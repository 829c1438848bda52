clknet_2_1_0_cfg_clk_tap_registers
u_regs._0017_
clknet_leaf_9_clk_tap_east_7
