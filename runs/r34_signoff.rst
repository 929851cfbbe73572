r34: the first whole sign-off run at four lanes
===============================================

``make signoff`` at commit d12827d, on the layout of r33, took 48 minutes. Every
check passed but ``record``, whose figures were still those of release 1.1::

    FAIL  record       13 of 20 items passed, 0 s
            fail cell_area_um2: 13835, recorded as 8128.4 (within 163)
            fail die_area_um2: 48164, recorded as 31256 (within 625)
            fail power_mw: 122.7, recorded as 69.561 (within 1.39)
            fail synth_cells: 69029, recorded as 38282 (within 766)
    SIGNOFF FAIL cinclodes_tsdf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every project script passed (scan simulation, every bench run in four states,
clock check, targets, hash channel, supply check, view check, slices, SLVT
share). The figures that release 2.0 reports came out as:

=============================  ===================================================
figure                         r34
=============================  ===================================================
setup, worst at SS             +20.7 ps (func), +6,712 ps (shift)
hold, worst at FF              +8.9 ps
clock arrival at SS, skew      306.7 ps mean, 39.9 ps
IR drop                        1.30% (9.1 mV) on VDD, 1.16% (8.1 mV) on VSS
power                          122.7 mW (estimate)
DRC                            0 markers in judged rules, 99 of 494 windows,
                               67,495 markers in 15 rules that stock blocks break
mutants                        30 of 30, 19 of 20 (survivor 97)
coverage                       99.86% of lines, 99.25% of branches
RTL check                      599 of 55,944 compare points on random cycles
=============================  ===================================================

The bench's reset and commit cases were changed while the run was going (the
working tree held the changes of commit 619e3fa for about a minute during the
mutants and gate-level checks), so the function checks of this run are not
taken as results. The recorded run r35 repeats them on the committed cases.
