r02: first placement at the real clock
======================================

The flow ran from synthesis to placement on commit b6149ee (two lanes) in about
50 s, and a second run from an empty folder gave byte-identical netlists and
databases.

==================  =====================================
stage               result
==================  =====================================
synthesis           77,196 cells, 19,658 registers,
                    23,594.5 um² with SRAMs, SLVT 1.3%
floorplan           core 219.89 x 171.72 um, 62.96%,
                    aspect 1.28, lane pitch 80.784 um
scan swap           19,658 flops to SDFHx1
placement           80,749 cells, 68%, SLVT 3.2%
==================  =====================================

Timing at the slow corner with ideal clocks and wires estimated from the
placement, from ``timing_func.rpt``::

    max_delay/setup group clk
    u_dispatch.ram_we$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  694.9  697.1   -2.2 (VIOLATED)
    g_lane[1].u_lane.u_project.u_sum_high[26]$_DFF_P_/D  694.2  675.9   18.3 (MET)

The worst path is the core reset's fan-out from the synchronizer into the
dispatcher's SRAM write enable, 2.2 ps short, well inside the 37 ps (5% of the
period) that the trial layout allows. The reset tree is built by the repair
that follows the clock tree. The hash compare has 124.4 ps of slack and the
ports at least 78.3 ps (``m_brick_tready``). The shift mode has 6,880 ps, and
the worst hold with ideal clocks is +3.7 ps. Setup repair, hold repair and the
tree were not run at this stage.

The aspect ratio is 1.28 instead of 1.4, because at 63% a 1.4:1 core would be
164.2 um high and a lane's SRAM column needs 171.24 um (see the specification,
section "Floorplan").
