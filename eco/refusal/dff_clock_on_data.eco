# A flip-flop clocked from a data net has no clock domain and so no chain to join, so its clock at line 3 is refused.
spare late DFF near u_apb.snap_valid$_DFFE_PP_
connect late/CLK net:u_apb.snap_valid$_DFFE_PP_/QN
connect late/D net:u_apb.snap_valid$_DFFE_PP_/D
