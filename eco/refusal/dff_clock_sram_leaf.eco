# The model SRAM's gated leaf holds no register and so no scan cell, so the clock at line 3 is refused.
spare late DFF near g_lane[0].u_lane.u_ztest.word_cleared$_DFF_P_
connect late/CLK net:g_lane[0].u_lane.u_model.u_ram/clk
connect late/D net:g_lane[0].u_lane.u_ztest.merge_valid$_SDFF_PP0_/QN
connect late/QN new:refusal_late
