include = "signoff/cinclodes_tsdf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cinclodes_tsdf/synth.v"
def = "build/cinclodes_tsdf/final.def"
gds = "build/cinclodes_tsdf/final.gds"

# SRAMs of the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# scan ports: a fifth of the period outside, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1481]
output_ns = [0.0, 0.1481]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# power from the sustained workload
[power]
workload = "test=workload"

# scan chains are stitched after placement; functional mode holds the test inputs
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; test_mode only opens the clock gates"
