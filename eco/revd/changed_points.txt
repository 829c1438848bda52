# compare points where revision D's rtl must differ from revision C's netlist: irq, and read data bits 0 and 6
u_regs.irq_level$_DFF_PP0_:data
u_regs.read_data[0]$_DFF_PP0_:data
u_regs.read_data[6]$_DFF_PP0_:data
