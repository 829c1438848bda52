include = "signoff/tdp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tdp_top.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdp_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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
