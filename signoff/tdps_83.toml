include = "signoff/tdps.limits.toml"
design = "eco/reve/design_e83.json"

# the routed layout that is signed off: the timing ECO's, or with -D layout=build/tdps/a the layout flow's
[vars]
layout = "build/tdps/a/eco"

[files]
synth = "build/tdps/synth/tdp_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

[[goal]]
figure = "period_ns"
max = 12.0

[[goal]]
figure = "period_cfg_clk_ns"
max = 24.0
