# chain, the flip-flop after which the new one is stitched, the new flip-flop
7 u_regs.committed_set[82]$_DFF_P_ u_regs.pixel_reset_seen$_DFF_PP0_
7 u_regs.irq_enable[0]$_DFF_PP0_ u_regs.irq_enable[6]$_DFF_PP0_
3 u_cand_queue.exposure_miss_limit[4][1]$_DFFE_PP_ u_regs.pixel_reset_delayed_n$_DFF_P_
