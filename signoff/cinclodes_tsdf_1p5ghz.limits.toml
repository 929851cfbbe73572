# Cinclodes-TSDF, faster speed grade: the specification's limits for the flat block with the core
# clock at 1.5 GHz. Everything but the core clock's period and its 3% setup uncertainty is as in the
# 1.35 GHz grade: port budgets in ps outside the block, APB and scan-shift clocks, IR drop, top layer,
# throughput in cycles and the outline, so that this grade drops into the same place.
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 80,000 placed cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power estimates for the IR-drop analysis
[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_2048x39 = 2.0 }

# Core clock 1.5 GHz and APB clock 200 MHz in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.0200]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets outside the block, functional mode
[[timing.port]]
name = ["s_depth_*", "m_model_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["s_vis_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["m_breq_*", "s_brick_*", "m_brick_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Peak throughput: one brick per lane every 512 cycles
[[goal]]
figure = "bench_lane_brick_cycles"
max = 512

# Outline of the 1.35 GHz grade at the four-lane RTL freeze, kept so that both grades have one footprint
# (core 252.72 x 183.06 um, die 257.04 x 187.38 um)
[[goal]]
figure = "die_area_um2"
max = 48200
