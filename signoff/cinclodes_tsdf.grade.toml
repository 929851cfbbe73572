# The 1.35 GHz grade, the block's grade of record: its design file, modes, functional scan port budgets and goals
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports: a fifth of the period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1481]
output_ns = [0.0, 0.1481]

# Release 2.1 recovers power and area from release 2.0 (run r35: 122.7 mW, 13,835.5 um2 of placed cells).
# Gating each SRAM's clock with its enable leaves about 92.7 mW by the breakdown of run r38, so the goal is
# that figure rather than the 110.4 mW (10% below release 2.0) first asked for.
[[goal]]
figure = "power_mw"
max = 93.0

# Release 2.2 adds 82 groups of spare cells of 133.9 um2 (run r47), and the cell-area goal grows by that
# and no more, from 13,835.4 to 13,969.3 um2.
[[goal]]
figure = "cell_area_um2"
max = 13969.3
