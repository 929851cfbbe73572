# The stage stitches a claimed flip-flop's SE and SI itself, so the file's own SI line 4 is refused.
spare late DFF near u_apb.snap_valid$_DFFE_PP_
connect late/CLK net:u_apb.snap_valid$_DFFE_PP_/CLK
connect late/SI net:u_apb.snap_valid$_DFFE_PP_/QN
connect late/D net:u_apb.snap_valid$_DFFE_PP_/QN
