clknet_leaf_21_clk_tap_column_3
clknet_leaf_24_clk_tap_column_3
clknet_leaf_29_clk_tap_column_0
clknet_leaf_37_clk_tap_column_2
clknet_leaf_42_clk_tap_column_0
clknet_leaf_47_clk_tap_column_1
clknet_leaf_48_clk_tap_column_2
clknet_leaf_50_clk_tap_column_1
