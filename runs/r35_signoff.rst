r35: the recorded sign-off run of release 2.0
=============================================

``signoff run signoff/cinclodes_tsdf.toml --record -j 8`` at commit 619e3fa,
on the layout of r33, took 50 minutes and passed every check, and
``make signoff-scripts`` passed every project script::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cinclodes_tsdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SCAN PASS
    clock check: PASS
    targets: PASS
    view check: slow: PASS
    view check: fast: PASS
    slices: PASS
    build/cinclodes_tsdf/final.def: 82667 cells, LVT 66750, SLVT 15911, RVT 6, SLVT share 19.2% PASS

Every bench run passed again in the four-state simulator (37 s). The recorded
figures, against release 1.1's recorded run r24:

=====================  ===========  ===========
figure                 r24          r35
=====================  ===========  ===========
synthesized cells      38,282       69,029
cell area (um²)        8,128.4      13,835.5
core area (um²)        29,747.4     46,262.9
die area (um²)         31,256.3     48,164.2
setup slack (ps)       +19.4        +20.7
hold slack (ps)        +9.0         +8.9
timed endpoints        47,160       79,724
power (mW)             69.6         122.7
wire length (um)       342,149      668,952
=====================  ===========  ===========

The other figures of the run equal r34's: IR drop 1.30% (9.1 mV) on VDD and
1.16% on VSS, skew 39.9 ps at SS, 0 markers in the judged DRC rules (99 of 494
windows), 30 of 30 and 19 of 20 mutants with survivor 97, 99.86% of lines and
99.25% of branches covered, and 599 of 55,944 compare points of the RTL check
on random cycles. The goals hold: die area 48,164 um² against 48,200, IR drop
1.30% against the block's 2%, and every throughput figure at 512 with a pass
gap of 259.
