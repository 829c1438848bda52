include = "signoff/tdp.limits.toml"
design = "eco/reve/design_e90.json"

[files]
synth = "build/ecoe/synth/tdp_top.v"
def = "build/ecoe/final.def"
gds = "build/ecoe/final.gds"

[[mode]]
name = "func"
sdc = ["eco/r90/constraints/tdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro view limits its address and mask pins to 0.04 ns of transition, which no kit cell meets at the slow corner, so each pin gets a strong driver beside it and is held to the max_transition of the constraints"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter their own domain through a two-stage reset synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout, so the functional mode is compared"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY or SLVERR (interface, AXI4-Lite register map), so the write response is always OKAY and bit 0 of the read response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_arprot", "s_axil_awprot"]
reason = "registers are 32-bit words at word addresses, so address bits 1:0 are accepted and ignored, and the protection type is accepted and unused (interface, AXI4-Lite register map)"

[frozen]
start = "build/ecoc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.pixel_reset_seen$_DFF_PP0_", "u_regs.irq_enable[6]$_DFF_PP0_", "u_regs.pixel_reset_delayed_n$_DFF_P_", "spare_f31_flop_0", "spare_f31_flop_1"]
reason = "revision E adds the pixel-reset event to revision C's routed database as an all-layer change, so its logic, placement and fill differ. clock_tree counts its new registers as added sinks, each on a clock net of its own domain by a branch that keeps every wire of the net: u_regs.pixel_reset_seen$_DFF_PP0_ (STATUS bit 6) on the ungated cfg_clk net clknet_2_1_0_cfg_clk_tap_registers, one level above the register file's leaves, u_regs.irq_enable[6]$_DFF_PP0_ on the gated clock of IRQ_ENABLE byte 0 (u_regs._0017_) with bits 5:0, and u_regs.pixel_reset_delayed_n$_DFF_P_, which holds the synchronised pixel reset one clk cycle longer, on the ungated clk leaf clknet_leaf_9_clk_tap_east_7. The spare flip-flops spare_f31_flop_0 and spare_f31_flop_1 of the new full cluster beside the register file are new registers with their clock pin on their cluster's tie cell and on no clock net, as revision C's spare flip-flops are, which clock_tree counts as added sinks: clocked from the ungated cfg_clk leaf clknet_leaf_2_cfg_clk_tap_registers they put the latest cfg_clk arrival over its 3.5 ns limit. make eco-frozen-check ECO_REVISION=reve compares every other cell and net, the macros, power grid, the scan chains with the listed insertions and the wiring of every clock net with revision C's database"

[[goal]]
figure = "period_ns"
max = 11.1

[[goal]]
figure = "period_cfg_clk_ns"
max = 22.2

# revision E may add, resize, move or remove at most 1 % of the standard cells of the start
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 1.0

[[rebuilt]]
committed = "views/re90/*.lef"
built = "build/views/re90/*.lef"

[[rebuilt]]
committed = "views/re90/*.lib"
built = "build/views/re90/*.lib"
