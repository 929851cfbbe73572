# Layout settings of the 1.5 GHz grade, which replace those of flow/settings.tcl and flow/route_settings.tcl
# (both source this file at their end). The outline, macros, pins, grid, slices and spares are the 1.35 GHz
# grade's and are not set here.

# timing repair
# Scan flops are barred from repair, and in the unchanged flow (run r56) the worst paths were SLVT between LVT
# flops. The flops at both ends of the paths under the setup margin take their SLVT twin. Giving the repair a
# higher price of area instead (area_per_period 10, run r57) met setup with the cell area 54 um2 over its goal.
set slvt_flops 1
# Repair aims at 6 ps of setup rather than 10. The sign-off read 2.1 ps more than the flow at SS (run r57), and
# at this period each picosecond of the margin costs cell area: with 10 ps the layout was 14.9 um2 over the area
# goal (run r59), with 6 ps 53 um2 under it (run r60).
set setup_margin 6.0

# hold repair
# Against the sign-off (run r63, make hold-slack), the flow read the ends that input ports start up to 12.3 ps
# better, because the two timers take other registers near the mean clock arrival as the port budgets' reference
# (7.1 ps apart at FF) and the sign-off reads the capture clock 4 ps later. It read the output ports of clk 26.5
# to 34.9 ps worse, and those of pclk 4.0 to 8.2 ps worse, so 344 hold buffers stood at outputs that the sign-off
# reads with 37 ps or more to spare. Input ends are repaired to 12.5 ps, over the largest difference measured, and
# output ports to 8 - 26.5 = -18.5 ps, which leaves 8 ps at the sign-off on clk; the pclk outputs read 2,000 ps
# budgets and stay far from either margin. At 14 ps, a hold buffer that lane 1's s_brick_tready needed for 1.2 ps
# cost it 19 ps of setup, which left -1.5 ps at the sign-off (run r71).
set input_hold_margin 12.5
set output_hold_margin -18.5
# Twelve input-port ends, such as m_brick_tlast from m_brick_tready, have 24 to 36 ps of setup at the sign-off,
# and a delay cell took them under the 6 ps margin, so their hold stayed short (run r66). Hold buffers may use
# setup down to 0 ps in the flow, which the sign-off read 2.1 and 4.5 ps better (runs r57 and r63).
set hold_setup_floor 0.0
# The smallest delay cell costs about three times its fast-corner delay at SS, more than m_brick_tlast of lane 3
# had (34.9 ps, run r67). A BUFx2 costs about twice its delay there, so it is tried before such an end is left.
set hold_fallback_cells {BUFx2_ASAP7_75t_L}
# The stage's session of both corners takes yet another reference register, and there it read the setup of
# lane 3's m_brick_tlast at 16.7 ps, against 34.9 ps in a session of the slow corner alone and 32.4 ps at the
# sign-off (runs r68 and r63). With a hold buffer in place the stage read -10 to -15 ps there, where a slow-corner
# session reads about 14 ps (run r70). At the ends that input ports start, hold buffers may take the stage's
# reading of setup down to -25 ps, in the second pass alone: in the first, the second pass's setup repair then
# chased that reading and left -3.6 ps inside the lanes (run r69).
set input_hold_setup_floor -25.0

# spares
# Release 2.2's group counts (run r47), so that both grades carry the same 82 groups. By the share rule the larger
# netlist of this grade took 90 (run r57).
set spare_groups {lane0 17 dispatch 3 transform 5 merge 2 apb 3 frame 1}
