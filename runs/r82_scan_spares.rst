r82: both grades on SDFHx1 spares with the correlated flow
==========================================================

r82 laid out both grades from release 2.3's RTL at commit 0930c9a: the spare
flip-flops are SDFHx1 with clock, D, SE and SI tied low (the specification's
section "Spare flip-flops and scan"), and the flow times as the sign-off does
(run r81). Each grade was then read by ``signoff run --only slack,power`` in a
folder of its own, by ``--only size`` and ``--only placement``, and by the
project's clock check, spare report, hold buffer count, hash channel and
timing correlation.

Each group is 0.27 um wider than before. Placement, tree and route needed no
change of setting.

==================================  =====================  =====================  =====================  =====================
figure                              1.35 GHz, release 2.3  1.35 GHz, r82          1.5 GHz, release 2.3   1.5 GHz, r82
==================================  =====================  =====================  =====================  =====================
setup at SS, sign-off (ps)          +10.9                  +9.4                   +0.4                   +4.1
hold at FF, sign-off (ps)           +3.5                   +4.6                   +2.6                   +4.6
ECO stage's last line (ps)          -                      9.3, 4.6               -14.2, -1.1            3.6, 4.1
power on the workload (mW)          92.8                   92.2                   101.5                  100.9
energy of the workload (nJ)         1,940.3                1,928.1                -                      1,899.4
cell area with spares (um²)         13,838.1               13,822.6               14,465.4               14,398.6
placed cells                        81,208                 80,654                 86,908                 86,336
hold buffers                        2,275                  2,014                  2,384                  2,010
SLVT share                          10.7%                  9.8%                   14.4%                  12.9%
clk at SS: insertion, skew (ps)     287.2-327.4, 40.2      290.8-328.8, 38.0      289.5-336.5, 46.9      290.2-328.2, 38.0
clk at FF: insertion, skew (ps)     182.0-210.8, 28.8      188.1-214.2, 26.1      188.6-218.1, 29.5      186.9-215.3, 28.4
spare report                        82 groups of 13        82 groups of 13        82 groups of 13        82 groups of 13
==================================  =====================  =====================  =====================  =====================

Hold buffers by class (input port, SRAM input, scan shift, functional) are
1,088, 657, 238 and 31 at 1.35 GHz and 1,081, 641, 249 and 39 at 1.5 GHz, with
none at the outputs. The 5 ps hold margin and the correlated reading took about
260 and 370 buffers off release 2.3's counts. The 1.5 GHz grade's input end
``skid_valid``, short in r81, got its delay cell under the grade's 2 ps floor.

Every class of both grades read within 0.8 ps of the sign-off in the ECO stage's
table and in the fast-corner session (``make timing-correlation``), the output
ports aside. One scan output of the 1.5 GHz grade came within 10.6 ps of the
sign-off's setup, closer than r81's figures, so the residual file now gives the
least pessimism of r81 and r82 together (-11.0 ps in setup for both output
classes, -5.5 ps in hold).

The 1.35 GHz grade's setup is 1.5 ps under release 2.3's. The ECO stage's
threshold swaps spend setup down to the 10 ps margin on the flow's reading,
which is now the sign-off's, and the route after them takes up to 1.7 ps. In
release 2.3 the flow read setup up to 23 ps worse than the sign-off, and that
pessimism stood as slack. Raising the margin would keep more SLVT cells and
cost leakage against the power goal of 93.0 mW, which the grade meets by
0.8 mW. The loss stays, listed in the README.

Not run in r82: IR drop, DRC, LVS and the function checks, which the release
runs make.
