include = "signoff/tdp.limits.toml"
design = "eco/revb/design_b90.json"

[files]
synth = "build/ecob/synth/tdp_top.v"
def = "build/ecoc/final.def"
gds = "build/ecoc/final.gds"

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
start = "build/ecob/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_f*_flop_*", "u_regs._0857_", "rebuffer5312", "antload30"]
reason = "revision C adds spare cells, tie cells and version cells on revision B's routed database and removes three dead cells, so its logic differs; the spare flip-flops (spare_f*_flop_*) are new registers with their clock pin on a tie cell and on no clock net, which clock_tree counts as added sinks, and the removed cells are revision B's bit 0 nand4 (u_regs._0857_) that its patch bypassed, the buffer rebuffer5312 behind it and the antenna-load buffer antload30, which placement counts as removed; make eco-frozen-check ECO_REVISION=revc compares every other cell and net, the macros, power grid, scan chains and the wiring of every clock net with revision B's database"

[[goal]]
figure = "period_ns"
max = 11.1

[[goal]]
figure = "period_cfg_clk_ns"
max = 22.2

# all rounds of revision C together may add, resize, move or remove at most 2 % of the standard cells of the start
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0

[[rebuilt]]
committed = "views/rc90/*.lef"
built = "build/views/rc90/*.lef"

[[rebuilt]]
committed = "views/rc90/*.lib"
built = "build/views/rc90/*.lib"
