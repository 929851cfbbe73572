# Layout settings of the 1.5 GHz grade, which replace those of flow/settings.tcl and flow/route_settings.tcl
# (both source this file at their end). The outline, macros, pins, grid, slices and spares are the 1.35 GHz
# grade's and are not set here.

# timing repair
# Scan flops are barred from repair, and in the unchanged flow (run r56) the worst paths were SLVT between LVT
# flops. The flops at both ends of the paths under the setup margin take their SLVT twin. Giving the repair a
# higher price of area instead (area_per_period 10, run r57) met setup with the cell area 54 um2 over its goal.
set slvt_flops 1
# Repair aims at 6 ps of setup rather than 10. At this period each picosecond of the margin costs cell area: with
# 10 ps the layout was 14.9 um2 over the area goal (run r59), with 6 ps 53 um2 under it (run r60).
set setup_margin 6.0

# hold repair
# A hold buffer may take setup down to 2 ps. The flow reads setup as the sign-off does, and the incremental route
# after the repair moved it by 1.7 ps at most (run r81). At the 6 ps margin a delay cell costs about 14 ps of setup
# at SS and the input end u_dispatch.u_breq_slice.skid_valid, with 19.6 ps, kept 0.8 ps of hold (run r81).
set hold_setup_floor 2.0
# The smallest delay cell costs about three times its fast-corner delay at SS, more than m_brick_tlast of lane 3
# had (34.9 ps, run r67). A BUFx2 costs about twice its delay there, so it is tried before such an end is left.
set hold_fallback_cells {BUFx2_ASAP7_75t_L}

# spares
# Release 2.2's group counts (run r47), so that both grades carry the same 82 groups. By the share rule the larger
# netlist of this grade took 90 (run r57).
set spare_groups {lane0 17 dispatch 3 transform 5 merge 2 apb 3 frame 1}
