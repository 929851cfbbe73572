r85 to r89: release 2.4 from a clean clone
==========================================

Every run here is at commit d7255e7, in a clone of it beside the locked limits
with an empty build folder. ``make signoff`` built each grade's layout there
from the committed files. The layouts equal run r82's in every figure that the
sign-off gives. ``--release`` cannot be given with ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own"), so
the release bars ran in runs of their own on the build that ``make signoff``
had left, as for release 2.3.

====  ====================================================================  ===============
run   command                                                               verdict
====  ====================================================================  ===============
r85   ``make signoff SIGNOFF_FLAGS=--record``                               SIGNOFF PASS
r86   ``make signoff GRADE=1p5ghz SIGNOFF_FLAGS=--record``                  SIGNOFF PASS
r87   ``signoff run signoff/cinclodes_tsdf.toml --release``                 SIGNOFF PASS
r88   ``signoff run signoff/cinclodes_tsdf_1p5ghz.toml --release``          SIGNOFF PASS
r89   ``scripts/trial_eco.sh lane --signoff`` and ``apb --signoff``, and    PARTIAL, passed
      the scan and reset tests of the ECO stage, on r85's and r86's
      layouts
====  ====================================================================  ===============

r85 passed 29 checks (not applicable: frozen, antenna, rebuilt, levels, and
record, which wrote 18 figures), and every project script passed: the scan
simulation, every bench run in four states, the clock check, the targets, the
slices, the hash channel, the supply pins, the view check at both corners, 2,014
hold buffers against 2,600, the spare report, the SLVT share (9.8%), the timing
correlation with its listed residuals, and its planted 5 ps fault, which failed
as it should.

r86 is the second attempt at the 1.5 GHz grade. In the first, ``make signoff``
built the layout and the sign-off had passed its first five checks when the
kernel's out-of-memory killer stopped the sign-off command: the 1.35 GHz lane
trial (r89) had started beside it with its synthesis and ECO stage, and the
machine's 47 GB ran out. The same target, run again in the same clone, rebuilt
nothing (every stage's inputs were unchanged) and ran the whole sign-off and the
project scripts anew. The trials then waited for their turn or ran beside the
later phases only, and the memory in use peaked at 40.7 GB. r86 passed 29 checks
(not applicable as in r85) with every project script passing, the footprint
check against the 1.35 GHz grade's abstract among them, and 2,010 hold buffers.

r87 and r88 ran the whole sign-off again with the release bars, each on the
build that its grade's ``make signoff`` had left and with the figures that r85
and r86 had just recorded. Both passed 30 checks (not applicable: frozen,
antenna, rebuilt, levels), the record check among them (20 of 20 items
passed), and the faults (12 at 1.35 GHz, 13 at 1.5 GHz).

Sign-off figures
----------------

=====================================  =====================  =====================  =====================  =====================
figure                                 1.35 GHz, release 2.3  1.35 GHz, r85          1.5 GHz, release 2.3   1.5 GHz, r86
=====================================  =====================  =====================  =====================  =====================
setup at SS (ps)                       +10.9                  +9.4                   +0.4                   +4.1
hold at FF (ps)                        +3.5                   +4.6                   +2.6                   +4.6
power on the workload at TT (mW)       92.8                   92.2                   101.5                  100.9
energy a core cycle (pJ)               68.7                   68.3                   67.7                   67.2
leakage (mW)                           2.6                    2.6                    2.7                    2.7
static IR drop, VDD and VSS            1.16%, 1.02%           1.24%, 1.04%           1.35%                  1.35%, 1.10%
cell area with spares (um²)            13,838.1               13,822.6               14,465.4               14,398.6
placed cells                           81,208                 80,654                 86,908                 86,336
synthesized cells                      68,609                 68,609                 73,436                 73,436
hold buffers                           2,275                  2,014                  2,384                  2,010
SLVT share                             10.7%                  9.8%                   14.4%                  12.9%
clk at SS: insertion, skew (ps)        287.2-327.4, 40.2      290.8-328.8, 38.0      289.5-336.5, 46.9      290.2-328.2, 38.0
clk at FF: insertion, skew (ps)        182.0-210.8, 28.8      188.1-214.2, 26.1      188.6-218.1, 29.5      186.9-215.3, 28.4
SRAM clock pins at SS (ps)             292.0-306.5            296.6-312.3            299.5-320.6            294.9-313.2
DRC markers in judged rules            0                      0                      0                      0
markers in rules not judged            67,779                 67,618                 65,591                 65,456
rtl check: points on random cycles     595 of 55,962          488 of 55,962          601                    489 of 55,962
spare cells, their area (um²)          1,066, 133.9           1,066, 145.9           1,066, 133.9           1,066, 145.9
largest distance to a spare (um)       89.6                   89.6                   68.7                   68.9
=====================================  =====================  =====================  =====================  =====================

The release 2.3 columns are runs r47, r48 and r73 (1.35 GHz) and r72 and r77
(1.5 GHz). The clock figures are the project's clock check (``make
clock-check``) on the routed and extracted layout, and they leave out the 164
free spare flip-flops, whose clock is tied low. The mutants (30 of 30 and 19 of
20) and the coverage (99.9% of lines, 99.2% of branches) are release 2.3's.
Hold buffers by class (input port, SRAM input, scan shift, functional): 1,088,
657, 238 and 31 at 1.35 GHz; 1,081, 641, 249 and 39 at 1.5 GHz, with none at the outputs in either grade.

The 1.35 GHz grade's setup is 1.5 ps under release 2.3's. Run r82 gives the
cause: the ECO stage's threshold swaps spend setup down to the 10 ps margin on
the flow's reading, which is now the sign-off's, where release 2.3's flow read
setup up to 23 ps worse than the sign-off and that pessimism stood as slack.

The flow against the sign-off
-----------------------------

``make timing-correlation`` ran in each ``make signoff`` on the sign-off's
tables of the same layout. The ranges are the flow's slack less the sign-off's
over the worst 1,000 ends of each class at the sign-off (708 output ports, 17
scan outputs), in the sessions that are held to 3 ps: the ECO stage's final
table, a fresh session of both corners (``eco``) and the fast-corner session
(``hold``). Before is run r80, on release 2.3's layouts, in the ``eco``
session.

====================  =====  ================  ================  ================  ================
class                 check  1.35 GHz, r80     1.35 GHz, r85     1.5 GHz, r80      1.5 GHz, r86
====================  =====  ================  ================  ================  ================
internal register     setup  -23.2 to +1.8     -0.3 to +0.2      -19.2 to -1.0     -0.2 to +0.2
SRAM input            setup  -21.6 to +0.5     -0.3 to +0.1      -22.0 to +3.2     -0.2 to +0.1
input port            setup  -34.6 to -0.1     -0.2 to +0.3      -24.4 to +0.3     -0.9 to -0.0
clock-gate enable     setup  -21.5 to -1.3     -0.5 to +0.3      -16.8 to -1.7     -0.7 to +0.2
scan shift            setup  -                 -0.2 to +0.1      -                 -0.9 to +0.1
internal register     hold   -0.6 to +3.5      -0.1 to +0.1      -1.4 to +4.0      -0.1 to +0.1
SRAM input            hold   -5.2 to +5.3      -0.1 to +0.1      -5.4 to +3.8      -0.1 to +0.1
input port            hold   -1.7 to +6.0      -0.2 to +0.4      -3.7 to +11.4     -0.6 to +0.3
clock-gate enable     hold   -1.6 to +6.7      -0.2 to +0.3      -2.8 to +10.4     -0.6 to +0.3
scan shift            hold   -0.6 to +3.8      -0.2 to +0.3      -1.4 to +9.0      -0.5 to +0.2
output port           setup  -45.6 to -13.3    -41.4 to -19.3    -36.5 to -10.7    -40.5 to -10.6
output port           hold   -27.6 to -8.1     -23.5 to -5.5     -34.1 to -4.0     -23.2 to -5.6
====================  =====  ================  ================  ================  ================

The r85 and r86 columns give the widest range of the three sessions. Every
class but the output ports and scan outputs reads within 0.5 ps at 1.35 GHz
and within 0.9 ps at 1.5 GHz. The output ports read worse in the flow, a residual of the
router's timer that ``flow/timing_residuals.tsv`` lists (setup -11.0 ps, hold
-5.5 ps at the least); both runs' correlation passed with these 8 rows
listed as residuals in each grade.

r89: the trials of both grades
------------------------------

``scripts/trial_eco.sh`` ran each trial's change file through the metal-only
ECO stage on r85's routed layout in a scratch copy, then the spare report, the
clock check and the scan simulation of the result, and the sign-off of the
trial's configuration with the script's list of 20 checks (the function group,
power and IR left out, because the locked bench judges the unchanged design).
The 1.35 GHz lane trial's sign-off ran beside r86's first attempt and then
beside r86, the APB trial's beside r86, and the 1.5 GHz trials beside r88.

=====================================  ==============================  ==============================
figure                                 lane trial                      APB trial
=====================================  ==============================  ==============================
cells added, removed, resized, moved   0, 0, 0, 0                      0, 0, 0, 0
nets rerouted                          32                              6
stage's time                           48 s                            47 s
spare cells used                       8 (spare report PASS)           2 (spare report PASS)
scan chains                            late0 to late3 stitched into    chain 16 (pclk) stays at 715
                                       chains 0, 2, 8 and 10 of clk,   flops
                                       each in front of its lane's
                                       ``word_cleared``: 0 and 8 from
                                       1,080 to 1,081 flops, 2 and 10
                                       from 1,079 to 1,080, each
                                       one's parity flipped
new scan links, shift mode (ps)        hold 9.8 to 41.5                none
reset answer of each flip-flop         yes (``u_core_reset.stage2``    none claimed
                                       in the enable cone of each
                                       lane's unit gate)
clock check, scan simulation           PASS, pass                      PASS, pass
sign-off (``--only``, 20 checks)       20 passed, antenna n/a          20 passed, antenna n/a
frozen check                           base layers, pins, pin order    the same and the clock tree,
                                       and outline: 0 changes          0 changes
setup at SS, hold at FF (ps)           +9.4, +4.6                      +9.4, +4.6
rtl check: points on random cycles     488 of 55,974, none of them     490 of 55,962, none of them
                                       ``word_cleared``, a late flop
                                       or a spare                      ``apb_prdata`` or ``snap_valid``
=====================================  ==============================  ==============================

Both sign-off runs end SIGNOFF PARTIAL, because ``--only`` leaves checks out;
every check that ran passed. The lane trial's ``[frozen]`` leaves the clock
tree out, because its four flip-flops join leaves of it.

The 1.5 GHz trials (``GRADE=1p5ghz``, with the grade's own trial
configurations) on r86's layout gave the figures of run r83, whose layout was
built from b06924b with the same inputs:

=====================================  ==============================  ==============================
figure, 1.5 GHz                        lane trial                      APB trial
=====================================  ==============================  ==============================
cells added, removed, resized, moved   0, 0, 0, 0                      0, 0, 0, 0
nets rerouted                          32                              5
stage's time                           45 s                            55 s
scan chains                            late0 to late3 into chains 0,   chain 16 stays at 715 flops
                                       2, 8 and 10, as at 1.35 GHz;
                                       late0 in front of lane 0's
                                       ``write_bank``, the others in
                                       front of ``word_cleared``
new scan links, shift mode (ps)        hold 16.2 to 23.4               none
reset answer of each flip-flop         yes                             none claimed
spare report, clock check, scan sim.   PASS, PASS, pass                PASS, PASS, pass
sign-off (``--only``, 20 checks)       20 passed, antenna n/a          20 passed, antenna n/a
setup at SS, hold at FF (ps)           +4.6, +4.6                      +3.3, +4.6
rtl check: points on random cycles     604 of 55,974, none of them     605 of 55,962, none of them
                                       ``word_cleared``, a late flop   ``apb_prdata`` or ``snap_valid``
                                       or a spare
=====================================  ==============================  ==============================

The APB trial's worst setup is 0.8 ps under the base layout's +4.1 ps and stays
positive.

On r85's layout the tests of the ECO stage's scan and reset handling, which
CI runs on its own build, passed too:

- ``tests/faults/scan_faults.sh`` on the lane trial's netlist: a planted link
  that skips ``spare_lane0_00_dff_1`` fails the scan structure (2 faults), a
  scan enable tied high on the 1,081 flops of its chain fails, and the trial's
  netlist traced with the base chain list fails (5 faults). PASS.
- ``tests/faults/scan_pclk.sh``: ``eco/scan_pclk.eco`` puts a ``pclk`` spare
  flip-flop into chain 16, which goes from 715 flops with parity 1 to 716
  with parity 0, and the scan simulation captures all 716 flops with no
  unknown D. PASS.
- ``tests/faults/spare_reset_path.sh``: ``eco/scan_pclk.eco`` answers yes
  behind ``clockgate$_194`` and ``eco/reset_closed_gate.eco`` answers no behind
  ``clockgate$_182``. PASS.

A CI trial of e247594 (``.ci/run`` in a clean clone with an empty ``HOME``)
passed all 32 steps in 1,404 s of steps, at low priority beside the 1.5 GHz
APB trial and its sign-off.
