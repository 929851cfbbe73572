r07: first whole sign-off run
=============================

``signoff run signoff/cinclodes_tsdf.toml -j 4`` ran on the routed layout of
r06 (synthesized netlist, ``final.def`` and ``final.gds`` of the flow at commit
1299f31) in 78 minutes. The verdict was SIGNOFF FAIL, with 25 checks passed
and four failed::

    FAIL  structure    5 of 6 items passed, 116 s
        fail unread_input: 39 unread inputs not listed under [[allow]] what = "unread_input": s_brick_tlast[0], ...
    FAIL  crossings    1 of 2 items passed, 332 s
        fail unlisted/func: 693 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.stage1 (pclk), ...
    FAIL  drc          3 of 5 items passed, 4694 s
        fail rule/M7.W.2: 16 of 'Max. horizontal width of M7 : 640nm' at (112.10, 94.47) in cinclodes_tsdf, ...
        fail rule/V6.S.1-2-3: 9600 of 'Min. spacing between V6 : 45nm' at (56.08, 94.43) in cinclodes_tsdf, ...
        note: the deck ran on 83 of the die's 414 windows; --seed draws others
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cinclodes_tsdf: run once with --record, and commit it

The structure and crossings failures were missing entries in the
configuration, not faults: the unread inputs are the TLAST of the streams whose
beats are counted and the spare bits of a visible-brick entry, and the crossings
are the two reset synchronizers, the four handshake levels and the two held
words that they qualify. With the entries added, the two checks passed alone
(r08).

The DRC markers all come from the power grid, where the M8 straps lie on M6
straps of the same net and are joined to them by stacked vias through M7. The
V6 cuts of those stacks stand 34 nm apart, and the M7 shapes of the stacks are
as wide as the overlap. Both stay in ``signoff/pending`` with the planned fix.
The 86,817 markers of 13 rules that stock blocks also break were not judged.

Passing checks and their main figures:

==============================  =========================================
check                           figure
==============================  =========================================
slack (36 items)                setup +15.2 ps (SS), hold +6.9 ps (FF),
                                shift +7.24 ns
clocks                          latency 262 ps at SS, skew 21.7 ps, clock
                                slew 23.5 ps at TT
ir                              1.39% (9.8 mV) on each rail
power                           95.9 mW (49.7 mW in the SRAMs, 12.0 mW in
                                the clock)
coverage                        99.9% of lines, 99.2% of branches
mutants                         28 of 30, and 18 of 20 in control logic
gatesim, equiv, rtl             pass (rtl: 562 of 60,087 points rest on
                                20,000 random cycles)
routing, lvs, macros, grid      pass, 0 router violations
placement                       86,996 placed cells, 13,782 um² of cells
goals                           ``bench_lane_brick_cycles`` 512
==============================  =========================================
