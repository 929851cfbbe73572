# Goals of the block, which its own sign-off and the sign-off of a metal-only ECO on it both hold

# Every release keeps the throughput of release 1.0 (r14) in every bench run.
[[goal]]
figure = "bench_max_wall_i_cycles"
max = 512

[[goal]]
figure = "bench_max_wall_j_cycles"
max = 512

[[goal]]
figure = "bench_max_wall_k_cycles"
max = 512

[[goal]]
figure = "bench_max_pass_gap_cycles"
max = 259

# Outline at the release 2.0 RTL freeze: 63% starting utilization gives the four-lane netlist a core of
# 252.72 x 183.06 um in a die of 257.04 x 187.38 um (48,164.2 um2, run r33)
[[goal]]
figure = "die_area_um2"
max = 48200

# The specification's 3% of static drop is shared with the parent level, whose drop from its bumps to these
# pins adds to the block's own. The block keeps 2% and leaves 1% to the parent.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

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
