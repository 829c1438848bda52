clknet_leaf_3_cfg_clk_tap_registers
clknet_leaf_30_clk_tap_east_10
