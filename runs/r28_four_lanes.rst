r28 to r30: the first layouts at four lanes
===========================================

With ``LANES`` = 4 set in the package (commit fc1f750), ``make route views``
took the block from RTL to routed views in about three minutes (r28). Synthesis
gave 67,418 cells, 17,981 of them registers, and 28,631.5 um² of cells and
SRAMs, as the lane count survey of r22 had. The floorplan came out at
252.72 x 181.98 um of core (1.39:1, 62.9% utilization) in a die of
257.04 x 186.30 um, with a lane pitch of 48.384 um and 4.66 um between the
SRAMs of a column::

    floorplan: 4 lanes, cells 10916.3 um2, macros 18009.8 um2, core 252.72 x 181.98 um, utilization 0.6290
    floorplan: lane pitch 48.384 um, dispatcher channel 14.204 um for 237.9 um2, column gap 4.656 um

The layout routed with no violation at the first try::

    cts: tree built and repaired, setup 8.0 ps (slow), hold 10.0 ps (fast), 82890 cells
    route: routed with 0 router violations, 0 antenna violations, extracted, setup 14.3 ps (slow), hold 8.7 ps (fast), 83833 cells

Two things were wrong with it. Hold repair had placed 7,636 buffers, and the
target check failed because rows ran through the channel behind lane 3's
column. At two lanes the SRAMs of a column stood 1.25 um apart, too close for a
row, but at four lanes the gaps are 4.66 um wide, and their rows reached east
into the channel, which the floorplan only cleared of rows that lay wholly in
it.

Hold buffers
------------

The buffers by class (``make hold-buffers``, medians over the ends of each
class):

=============  =======  ======  ======  =====================
class          buffers  ends    chain   slack without buffers
=============  =======  ======  ======  =====================
input port     3,300    984     4       -37.1 ps
SRAM input     2,520    984     3       -9.4 ps
scan shift     1,181    1,187   1       +7.9 ps
functional     550      650     1       +9.5 ps
=============  =======  ======  ======  =====================

The input ports need about 37 ps, because their registers sit behind clock
gates and are clocked after the mean arrival that the port budgets count from.
The SRAM inputs need about 10 ps more than their gates give. Both were closed
with chains of BUFx2 and BUFx4 of about 12 ps each. In r29 (a trial in a copy of
the flow) the hold repair was allowed the kit's delay cells HB1xp67 to HB4xp67,
which the platform bars with its other weak sizes. They give about 30 ps each.
The trial needed 4,758 hold buffers, setup after routing was +14.1 ps, and the
clock tree was unchanged within 4 ps.

r30 (commit fc93ed6) has both fixes: the delay cells in hold repair only, and
the rows level with the hash SRAMs cut at the back channel before the taps go
in, so that the cut ends get end caps.

=============  ==========  ==========
class          r28         r30
=============  ==========  ==========
input port     3,300       1,505
SRAM input     2,520       1,427
scan shift     1,181       1,372
functional     550         597
shared         81          100
output port    4           58
all            7,636       5,059
=============  ==========  ==========

::

    route: routed with 0 router violations, 0 antenna violations, extracted, setup 11.8 ps (slow), hold 8.8 ps (fast), 80957 cells
    targets: PASS
    clock check: PASS   (SS 281.2 to 326.3 ps, 45.0 ps of skew; FF 183.2 to 212.1 ps, 28.8 ps)
    slices: PASS        (549 registers a lane, 0 moved)

Most scan shift and functional ends (1,274 of 1,375 and 603 of 639 in r30) meet
hold without their buffers and keep them for the 10 ps repair margin. The margin
stays, because hold at FF after routing is only 8.8 ps. The slice trace of
lanes 1 to 3 still finds a few address and control registers other than lane
0's, and the flow uses lane 0's names for every lane. That is not yet fixed
here.
