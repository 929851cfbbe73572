r83 and r84: trials of the 1.5 GHz grade, and a first clean-clone sign-off of release 2.4
==========================================================================================

Both runs are at commit b06924b, in a clone of it with an empty build folder.
``make signoff`` built both grades' layouts there. They equal run r82's in
every figure that the sign-off gives (below).

r83: trials of the 1.5 GHz grade
--------------------------------

``GRADE=1p5ghz scripts/trial_eco.sh lane`` and ``apb`` ran the metal-only ECO
stage on the grade's routed layout. The sign-off of each trial is the script's
own command, ``signoff run signoff/cinclodes_tsdf_1p5ghz_eco_TRIAL.toml --only``
with the script's list of checks, run from the trial's copy. It was started by
hand once the scratch copies had been built, so that it could run beside r84.

=====================================  ==============================  ==============================
figure                                 lane trial                      APB trial
=====================================  ==============================  ==============================
cells added, removed, resized, moved   0, 0, 0, 0                      0, 0, 0, 0
nets rerouted                          32                              5
spare cells used                       8 (spare report PASS)           2 (spare report PASS)
scan chains                            late0 to late3 stitched into    chain 16 (pclk) stays at 715
                                       chains 0, 2, 8 and 10 of clk;   flops
                                       0 and 8 from 1,080 to 1,081
                                       flops, 2 and 10 from 1,079 to
                                       1,080, each one's parity
                                       flipped
reset answer of each flip-flop         yes (``u_core_reset.stage2``    none claimed
                                       in each lane gate's enable
                                       cone)
clock check, scan simulation           PASS, pass                      PASS, pass
sign-off (``--only``, 20 checks)       20 passed, antenna n/a          20 passed, antenna n/a
setup at SS, hold at FF (ps)           +4.6, +4.6                      +3.3, +4.6
=====================================  ==============================  ==============================

The verdict of both runs is SIGNOFF PARTIAL, because ``--only`` leaves checks
out. Every check that ran passed, the frozen check among them. The APB trial's
worst setup is 0.8 ps below the base layout's +4.1 ps, and stays positive.
The trials of the 1.35 GHz grade on this layout were not run again here.

r84: ``make signoff SIGNOFF_FLAGS=--record``, 1.35 GHz
-------------------------------------------------------

SIGNOFF FAIL: 28 checks passed and one failed, the faults. The clean runs of
two planted faults, ``slow_lane_clock_tap`` and ``spare_clock_on_data``, failed.
The clock report reads the routed SPEF beside the database, and the
fault's copy of the project held ``final.odb`` but not ``final.spef`` (over
1 MB, so left out of the copy unless named under ``needs``). Earlier builds had
not shown this, because no whole sign-off had run since the clock report began
to read the extracted SPEF. Commit a7f7a5e adds ``final.spef`` to both faults'
``needs``. ``signoff run signoff/cinclodes_tsdf.toml --only faults`` on r84's
build then passed all 12 faults. Every project script of r84 passed: the scan
simulation, the benches in four states, the clock check, the targets, the
slices, the hash channel, the supply pins, the view check, 2,014 hold buffers,
the spare report (82 groups, 1,066 cells), the SLVT share of 9.8%, the timing
correlation (46 rows, every judged session within 3.0 ps but for the 8 listed
residuals) and its planted 5 ps fault.

=====================================  ================
figure (sign-off, r84)                 1.35 GHz
=====================================  ================
setup at SS (ps)                       +9.4
hold at FF (ps)                        +4.6
power on the workload at TT (mW)       92.2
cell area (um²)                        13,822.6
synthesized cells                      68,609
placed cells                           80,654
=====================================  ================

r84's record in ``runs/signoff.csv`` is not committed, because the run failed.
Release 2.4 still needs ``make signoff`` with ``--record`` for both grades at a
commit that holds a7f7a5e, then ``signoff run --release`` for both, and the
1.35 GHz trials on that layout.
