r93 to r95: both grades laid out with the repairs, from clean clones of 0acdc4e
===============================================================================

Each run is at commit 0acdc4e, in a clone beside the locked limits with an empty
build folder linked to ``/var/cache``. r93 and r94 ran side by side, and r95
(the CI trial) beside both at low priority.

====  ====================================================================  ===========================================
run   command                                                               verdict
====  ====================================================================  ===========================================
r93   ``make signoff SIGNOFF_FLAGS=--record`` (1.35 GHz)                    SIGNOFF PASS, every project script passing
r94   ``make signoff GRADE=1p5ghz SIGNOFF_FLAGS=--record``                  SIGNOFF PASS; the timing correlation fails
r95   ``.ci/run`` with an empty ``HOME``                                    34 of 34 steps passed in 1,945 s
====  ====================================================================  ===========================================

r93 passed 29 checks (not applicable: frozen, antenna, rebuilt, levels, and
record, which wrote the figures) and every project script: the scan simulation,
the sixteen bench runs in four states, the status check in both simulators, the
clock check, the targets, the hash channel, the supply pins, the view check at
both corners, 1,959 hold buffers, the spare report, the timing correlation with
its listed residuals and its planted 5 ps fault, the slices and the SLVT share.

r94 passed 29 checks in the same way, and the scripts up to the timing
correlation passed. The correlation failed::

    timing correlation: FAIL: 5 classes beyond 3.0 ps
      stage func setup input port: -2.4 to +3.3 ps, largest at wb_first[3]$_DFFE_PP_/D
      stage func setup clock-gate enable: -0.8 to +3.3 ps, largest at clockgate$_4/ENA
      eco func setup input port: -2.4 to +3.3 ps, largest at wb_first[3]$_DFFE_PP_/D
      eco func setup clock-gate enable: -0.8 to +3.3 ps, largest at clockgate$_4/ENA
      eco shift setup scan shift: -2.1 to +3.3 ps, largest at u_transform.word[513]$_DFFE_PP_/SI

The flow's timer reads these ends 3.3 ps better than the sign-off, on the
optimistic side. Every end that differs by 3.3 ps starts at an input port
(``s_brick``, ``m_brick_tready``), and the input budgets count from a reference
register that each timer chooses for itself as the one nearest the mean clock
arrival. A session of the router's timer on r94's layout took
``u_dispatch.g_track[0].u_track.slot_index[13]``, 325.7 ps at SS, where the
sign-off took ``g_lane[0].u_lane.u_project.u_scaled[16]``, 328.9 ps. The
difference of 3.2 ps moves every input budget. The make target stopped there, so
the footprint check, the slices, the SLVT share and the planted correlation
fault ran afterwards by hand on the same build: footprint, slices and SLVT
(13.2%) passed, and the planted fault was not run. The cause is not mended, so
the 1.5 GHz grade is laid out and signed off but not released.

Sign-off figures against release 2.4
------------------------------------

=====================================  =================  =================  =================  =================
figure                                 1.35 GHz, r85      1.35 GHz, r93      1.5 GHz, r86       1.5 GHz, r94
=====================================  =================  =================  =================  =================
setup at SS (ps)                       +9.4               +9.6               +4.1               +2.7
hold at FF (ps)                        +4.6               +4.9               +4.6               +3.4
power on the workload at TT (mW)       92.2               92.9               100.9              100.6
energy a core cycle (pJ)               68.3               68.8               67.2               67.0
leakage (mW)                           2.6                2.6                2.7                2.7
static IR drop, VDD and VSS            1.24%, 1.04%       1.28%, 1.03%       1.35%, 1.10%       1.38%, 1.20%
cell area with spares (um²)            13,822.6           13,920.6           14,398.6           14,357.7
placed cells                           80,654             81,482             86,336             86,658
synthesized cells                      68,609             69,023             73,436             74,479
hold buffers                           2,014              1,959              2,010              1,927
SLVT share                             9.8%               10.3%              12.9%              13.2%
clk at SS: insertion, skew (ps)        290.8-328.8, 38.0  291.8-337.4, 45.6  290.2-328.2, 38.0  293.1-324.7, 31.6
clk at FF: insertion, skew (ps)        188.1-214.2, 26.1  185.1-222.8, 37.7  186.9-215.3, 28.4  187.6-213.2, 25.6
SRAM clock pins at SS (ps)             296.6-312.3        297.7-326.9        294.9-313.2        298.2-309.4
markers in rules not judged            67,618             69,099             65,456             67,834
rtl check: points on random cycles     488 of 55,962      594 of 56,079      489 of 55,962      603 of 56,079
largest distance to a spare (um)       89.6               89.6               68.9               90.5
throughput, walls, pass gap            512, 512, 259      512, 512, 259      512, 512, 259      512, 512, 259
=====================================  =================  =================  =================  =================

The power goal of the 1.35 GHz grade is 93.0 mW, so r93 keeps 0.09 mW of room.
Its cell area keeps 48.7 um² to the goal of 13,969.3, and the 1.5 GHz grade's
172.3 um² to 14,530. Coverage is 99.9% of lines and 99.4% of branches, and the
mutants 30 of 30 and 19 of 20, by the design's own bench in both grades. The
pins are release 2.4's in both grades (``flow/pins.def``).

r95 ran every step of ``make check`` at 0acdc4e, the status check, its release
2.4 fault, both trial changes through the metal-only ECO stage and the refusal
test among them. On r93's layout the stage took 61 s and 55 s, rerouted 32 and
6 nets, put the lane trial's flip-flops into chains 0, 2, 8 and 10 with their
new links holding by 20.5 to 27.1 ps in the shift mode, and left the slack as
it was. The trials' sign-off (``make trials``) was not run on these layouts.
