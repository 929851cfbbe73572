r01: first synthesis and the lane count
=======================================

The complete RTL was synthesized at the slow corner (LVT with SLVT where the
timing needed it, registers kept by name) three times, with ``LANES`` at 4, 3
and 2. The RTL was that of commit 3c320a8 less two small changes made in that
commit (the port slice's allow input and the reset of its control bits).

=====  ==========  =========  ===================  =====  ======================
LANES  cells       registers  area with SRAMs      SLVT   estimated clock miss
=====  ==========  =========  ===================  =====  ======================
4      136,201     34,707     37,825.3 um²         1.3%   14 ps
3      107,018     27,183     30,773.1 um²         1.3%   19 ps
2      76,689      19,659     23,566.1 um²         1.3%   12 ps
=====  ==========  =========  ===================  =====  ======================

A lane costs about 29,700 cells and 4,320 um², twice the plan's estimate. Per
module of one lane (synthesized alone): z-test 8,494 cells, projection 7,005,
lane control 4,976, update 4,286, stepping 2,586, stream slices 1,922 and slot
schedule 552. The registers that carry NU, NV, Z and the voxel word down the
27-stage pipeline and the 64-entry z-test queue are most of it.

Decision: ``LANES`` = 2, the value within 2 to 4 nearest 80,000 placed cells.
Four lanes would be 136,000 cells before the tree and hold buffers, above the
110,000 up to which the sign-off command fits this machine in one level, and
three lanes about 110,000. Nothing was cut from or added to a lane for the
size. The synthesis tool's estimate missed the clock by 12 to 19 ps on paths
into the port slices, which placement then met (r02).
