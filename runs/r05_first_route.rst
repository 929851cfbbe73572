r05: clock tree and routing on the first placement
==================================================

The new stages (``make cts route gds views``) ran on the placement of r02, with
both corners loaded in every session.

Four ways of building the tree under the placed trunk were tried.

======================================  ==========================================
tree builder run                        result
======================================  ==========================================
on the tap nets and the four gate       each net balanced alone: ungated registers
outputs                                 61 to 79 ps below their tap, gated ones
                                        143 to 162 ps below their gate, and the
                                        registers of clk 220 ps apart
on the tap nets alone                   stops with an error (the tree does not
                                        reach its root)
from the clock pin, trunk held fixed    98.8 ps of skew, since the builder can't
                                        delay the dispatcher's branch
from the clock pin, trunk placed        skew 18 ps, the trunk kept, one buffer
                                        added at the pin and five ahead of the
                                        dispatcher's tap
======================================  ==========================================

The last one was kept. In the first try the SRAM clock pins were also taken off
before the tree and hung on a register leaf after it. A fault in the search for
the leaf hung both hash SRAMs on a leaf of lane 0, about 160 um away (645 ps of
latency), and setup ended 187 ps short. Left on, every SRAM gets a leaf buffer of
its own at the register leaves' level, within their latency at both corners, so
the SRAMs now stay on their clock.

The first detailed route ended with two violations at the clk pin, which the
floorplan places 12 nm off the M4 track grid. The clock stage now places the pin
again on the nearest free track, and the route is clean. The filler placer
stopped on the first try, since it needs filler cells of every Vt in the rows.
Hold repair on the global routes first ran only on misses, and extraction then
read -1.3 ps at the fast corner. It now also runs where hold is under its 10 ps
margin, which gave +9.5 ps.

=========================  =============  ============
figure                     first route    kept
=========================  =============  ============
setup, SS (ps)             +2.3           +18.4
hold, FF (ps)              -1.3           +9.5
router violations          2              0
clk skew, SS / FF (ps)     22.9 / 16.8    22.1 / 16.4
=========================  =============  ============
