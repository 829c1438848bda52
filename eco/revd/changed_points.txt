# compare points where revision D's rtl must differ from revision C's netlist: ID bit 0, found first, where irq and read
# data bit 6 only differ once a pixel reset has set the new register
u_regs.read_data[0]$_DFF_PP0_:data
