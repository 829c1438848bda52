# compare points where revision B's rtl must differ from revision A's netlist: the flag mask and ID bits 1:0
u_peak.flag_mask[0]$_DFF_PP0_:data
u_peak.flag_mask[1]$_DFF_PP0_:data
u_peak.flag_mask[2]$_DFF_PP0_:data
u_peak.flag_mask[3]$_DFF_PP0_:data
u_peak.flag_mask[4]$_DFF_PP0_:data
u_peak.flag_mask[5]$_DFF_PP0_:data
u_peak.flag_mask[6]$_DFF_PP0_:data
u_peak.flag_mask[7]$_DFF_PP0_:data
u_regs.read_data[0]$_DFF_PP0_:data
u_regs.read_data[1]$_DFF_PP0_:data
