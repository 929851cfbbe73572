r09 to r13: power grid without stacks, lane regions, scan order by clock gate
=============================================================================

Four flow runs on four threads took the layout of r06 to one that sign-off's
DRC deck and clock checks pass. r09 to r11 started from the floorplan, since
every change touched ``flow/settings.tcl``, and r13 from placement.

Power grid
----------

In r07 the deck found 9,600 markers of V6.S.1-2-3 and 16 of M7.W.2, all in the
stacked vias that joined each M8 strap to the M6 strap of its net lying under
it. We now draw M7 straps (0.544 um, 21.6 um pitch) that cross both the M6 mesh
and the M8 straps, and join each layer only to the next one, M6 to M7 and M7
to M8 at a 78 nm cut pitch. No stack is drawn any more. The supply pins stay on
M9. The deck on r11 (83 of 414 windows, 258 rules, default draw) found no
marker in any judged rule, and the two rows left ``signoff/pending``::

    FAIL  drc          3 of 5 items passed, 1273 s
        fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ...: remove the row
        fail pending/rule/M7.W.2: nothing fails under the pending row ...: remove the row
        note: 52788 markers lie in 14 rules that stock blocks break too, and are not judged

The markers of the rules that stock blocks also break were not judged by the
command, and are not clean. They were:

=================  =======  =================
rule               r07      r11
=================  =======  =================
V5.M6.AUX.2        -        11,580
V4.M5.AUX.2        -        10,568
M1.S.2             -        7,333
LIG.S.4-5          -        7,289
V7.M8.AUX.2        -        5,200
V2.M3.AUX.2        -        4,780
V6.M7.AUX.2        -        3,538
M4.S.5             -        1,941
M5.S.5             -        436
LIG.LISD.S.7       -        48
M4.S.3             -        28
GATE.S.1           -        22
V0.S.1             -        14
M4.S.4             -        11
total              86,817   52,788
=================  =======  =================

The r07 total was over 13 rules, whose split was not kept. V6.M7.AUX.2 is new,
from the M6-to-M7 arrays, and V7.M8.AUX.2 now also counts the M7-to-M8 arrays.

Lane regions and the back channel
---------------------------------

Placement alone (ideal clocks, no timing repair) read -73.1 ps in r06. In r09
the back channel lost its rows, since the global placer ignores the soft
blockage that it had, and placement then read -204.9 ps. Counting registers by
unit showed the cause: the placer spread each lane over both stripes (lane 1's
registers from x = 16 to 184 um) and split the transform, whose multiplier went
into the dispatcher channel, across hash way 0 from the rest of it.

========================================================  ========  ========
worst paths at placement, slow corner, ideal clocks        end       slack
========================================================  ========  ========
r06 ``g_lane[1].u_lane.u_ztest.word_cleared``              D         -73.1
r06 ``u_transform.addend[11]``                             D         -2.1
r06 ``g_lane[0].u_lane.u_update.sample_low[16]``           D         +0.5
r09 ``u_transform.u_multiplier.sum[24]``                   D         -204.9
r09 ``u_transform.u_multiplier.carry[25]``                 D         -85.1
r09 ``u_transform.addend[23]``                             D         -49.0
r11 ``u_frame.pass_count[14]``                             D         +1.5
r11 ``u_frame.pass_count[15]``                             D         +8.0
r11 ``g_lane[0].u_lane.u_update.sample_low[15]``           D         +13.5
========================================================  ========  ========

In r10 each lane got a placement region in the east part of its stripe, up to
its SRAM column, holding its registers and SRAM-side gates and the gates that
only its own registers reach or are reached from. The placer treats a region
as a fence (a non-exclusive region stopped it with GPL-0301, 232% in the rest
of the core), so each region is only as wide as its cells need at 65% density:
x = 23.9 to 66.2 um for lane 0 (29,020 cells, 4,700 um²) and 104.7 to 147.0 um
for lane 1 (28,764 cells, 4,690 um²). Placement then read +1.5 ps, TNS 0. The
slice check still passes (988 registers, none moved).

Scan order and hold buffers
---------------------------

``make hold-buffers`` sorts every hold buffer by the end that it serves. On
r06, scan shift was the largest class, and 1,183 of its 1,911 links joined
flops under different clock gates, with a median skew of 17.5 ps and chains of
up to four buffers. From r11 on, each chain takes the flops of one clock gate
before it moves to the next, which leaves one to three links between gates in
each chain (chain lengths stay at 1,181 to 1,530 um).

=============  ==============  ==============
class          r06 buffers     r11 buffers
=============  ==============  ==============
scan shift     2,611 (47.7%)   1,176 (32.9%)
input port     1,718 (31.4%)   1,414 (39.6%)
SRAM input     983 (18.0%)     683 (19.1%)
functional     144             236
output port    0               24
shared         14              37
total          5,470           3,570
=============  ==============  ==============

Both modes share one repair, with ``constraints/func.sdc`` and the test inputs
left free, so the shift paths are repaired at the functional clocks. The input
ports are now the largest class. Their minimum input delay is 0 at the mean
clock arrival (164.5 ps at FF), and the skid registers behind them are clocked
180 to 187 ps late, so these are real hold misses of two to five buffers each.
Moving those registers' clock earlier would cut them; that was not tried.

Routed result
-------------

From ``route.log`` of r11::

    route: global route without overflow, setup -8.9 ps (slow), hold -0.4 ps (fast), 85275 cells
    route: repaired on the global routes, setup 16.2 ps (slow), hold 10.0 ps (fast), 85622 cells
    route: routed with 0 router violations, 0 antenna violations, extracted, setup 14.9 ps (slow), hold 9.1 ps (fast), 85622 cells

The clock tree got worse with the regions: skew at SS rose from 26.2 ps (r06)
to 57.1 ps (latency 229.7 to 286.8 ps), against the 60 ps limit, and at FF from
20.7 to 41.7 ps. Sign-off on r11 (``--only`` the layout and timing checks,
r12 in the table) passed slack, electrical, power, IR, routing, grid, LVS and
macros, and failed the clock slew::

    FAIL  clocks       14 of 16 items passed, 2798 s
        fail slew/func/TT: 68.364 ps (at most 60), g_lane[0].u_lane.u_stepper.step[74]$_DFFE_PP_/CLK; 32 of 19658 pins over

The leaf buffer of those 32 registers stood at x = 84.1 um, 20 um east of lane
0's region, with its registers at x = 52 to 84 um. The legalizer keeps cells
that are not in a group out of the group's region, so every clock and repair
buffer added after placement was pushed outside the lane regions. A whole
sign-off run started on r11 was stopped once this was known. In r13 the regions
are destroyed right after global placement, which is all they are needed for.

======================  ===========  ===========  ===========
figure                  r06          r11          r13
======================  ===========  ===========  ===========
placement WNS (ideal)   -73.1 ps     +1.5 ps      +0.8 ps
cells after routing     87,006       85,622       85,189
setup, routed (SS)      +13.5 ps     +14.9 ps     +21.0 ps
hold, routed (FF)       +7.7 ps      +9.1 ps      +8.9 ps
clk skew SS / FF (ps)   26.2 / 20.7  57.1 / 41.7  28.6 / 19.1
clk latency SS (ps)     246 to 272   230 to 287   236 to 265
hold buffers            5,470        3,570        3,161
DRC (judged rules)      9,616        0            see r14
======================  ===========  ===========  ===========

On r13 the hold buffers split into 1,257 at input ports, 1,098 at SRAM inputs,
718 on scan shift paths and 88 on functional paths. The figures of the table
are the flow's own (``route.log``, ``make clock-check``, ``make hold-buffers``).
