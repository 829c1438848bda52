# compare points where revision E's rtl must differ from revision C's netlist: ID bits 1 and 2, found first, where irq
# and read data bit 6 only differ once a pixel reset has set the new register
u_regs.read_data[1]$_DFF_PP0_:data
u_regs.read_data[2]$_DFF_PP0_:data
