r06: clock tree and routing with slices and scan chains
=======================================================

The same stages ran on the placement with the register slices and the stitched
scan chains (the flow of commit 1299f31, ``make route gds views clock-check``
in ``build/cinclodes_tsdf``), on four threads. A clean clone of the repository
gave the same figures through CI's steps.

Placement alone, with ideal clocks and no timing repair, now reads -73.1 ps at
the slow corner, against -2.2 ps without the slices (r02). The worst path is
lane 1's z-test cleared flag, whose logic the placer spreads east across the
lane's SRAM column into the back channel. Over twelve placer seeds the worst
slack before repair varies from -72 to +11 ps with the slices and from -124 to
+23 ps without, so the slices cost little, and the repair after the tree closes
it, as the table shows.

The first run failed the sign-off check of port buffers: setup repair after the
tree had replaced the buffer of ``s_depth_tvalid`` by the AND gate behind it.
Both stages now keep every port's buffer, which cost 8.3 ps of setup at the
slow corner. The next sign-off run failed the parasitics check on the five
trunk nets, which the clock stage had named after their own buffers. With the
nets named ``clknet_*`` the check passes.

==============================  =============================================
stage                           result
==============================  =============================================
tree, before repair             setup -85.4 ps (SS), hold -42.4 ps (FF)
tree, after repair              setup +20.4 ps, hold +10.0 ps, 85,832 cells,
                                40 s
global route                    no overflow (7,084 tracks over on the first
                                routes, none after four more rounds),
                                setup +5.6 ps, hold -10.5 ps
repair on the global routes     setup +15.4 ps, hold +10.0 ps, 87,006 cells
detailed route                  0 violations, 0 antenna violations
                                (61 s for the whole stage)
routed, extracted               setup +13.5 ps (SS), TNS 0, hold +7.7 ps (FF)
clk at SS and FF                272.4 and 181.0 ps at most, skew 26.2 and
                                20.7 ps
hold buffers                    5,471 in all; 301 in front of SRAM inputs
==============================  =============================================

From ``route.log``::

    route: global route without overflow, setup 5.6 ps (slow), hold -10.5 ps (fast), 85832 cells
    route: repaired on the global routes, setup 15.4 ps (slow), hold 10.0 ps (fast), 87006 cells
    route: routed with 0 router violations, 0 antenna violations, extracted, setup 13.5 ps (slow), hold 7.7 ps (fast), 87006 cells

The flow's timer and sign-off's agree within 2 ps (sign-off: +15.2 ps setup at
SS, +6.9 ps hold at FF, in r07). The fast-corner hold margin is small, 7 to 9
ps.
