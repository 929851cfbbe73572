# Spare flip-flop in pclk for CI, never released: a copy of bit 0 of apb_prdata on its leaf, whose clock gate
# opens only in a transfer, so that a reset through D would not reach it.
use copy spare_apb_00_dff_0
connect copy/CLK net:u_apb.apb_prdata[0]$_DFFE_PP_/CLK
connect copy/D net:u_apb.apb_prdata[0]$_DFFE_PP_/D
