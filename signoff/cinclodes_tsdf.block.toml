# Settings of the block's layout shared by both grades' sign-off and by the sign-off of a metal-only ECO on it
patience = 3

# SRAMs of the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

# The functional port budgets also hold in shift mode, where both clocks run at
# 10 ns, so that every port delay of the shift constraints is covered.
[[timing.port]]
name = ["s_depth_*", "m_model_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_vis_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["m_breq_*", "s_brick_*", "m_brick_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# scan ports: a fifth of the period outside, in shift mode here and in the functional mode in the grade's file
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# power from the sustained workload
[power]
workload = "test=workload"

# inputs that the logic does not read
[[allow]]
what = "unread_input"
names = [
  "s_depth_tlast", "s_brick_tlast", "s_vis_tdata[27]", "s_vis_tdata[28]", "s_vis_tdata[29]", "s_vis_tdata[30]",
  "s_vis_tdata[31]", "s_vis_tdata[33]", "s_vis_tdata[34]", "s_vis_tdata[35]", "s_vis_tdata[36]", "s_vis_tdata[37]",
  "s_vis_tdata[38]", "s_vis_tdata[39]", "s_vis_tdata[40]", "s_vis_tdata[41]", "s_vis_tdata[42]", "s_vis_tdata[43]",
  "s_vis_tdata[44]", "s_vis_tdata[45]", "s_vis_tdata[46]", "s_vis_tdata[47]", "s_vis_tdata[48]", "s_vis_tdata[49]",
  "s_vis_tdata[50]", "s_vis_tdata[51]", "s_vis_tdata[52]", "s_vis_tdata[53]", "s_vis_tdata[54]", "s_vis_tdata[55]",
  "s_vis_tdata[56]", "s_vis_tdata[57]", "s_vis_tdata[58]", "s_vis_tdata[59]", "s_vis_tdata[60]", "s_vis_tdata[61]",
  "s_vis_tdata[62]", "s_vis_tdata[63]"
]
reason = "the depth and brick streams count their beats and do not check TLAST, and the spare bits of a visible-brick entry are ignored, as the interface specifies"

# The locked bench's runs with the two in-order fabrics. The design's bench takes twelve runs at most and has no
# room for them, so they count here for coverage and mutants, and make bench and bench-xsim run them as well.
[[extra_bench]]
top = "cinclodes_tsdf_tb"
files = ["tb/tsdf_tb_stream_check.sv", "tb/tsdf_tb_fabric.sv", "tb/cinclodes_tsdf_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=repeat +ordered_fabric", "+test=stale +ordered_fabric", "+test=repeat +read_priority_fabric",
  "+test=stale +read_priority_fabric"]

# crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the asynchronous core reset enters its two-flop synchronizer and acts synchronously after it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
modes = ["func"]
reason = "the asynchronous APB reset enters its two-flop synchronizer and acts synchronously after it"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_reset_seen.stage1"]
modes = ["func"]
reason = "the APB reset level enters a two-flop synchronizer in the clk domain, whose output holds off commit requests while presetn is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.commit_req", "u_frame.commit_ack", "u_frame.status_req", "u_apb.status_ack"]
reason = "request and acknowledge levels of the two four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_words"]
reason = "the configuration words are held while the commit request is high, and the core copies them in the cycle it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_frame.status_data"]
reason = "the status snapshot is held while the status request is high, and the APB side captures it once the synchronized request has risen"

# scan chains are stitched after placement; functional mode holds the test inputs
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; test_mode only opens the clock gates"

