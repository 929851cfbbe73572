r52: make signoff from a clean clone of release 2.2
===================================================

A clean clone of commit c3330dc, with an empty build folder beside the locked
limits, ran ``make signoff`` in 41 minutes, beside the sign-off of the APB trial
(run r51). The flow rebuilt the layout of r47 exactly (the same ``final.def``,
byte for byte, +9.5 ps at SS and +7.4 ps at FF in the ECO stage's report), the
sign-off run passed every check with its figures within the bars of the
recorded run r48, and every project script passed::

    PASS  faults       12 of 12 items passed, 64 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SCAN PASS
    bench-xsim: all runs in 24612 ms
    clock check: PASS
    targets: PASS
    hash channel: pass, 96 compare cells, channel 220.346 to 234.550 um
    supply check: 0 unconnected supply pins, 0 supply nets without grid
    view check: slow: PASS
    view check: fast: PASS
    hold buffers: 2275 against at most 2600: PASS
    spare report: PASS, 1066 spare cells in 82 groups, 0 used, largest distance 89.58 um (dff)
    slices: PASS
    build/cinclodes_tsdf/final.def: 81208 cells, LVT 72470, SLVT 8714, RVT 24, SLVT share 10.7% PASS

The figures equal r48's: power 92.77 mW, cell area 13,838.1 um² (13,704.2
without the spares), 81,208 placed cells, setup +10.9 ps at SS, hold +3.5 ps at
FF and IR drop 1.16%. The faults check tried all twelve planted faults, the
spare clock fault added after r48 among them.

A CI trial of commit 004e256, which adds only run records and documents to
c3330dc, in a clean clone with an empty ``HOME`` and no other environment than
the tools' paths, passed all 26 steps of ``make check`` in 906 s of steps, the
spare report, the APB trial through the metal-only ECO stage (47 s) and the
refusal test (3 s) among them.
A second CI trial, of commit c372583 after the design review's fixes, passed
the same 26 steps in 923 s of steps, the refusal test with its three files
among them.
