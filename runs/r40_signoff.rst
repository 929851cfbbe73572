r40: first whole sign-off run of the gated SRAM clocks
======================================================

``make signoff`` on commit 3176d9d, whose layout has the SRAM clock gates, the
ECO stage's first version and 2,141 hold buffers (run r39), gave SIGNOFF FAIL
on one item of ``record`` alone, because the power moved far from the figure
recorded for release 2.0. Every other check passed, and so did every project
script::

    FAIL  record       19 of 20 items passed, 0 s
    SIGNOFF FAIL cinclodes_tsdf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    record: power_mw 92.479, recorded as 122.7 (within 2.45)
    PASS  goals        10 of 10 items passed, 0 s

The figures against release 2.0's recorded run r35:

===========================  ==========  ==========
figure                       r35         r40
===========================  ==========  ==========
power (mW)                   122.70      92.48
SRAM clock pins (mW)         61.07       30.95
clock buffers (mW)           12.22       12.69
placed cells                 82,667      79,816
cell area (um²)              13,835.5    13,659.8
setup at SS (ps)             +20.7       +11.5
hold at FF (ps)              +8.9        +2.3
clock skew (ps)              40.0        42.2
IR drop                      1.30%       1.17%
SLVT share                   19.2%       11.8%
===========================  ==========  ==========

The SRAM clock pins draw exactly what the corrected breakdown predicted (30.95
mW), and the workload 92.48 mW against the 92.7 mW of the plan. The flow read
hold at FF as +5.1 ps and the sign-off as +2.3 ps, 2.8 ps less, inside the
4.4 ps that the margin allows for. Setup fell by 9 ps because the threshold
swaps keep only the flow's 10 ps setup margin.

The run also showed that the ECO stage's hold repair used options of the
router's own, which may not stand outside ``tools/``. The stage was rewritten
(run r39, last row), so release 2.1 is the layout of run r41, not this one.
