# compare points where revision E's rtl must differ from revision C's netlist with ID bits 1 and 2 as revision E has
# them: irq and read data bit 6
u_regs.irq_level$_DFF_PP0_:data
u_regs.read_data[6]$_DFF_PP0_:data
