# Spare flip-flop in pclk for CI, never released: a copy of snap_valid on its own leaf, whose clock gate opens
# in an APB reset. The stage stitches it into chain 16 and names the scan output itself.
use copy spare_apb_00_dff_1
connect copy/CLK net:u_apb.snap_valid$_DFFE_PP_/CLK
connect copy/D net:u_apb.snap_valid$_DFFE_PP_/D
