# A claimed flip-flop whose clock stays on its tie net would sit unclocked in the logic, so the claim at line 2 is refused.
spare late DFF near u_apb.snap_valid$_DFFE_PP_
connect late/D net:u_apb.snap_valid$_DFFE_PP_/QN
