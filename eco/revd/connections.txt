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

# the clock gate's enable, an o21ai_1, reaches the mux through two inverters of the small cluster nearest it, since
# its own drive gave 1.95 ns of slew over the 200 um to cluster f00
spare_s72_inv_0 A u_regs.staging_byte[0].u_gate._01_
spare_s72_inv_0 Y revd_irq_enable_load_n
spare_s72_inv_1 A revd_irq_enable_load_n
spare_s72_inv_1 Y revd_irq_enable_load

# IRQ_ENABLE bit 6 on the same ungated cfg_clk net, loaded when the clock gate of IRQ_ENABLE byte 0 is enabled, since a
# branch of that gate's own clock net to this flop put its sinks 0.17 ns later
spare_f00_mux_0 A0 revd_irq_enable_6
spare_f00_mux_0 A1 net3274
spare_f00_mux_0 S revd_irq_enable_load
spare_f00_mux_0 X revd_irq_enable_6_next
spare_f00_flop_1 CLK clknet_leaf_3_cfg_clk_tap_registers
spare_f00_flop_1 RESET_B net8919
spare_f00_flop_1 D revd_irq_enable_6_next
spare_f00_flop_1 Q revd_irq_enable_6

# read data bit 6, at input C1 of the a221oi whose output the multiplexer's last nand3 takes at B, which arrives
# 3.4 ns before its latest input; A2 of the o21ai stays on the tie
spare_f00_and_0 A u_regs._0111_
spare_f00_and_0 B revd_pixel_reset_seen
spare_f00_and_0 X revd_read_6_status
spare_f00_aoi_0 A1 u_regs._0121_
spare_f00_aoi_0 A2 revd_irq_enable_6
spare_f00_aoi_0 B1 revd_read_6_status
spare_f00_aoi_0 Y revd_read_6_none
spare_s28_inv_0 A u_regs._0214_
spare_s28_inv_0 Y revd_read_6_other_n
spare_f00_oai_0 A1 revd_read_6_other_n
spare_f00_oai_0 B1 revd_read_6_none
spare_f00_oai_0 Y revd_read_6_term
u_regs._0916_ C1 revd_read_6_term

# irq, ORed in the small cluster nearest the interrupt register, since the a31oi_1 that ends the interrupt's OR
# gave 1.44 ns of slew over the 140 um to cluster f00
spare_s28_inv_1 A revd_pixel_reset_seen
spare_s28_inv_1 Y revd_pixel_reset_seen_n
spare_s28_inv_2 A revd_irq_enable_6
spare_s28_inv_2 Y revd_irq_enable_6_n
spare_s28_nor_0 A revd_pixel_reset_seen_n
spare_s28_nor_0 B revd_irq_enable_6_n
spare_s28_nor_0 Y revd_irq_reset_term
spare_f00_buffer_0 A revd_irq_reset_term
spare_f00_buffer_0 X revd_irq_reset_term_far
spare_s72_nor_0 A u_regs._0725_
spare_s72_nor_0 B revd_irq_reset_term_far
spare_s72_nor_0 Y revd_irq_next_n
spare_s72_nor_1 A revd_irq_next_n
spare_s72_nor_1 B revd_irq_next_n
spare_s72_nor_1 Y revd_irq_next
u_regs.irq_level$_DFF_PP0_ D revd_irq_next

# ID bit 0 reads 1
version_tie_0 HI -
version_tie_0 LO version_tie_0_hi
