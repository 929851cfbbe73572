r15: make signoff from a clean clone
====================================

A clean clone of commit 0e683bc, with an empty build folder, ran ``make
signoff`` in 93 minutes: the flow from synthesis to GDS and the hand-off views
(about five minutes, with the same ``final.def`` as r13, byte for byte), the
whole sign-off run (``-j 4``) and the project's own scripts. It gave SIGNOFF
PASS, and every script passed::

    PASS  slack        36 of 36 items passed, 982 s
    PASS  clocks       16 of 16 items passed, 2823 s
    PASS  ir           2 of 2 items passed, 3760 s
    PASS  gatesim      22 of 22 items passed, 4205 s
    PASS  drc          3 of 3 items passed, 4969 s
    PASS  mutants      2 of 2 items passed, 5097 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 31 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=13626 wire_length_um=5.5543e+05 power_mw=94.725 period_ns=0.7407 setup_slack_ns=0.026517 hold_slack_ns=0.008745 ...
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The checks that did not apply: nothing is frozen (no ECO), the kit has no
antenna rules, no committed view is compared with a rebuilt one, and the block
contains no hardened block of its own.

The project's scripts, from the same log::

    SCAN PASS
    idle_reset  pass     431 ms
    clock check: PASS
    targets: PASS, 1 listed miss
    hash channel: pass, 91 compare cells, channel 188.378 to 201.718 um
    supply check: 0 unconnected supply pins, 0 supply nets without grid
    view check: slow: PASS
    view check: fast: PASS
    slices: PASS
    build/cinclodes_tsdf/final.def: 85179 cells, LVT 82477, SLVT 2698, RVT 4, SLVT share 3.2% PASS

Every bench run also passed in the four-state simulator (eleven runs, the reset
run among them). The listed miss of the target check is the aspect ratio
(``aspect_ratio`` in ``signoff/pending``). The figures equal those of r14, as
the layout is the same.

What sign-off did not check: the DRC deck ran on 83 of 414 windows (default
draw; r16 adds two more draws), the 14 rules that stock blocks also break are
not judged, the SRAMs are black boxes with typical timing views, so their paths,
power and IR drop are estimates, and LVS traces metal to the cells' pins without
extracting devices.
