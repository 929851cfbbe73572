# The 1.5 GHz grade: its design file, modes, functional scan port budgets and goals
design = "design_1p5ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/func_1p5ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports: a fifth of the period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1333]
output_ns = [0.0, 0.1333]

# Release 2.2's 92.8 mW (run r48) scaled by the clock is 103.1 mW, and faster cells may add 5%.
[[goal]]
figure = "power_mw"
max = 108.5

# Release 2.2's 13,838.1 um2 of placed cells with spares (run r47) plus 5% for faster and larger cells
[[goal]]
figure = "cell_area_um2"
max = 14530

# The footprint check holds the abstract and the SRAM places to the grade of record's, whose views the grade's
# make signoff builds first.
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_lef_pin.py $build/handoff/cinclodes_tsdf.lef apb_irq 0.192"
command = "python3 scripts/compare_footprint.py --lef $build/handoff/cinclodes_tsdf.lef --reference-lef build/cinclodes_tsdf/handoff/cinclodes_tsdf.lef --def $build/final.def --reference-def build/cinclodes_tsdf/final.def"
needs = ["$build/handoff/cinclodes_tsdf.lef", "$build/final.def", "build/cinclodes_tsdf/handoff/cinclodes_tsdf.lef", "build/cinclodes_tsdf/final.def"]
says = "footprint: 1 pins different: apb_irq"
