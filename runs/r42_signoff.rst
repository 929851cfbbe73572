r42: make signoff from a clean clone of release 2.1
===================================================

A clean clone of commit 3455ce1, with an empty build folder beside the locked
limits, ran ``make signoff`` in 56 minutes, beside a CI trial of the same
commit at low priority. The flow rebuilt the layout of r41 exactly (the same
``final.def``, byte for byte, 79,689 cells in the flow's count, +9.4 ps at SS and
+4.9 ps at FF in the flow's report), the sign-off run passed every check with
its figures within the bars of the recorded run r41, and every project script
passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SCAN PASS
    bench-xsim: all runs in 39523 ms
    clock check: PASS
    targets: PASS
    hash channel: pass, 96 compare cells, channel 220.346 to 234.550 um
    supply check: 0 unconnected supply pins, 0 supply nets without grid
    view check: slow: PASS
    view check: fast: PASS
    hold buffers: 1996 against at most 2600: PASS
    slices: PASS
    build/cinclodes_tsdf/final.def: 79671 cells, LVT 70256, SLVT 9391, RVT 24, SLVT share 11.8% PASS

The figures equal r41's: power 92.48 mW, cell area 13,650.1 um², 79,671 placed
cells, setup +11.1 ps at SS, hold +2.3 ps at FF and IR drop 1.18%.

The CI trial of the same commit in a clean clone with an empty ``HOME`` passed
all 23 steps of ``make check`` in 1,384 s of steps.
