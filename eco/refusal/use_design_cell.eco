# A working register is no spare, so the claim at line 2 is refused.
use r1 u_dispatch.u_probe.hit$_DFFE_PP_
disconnect r1/SI
connect r1/SI net:u_dispatch.u_probe.empty[1]$_DFFE_PP_/QN
