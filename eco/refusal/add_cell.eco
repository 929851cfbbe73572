# A new buffer is a base-layer change, so the whole file is refused at line 4.
spare x1 XOR2 near u_dispatch.u_probe.hit$_DFFE_PP_
disconnect u_dispatch.u_probe.hit$_DFFE_PP_/D
add eco_buffer BUFx2_ASAP7_75t_L near u_dispatch.u_probe.hit$_DFFE_PP_
connect x1/A net:u_dispatch.u_probe.hit$_DFFE_PP_/D
