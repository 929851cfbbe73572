r36: make signoff from a clean clone of release 2.0
===================================================

A clean clone of commit c02c89b, with an empty build folder beside the locked
limits, ran ``make signoff`` in 52 minutes. The flow rebuilt the layout of r33
exactly (the same floorplan, 82,685 cells, +15.8 ps at SS and +9.5 ps at FF in
the flow's report), the sign-off run passed every check, its figures matched the
recorded run r35 within the bars, and every project script passed::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SCAN PASS
    bench-xsim: all runs in 36934 ms
    clock check: PASS
    targets: PASS
    hash channel: pass, 97 compare cells, channel 220.346 to 234.550 um
    supply check: 0 unconnected supply pins, 0 supply nets without grid
    view check: slow: PASS
    view check: fast: PASS
    slices: PASS
    build/cinclodes_tsdf/final.def: 82667 cells, LVT 66750, SLVT 15911, RVT 6, SLVT share 19.2% PASS

The figures equal r35's: setup +20.7 ps at SS, hold +8.9 ps at FF, 122.7 mW,
die 48,164 um², 69,029 synthesized cells and 79,724 timed endpoints.
