# A lane gate's output drives the tree's buffers and no register, so its clock at line 3 is refused.
spare late DFF near g_lane[0].u_lane.u_ztest.word_cleared$_DFF_P_
connect late/CLK net:u_gate_lane[0].u_icg/GCLK
connect late/D net:g_lane[0].u_lane.u_ztest.merge_valid$_SDFF_PP0_/QN
connect late/QN new:refusal_late
