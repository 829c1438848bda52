# revision D's change as a connection list: cell, pin and the net it moves to, from its tie net or from no net

# pixel reset copy, ungated clk, reset pin left on its tie
spare_f03_flop_0 CLK clknet_leaf_30_clk_tap_east_10
spare_f03_flop_0 D _2453__tree_0_222
spare_f03_flop_0 Q revd_pixel_reset_delayed_n
spare_f03_and_0 A _2453__tree_0_222
spare_f03_and_0 B revd_pixel_reset_delayed_n
spare_f03_and_0 X revd_pixel_reset_idle
spare_f03_buffer_0 A revd_pixel_reset_idle
spare_f03_buffer_0 X revd_pixel_reset_idle_far

# pixel_reset_seen, ungated cfg_clk, cleared by the register reset
spare_s28_nand_0 A u_regs._0594_
spare_s28_nand_0 B net3274
spare_s28_nand_0 Y revd_keep_seen
spare_s28_nand_1 A revd_pixel_reset_seen
spare_s28_nand_1 B revd_keep_seen
spare_s28_nand_1 Y revd_hold_seen_n
spare_s28_nand_2 A revd_pixel_reset_idle_far
spare_s28_nand_2 B revd_hold_seen_n
spare_s28_nand_2 Y revd_seen_next
spare_f00_flop_0 CLK clknet_leaf_3_cfg_clk_tap_registers
spare_f00_flop_0 RESET_B net8919
spare_f00_flop_0 D revd_seen_next
spare_f00_flop_0 Q revd_pixel_reset_seen

# IRQ_ENABLE bit 6, on the gated clock of IRQ_ENABLE byte 0
spare_f00_flop_1 CLK u_regs._0017_
spare_f00_flop_1 RESET_B net8919
spare_f00_flop_1 D net3274
spare_f00_flop_1 Q revd_irq_enable_6

# read data bit 6, at input A of the multiplexer's last nand3
spare_s28_inv_0 A u_regs._0111_
spare_s28_inv_0 Y revd_status_address_n
spare_s28_inv_1 A revd_pixel_reset_seen
spare_s28_inv_1 Y revd_pixel_reset_seen_n
spare_f00_oai_0 A1 revd_status_address_n
spare_f00_oai_0 A2 revd_pixel_reset_seen_n
spare_f00_oai_0 B1 u_regs._0210_
spare_f00_oai_0 Y revd_read_6_status_n
spare_f00_aoi_0 A1 u_regs._0121_
spare_f00_aoi_0 A2 revd_irq_enable_6
spare_f00_aoi_0 B1 revd_read_6_status_n
spare_f00_aoi_0 Y revd_read_6_term
u_regs._0918_ A revd_read_6_term

# irq
spare_f00_and_0 A revd_pixel_reset_seen
spare_f00_and_0 B revd_irq_enable_6
spare_f00_and_0 X revd_irq_reset_term
spare_f00_or_0 A u_regs._0725_
spare_f00_or_0 B revd_irq_reset_term
spare_f00_or_0 X revd_irq_next
u_regs.irq_level$_DFF_PP0_ D revd_irq_next

# ID bit 0 reads 1
version_tie_0 HI -
version_tie_0 LO version_tie_0_hi
