# chain, the flip-flop after which the new one is stitched, the new flip-flop
0 g_lane[0].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[0].u_lane.u_history.read_collision$_DFF_PP0_
0 g_lane[0].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[0].u_lane.u_history.read_replace$_DFF_PP0_
1 g_lane[1].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[1].u_lane.u_history.read_collision$_DFF_PP0_
1 g_lane[1].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[1].u_lane.u_history.read_replace$_DFF_PP0_
6 g_lane[2].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[2].u_lane.u_history.read_collision$_DFF_PP0_
6 g_lane[2].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[2].u_lane.u_history.read_replace$_DFF_PP0_
6 g_lane[3].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[3].u_lane.u_history.read_collision$_DFF_PP0_
6 g_lane[3].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[3].u_lane.u_history.read_replace$_DFF_PP0_
6 g_lane[4].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[4].u_lane.u_history.read_collision$_DFF_PP0_
6 g_lane[4].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[4].u_lane.u_history.read_replace$_DFF_PP0_
6 g_lane[5].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[5].u_lane.u_history.read_collision$_DFF_PP0_
6 g_lane[5].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[5].u_lane.u_history.read_replace$_DFF_PP0_
2 g_lane[6].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[6].u_lane.u_history.read_collision$_DFF_PP0_
2 g_lane[6].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[6].u_lane.u_history.read_replace$_DFF_PP0_
0 g_lane[7].u_lane.u_history.read_enable$_DFF_PP0_ g_lane[7].u_lane.u_history.read_collision$_DFF_PP0_
0 g_lane[7].u_lane.u_history.read_collision$_DFF_PP0_ g_lane[7].u_lane.u_history.read_replace$_DFF_PP0_
