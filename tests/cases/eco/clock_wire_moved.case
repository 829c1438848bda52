# the first wire of the clock root one met2 track east
def: (\n\s+- clk_root \(.*\n\s+\+ ROUTED met2 TAPER \( )3254270 => \g<1>3254730
expect: clock net clk_root: wiring differs
