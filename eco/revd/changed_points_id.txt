# compare points where revision D's rtl must differ from revision C's netlist with ID bit 0 as revision D has it: irq
# and read data bit 6
u_regs.irq_level$_DFF_PP0_:data
u_regs.read_data[6]$_DFF_PP0_:data
