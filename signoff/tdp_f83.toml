include = "signoff/tdp.limits.toml"
design = "eco/revf/design_f83.json"

[files]
synth = "build/ecof/synth/tdp_top.v"
def = "build/ecof/final.def"
gds = "build/ecof/final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/tdp_func.sdc"]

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
start = "build/ecoe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["g_lane[0].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[0].u_lane.u_history.read_replace$_DFF_PP0_", "g_lane[1].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[1].u_lane.u_history.read_replace$_DFF_PP0_", "g_lane[2].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[2].u_lane.u_history.read_replace$_DFF_PP0_", "g_lane[3].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[3].u_lane.u_history.read_replace$_DFF_PP0_", "g_lane[4].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[4].u_lane.u_history.read_replace$_DFF_PP0_", "g_lane[5].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[5].u_lane.u_history.read_replace$_DFF_PP0_", "g_lane[6].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[6].u_lane.u_history.read_replace$_DFF_PP0_", "g_lane[7].u_lane.u_history.read_collision$_DFF_PP0_", "g_lane[7].u_lane.u_history.read_replace$_DFF_PP0_"]
reason = "revision F makes two repairs on revision E's routed database as an all-layer change, so its logic, placement and fill differ. clock_tree counts its new registers as added sinks, each on the clock net of the lane's read-enable register by a branch that keeps every wire of the net: the read-collision register of each lane, which marks a read that port 0's write of the same word would meet, and the read-replace register, which selects the sorter's word for the capture a cycle later. make eco-frozen-check ECO_REVISION=revf compares every other cell and net, the macros, power grid, the scan chains with the listed insertions and the wiring of every clock net with revision E's database"

[[goal]]
figure = "period_ns"
max = 12.0

[[goal]]
figure = "period_cfg_clk_ns"
max = 24.0

# revision F may add, resize, move or remove at most 1 % of the standard cells of the start
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 1.0

[[rebuilt]]
committed = "views/rf83/*.lef"
built = "build/views/rf83/*.lef"

[[rebuilt]]
committed = "views/rf83/*.lib"
built = "build/views/rf83/*.lib"
