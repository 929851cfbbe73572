# Goals of the block in both grades, which their sign-off and the sign-off of a metal-only ECO all hold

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
