r41: the layout of release 2.1 and its recorded sign-off run
============================================================

Commit 402916e rebuilt the layout with the ECO stage's own hold repair (run
r39, last row). A whole ``signoff run --record`` on it passed, and every
project script passed after it (``make signoff-scripts``)::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       9 of 9 items passed, 109 s
    SIGNOFF PASS cinclodes_tsdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock check: PASS
    targets: PASS
    view check: slow: PASS
    view check: fast: PASS
    hold buffers: 1996 against at most 2600: PASS
    build/cinclodes_tsdf/final.def: 79671 cells, LVT 70256, SLVT 9391, RVT 24, SLVT share 11.8% PASS

The ECO stage repeats exactly at the pinned four threads: the flow of this
commit built in two worktrees gave byte-identical ``final.def`` files, as did
the first pass run from the same ``route.odb`` in two sessions (run r39).
``runs/signoff.csv`` now holds this run's figures. The hold-buffer goal was seen
to fail on the same layout with a goal of 1,000 (``MAX_HOLD_BUFFERS=1000``),
to stand as a listed miss with ``hold_buffers`` in ``signoff/pending``, and to
fail on that row once the goal is met.

Before and after
----------------

===============================  ==================  ==================
figure                           release 2.0 (r35)   release 2.1 (r41)
===============================  ==================  ==================
power (mW, estimate)             122.70              92.48
SRAM clock pins (mW)             61.07               30.95
clock buffers and gates (mW)     13.52               14.01
registers (mW)                   12.01               11.98
logic (mW)                       10.11               9.77
hold buffers (mW)                0.20                0.05
leakage (mW)                     2.69                2.65
placed cells                     82,667              79,671
cell area (um²)                  13,835.5            13,650.1
hold buffers                     5,187               1,996
SLVT share                       19.2%               11.8%
setup at SS (ps)                 +20.7               +11.1
hold at FF (ps)                  +8.9                +2.3
insertion at SS (ps)             288.2 to 328.2      274.0 to 317.1
skew at SS, FF (ps)              40.0, 31.5          43.1, 29.1
IR drop                          1.30%               1.18%
===============================  ==================  ==================

Insertion and skew are the project's clock check, the rest the sign-off's.
The power goal (93.0 mW), the cell-area goal (below 13,835.5 um²) and the
hold-buffer goal (2,600) are met, as are the die-area goal and the throughput
goals (512 cycles a brick, walls at 512, a pass gap of 259).

The 30.1 mW saved at the SRAM clock pins rests on the SRAMs' typical views,
which charge every clock edge. A compiled SRAM that gates its clock inside
would draw little in an idle cycle anyway, and how much of the saving it would
still give is not known here. The ECO stage's threshold swaps took 15,563 cells
from SLVT to LVT, which cut the cells' leakage at the slow corner from 5.18 to
4.55 mW in the flow's report, and used setup down to the flow's 10 ps margin,
so the sign-off's setup slack fell from +20.7 to +11.1 ps.

Hold margin
-----------

``make hold-slack`` compared the flow's hold at FF with this run's table.
Where hold binds, the flow stays within the 5 ps margin: for the ends within
10 ps of a miss at sign-off it reads at most 3.6 ps better, within 15 ps at
most 4.7 ps. Over all ends within 30 ps it reads at most 6.2 ps better, at an
end with 23.9 ps of slack, where that does not matter::

    37220 endpoints in both tables, 23766 within 30 ps of a miss at sign-off
    flow less sign-off (ps): min -6.73, 1% -1.31, median 0.47, 99% 2.28, max 6.23
    worst hold: flow 4.10 ps, sign-off 2.29 ps

Not checked here: the SRAMs' insides, their power and the IR drop are
estimates from typical views, and the DRC deck ran on 99 of 494 windows as in
release 2.0.
