r105 to r113: release 2.5
=========================

Release 2.5 lays both grades out with the two repairs of release 2.4's faults
(the in-order fabrics and the status snapshot at a core reset, runs r90 and
r91), with the port budgets of the flow's readings on extracted wires counted
from the sign-off's own reference registers, and with a third repair that the
sign-off of r107 called for: the core takes no commit request while ``presetn``
is low. Each ``make signoff`` ran in a clean clone beside the locked limits
with an empty build folder linked to ``/var/cache``.

====  =========  ======================================================================  ===========================================
run   commit     command                                                                 verdict
====  =========  ======================================================================  ===========================================
r105  bc6938d    the sign-off's reference registers and the correlation's sessions on    every class but the outputs within 0.4 ps
                 both grades' layouts, with the reference registers of 6284412
r106  39b1294    ``make signoff SIGNOFF_FLAGS=--record`` (1.35 GHz), clean clone          SIGNOFF PASS, every project script passing
r107  39b1294    ``make signoff GRADE=1p5ghz SIGNOFF_FLAGS=--record``, clean clone       SIGNOFF FAIL on gatesim; every project
                                                                                         script passing
r108  39b1294    ``.ci/run`` with an empty ``HOME``                                      34 of 34 steps passed in 2,216 s
r109  b77114f    ``make powerup-check`` and ``tests/faults/powerup_release24.sh``, and   the check passes; release 2.4 and the
                 the power-up check on release 2.4's RTL                                 unmended top level take 7 commits
r110  b77114f    ``make signoff SIGNOFF_FLAGS=--record`` (1.35 GHz), clean clone          SIGNOFF PASS, every project script passing
r111  b77114f    ``make signoff GRADE=1p5ghz SIGNOFF_FLAGS=--record``, clean clone       SIGNOFF PASS, every project script passing
r112  b77114f    ``.ci/run`` with an empty ``HOME``                                      36 of 36 steps passed in 2,389 s
r113  b77114f    ``signoff run signoff/cinclodes_tsdf.toml --release`` on r110's build   SIGNOFF PASS
====  =========  ======================================================================  ===========================================

r105: the sign-off's reference registers
----------------------------------------

Both grades were laid out at bc6938d in ``/work``'s build folder, and
``signoff run --only timing`` ran on each. The sign-off's constraints as read
(``effective.sdc``) count the budgets from these registers, and the sessions of
``flow/references.tcl`` (commit 6284412) on the same DEF and SPEF picked the
same four in each grade:

=======  ======  =============================================  =============================================
grade    corner  ``clk``                                        ``pclk``
=======  ======  =============================================  =============================================
1.35     SS      ``g_lane[0].u_lane.u_ztest.bank1[9][7]``       ``u_apb.cfg_words[489]``
1.35     FF      ``g_lane[0].u_lane.u_ztest.write_word[17]``    ``u_apb.cfg_words[281]``
1.5      SS      ``g_lane[0].u_lane.u_project.u_scaled[16]``    ``u_commit_ack_sync.stage1``
1.5      FF      ``g_lane[1].u_lane.pixel_z12[12]``             ``u_apb.cfg_words[521]``
=======  ======  =============================================  =============================================

The sign-off's runs of the shift mode took the same registers as those of the
functional mode, at both corners, so the flow takes the functional mode's in
both. On the 1.5 GHz layout the slow corner's register on ``eco1.spef`` was
``g_lane[2].u_lane.u_project.z12_pipe[1][10]`` and on ``final.spef``
``u_scaled[16]``: the last pass's wires move the pick, which is why the ECO
stage reads its output in a session of its own (``flow/final_reading.tcl``).

A first reading with the file left the clocks ideal, since only
``at_mean_arrival`` had set them propagated, and read internal registers up to
48 ps apart; the constraints now set them propagated on that branch as well.
With that, the fresh session of both corners and the fast-corner session read
every class of end but the outputs within -0.3 to +0.1 ps (1.5 GHz) and -0.4
to +0.2 ps (1.35 GHz) of the sign-off, where the 1.5 GHz layout's input-port
setup read +3.3 ps with ``at_mean_arrival``'s register. The outputs read at
least 7.0 ps worse in setup (the APB outputs of the 1.5 GHz grade, whose
``pclk`` register now shares more of their launch's tree) and at least 8.1 ps
worse in hold, so ``flow/timing_residuals.tsv`` lists the output ports' setup
at -7.0 ps (commit 39b1294) and keeps the other figures.

r106 to r108: the layouts of 39b1294
------------------------------------

r106 passed 29 checks (not applicable: frozen, antenna, rebuilt, levels and
record, which wrote the figures) and every project script, the timing
correlation within -0.4 to +0.2 ps for every class but the outputs. r107 passed
every check but gatesim, and every project script, the timing correlation and
the footprint check among them. Its gate-level simulation of the final netlist
failed every test with one of its four power-up states (``seed3``)::

    BENCH FAIL cycle 262: s_depth_tready is high with no commit since the core reset

A scratch copy of that simulation with a monitor of the frame control (not
kept) showed the core applying a commit that the bench never made. The bench
holds ``rst_n`` for 16 ``clk`` cycles and ``presetn`` until 6 ``pclk`` cycles
after that. The APB reset reaches the APB side's flops only after its
synchronizer, about three ``pclk`` edges, and the core leaves its reset before
that at 1.5 GHz, so a power-up value of 1 in ``u_apb.commit_req`` crossed to the
core as a request, and the core copied configuration words that nobody wrote.
The other netlists passed with every power-up state that they were given.
Release 2.4 has the same fault. Commit b77114f mends it (run r109).

r108 ran every step of ``make check`` at 39b1294, both trial changes through
the metal-only ECO stage among them, in 2,216 s.

r109: the power-up check
------------------------

``make powerup-check`` (``tests/status/powerup_tb.sv``) holds both resets,
gives the APB side's request flop the value 1, releases ``rst_n`` after 4 to
18 ``clk`` cycles and ``presetn`` 6 ``pclk`` cycles later, in 8 rounds, and
then commits once through CTRL. At b77114f it passed at 740.7 ps and at
666.6 ps. The same testbench on release 2.4's RTL (d7255e7) and on b77114f's
top level without the new synchronizer (``tests/faults/powerup_release24.sh``)
printed::

    POWERUP FAIL 7 commits taken without a request in 8 rounds

The status check passed at b77114f with 512 core resets, 107 of them with the
APB side's request high and its acknowledge low.

r110 to r112: release 2.5
-------------------------

r110 passed 29 checks (not applicable: frozen, antenna, rebuilt, levels, and
record, which wrote the figures) and every project script: the scan
simulation, the sixteen bench runs in four states, the status check in both
simulators, the power-up check, the clock check, the targets, the hash
channel, the supply pins, the view check at both corners, 1,906 hold buffers,
the spare report, the timing correlation with its listed residuals and its
planted 5 ps fault, the slices and the SLVT share. Its gate-level simulation
passed all 24 runs, the four power-up states among them. r111 passed 29 checks in the same way and every project script, the
footprint check among them, with 1,941 hold buffers and an SLVT share of 13.7%.
Its gate-level simulation passed all 24 runs as well, as a ``signoff run --only
gatesim`` on the same build had before it.

The correlation's judged sessions read every class but the outputs within -2.4
to +0.2 ps at 1.35 GHz (the clock-gate enables' setup at -2.4 ps) and -1.0 to +0.2 ps
at 1.5 GHz. The outputs read 5.6 to 41.8 ps worse, within the listed residuals.

=====================================  =================  =================  =================  =================
figure                                 1.35 GHz, r85      1.35 GHz, r110     1.5 GHz, r86       1.5 GHz, r111
=====================================  =================  =================  =================  =================
setup at SS (ps)                       +9.4               +9.6               +4.1               +5.2
hold at FF (ps)                        +4.6               +4.7               +4.6               +4.0
power on the workload at TT (mW)       92.2               92.5               100.9              100.8
energy a core cycle (pJ)               68.3               68.5               67.2               67.2
leakage (mW)                           2.6                2.6                2.7                2.7
static IR drop, VDD and VSS            1.24%, 1.04%       1.22%, 1.06%       1.35%, 1.10%       1.41%, 1.16%
cell area with spares (um²)            13,822.6           13,881.6           14,398.6           14,425.9
placed cells                           80,654             81,425             86,336             86,876
synthesized cells                      68,609             69,298             73,436             74,466
spare groups, cells                    82, 1,066          81, 1,053          82, 1,066          82, 1,066
hold buffers                           2,014              1,906              2,010              1,941
SLVT share                             9.8%               10.1%              12.9%              13.7%
clk at SS: insertion, skew (ps)        290.8-328.8, 38.0  278.4-318.5, 40.1  290.2-328.2, 38.0  291.6-324.6, 33.0
clk at FF: insertion, skew (ps)        188.1-214.2, 26.1  174.4-206.6, 32.2  186.9-215.3, 28.4  185.5-211.4, 25.9
SRAM clock pins at SS (ps)             296.6-312.3        284.8-296.8        294.9-313.2        298.5-309.4
markers in rules not judged            67,618             68,666             65,456             68,911
rtl check: points on random cycles     488 of 55,962      490 of 56,085      489 of 55,962      490 of 56,085
largest distance to a spare (um)       89.6               89.9               68.9               90.4
throughput, walls, pass gap            512, 512, 259      512, 512, 259      512, 512, 259      512, 512, 259
=====================================  =================  =================  =================  =================

The power goal of the 1.35 GHz grade is 93.0 mW, so r110 keeps 0.54 mW of
room. Its cell area keeps 87.7 um² to the goal of 13,969.3, and the 1.5 GHz
grade's 104.1 um² to 14,530. Coverage is 99.9% of lines and 99.4% of branches,
and the mutants 100% of all and 95% of the control mutants in both grades, by the design's own bench. The read latency that the
lanes hide is 3 cycles in both grades (run r104), where release 2.4 kept 512
cycles a brick at every read latency that run r90 tried, up to 511 cycles, but
could stop with an in-order fabric (run r90).

r112 ran every step of ``make check`` at b77114f in 2,389 s, the power-up check
and its release 2.4 fault, the status check and its fault, and both trial
changes through the metal-only ECO stage among them. On its 1.35 GHz layout the
stage took 155 s and 204 s, rerouted 32 and 5 nets, put the lane trial's
flip-flops into chains 0, 2, 8 and 10 with their new links holding by 12.5 to
25.4 ps in the shift mode, and left the slack as it was. The trials' sign-off
(``make trials``) was not run on release 2.5's layouts. r113 ran the sign-off
with the release bars on r110's build, beside r111's project scripts: SIGNOFF
PASS, 30 checks passed (not applicable: frozen, antenna, rebuilt, levels), the
record check comparing 20 figures with ``runs/signoff.csv``. The release bars
were not run for the 1.5 GHz grade.
