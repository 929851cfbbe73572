r39: where the flow repairs hold
================================

Six layouts of the gated RTL (commit c53b85b) with the 5 ps hold margin of r38
decided where and how the flow repairs hold. Each ran from the same placement,
with four threads, and ``make hold-buffers`` counted the buffers of each by
class. The table gives the buffers and the flow's slack after routing.

=====================================================  ======  =====  =====  =====  =====  =====  ======
layout                                                 total   input  SRAM   scan   func.  setup  hold
=====================================================  ======  =====  =====  =====  =====  =====  ======
repair after the tree and on the global routes          3,964  1,439  1,270  931    303    +14.6  +7.7
as above, delay cells HB3 and HB4 only                  3,709  1,381  1,129  893    290    +14.3  +7.7
as the first, port registers one leaf level up          3,963  1,392  1,302  952    550    +10.4  +7.4
repair after the tree only                              -      -      -      -      -      -      +0.5 GR
no repair in the flow, then one ECO pass                2,117  -      -      -      -      +8.1   +3.9
no repair in the flow, two ECO passes (layout of r40)   2,141  1,290  620    209    19     +9.9   +5.1
as above, one delay cell an end and round (r41)         1,996  1,144  620    210    22     +9.4   +4.9
=====================================================  ======  =====  =====  =====  =====  =====  ======

In the first layout the repair on the global routes added 1,177 of the buffers,
564 of them on scan shift paths, although 828 of the 896 scan shift ends meet
hold without any. Without that repair (fourth row) only 9 ends were under
the margin once the layout was extracted and 1 was negative (-2.1 ps). That
route also ended with one wiring fault, a loop on one net on M2, which the route
stage stops on, so the row has no counts.

The estimates are not the cause. On the routed layout of the fourth row, the
hold slack with placement parasitics and with global-route parasitics lies
within 2 ps of the extracted slack for 80% of the ends near a miss (medians 0.3
and 0.1 ps). The difference is that the tree and the global routes that the
earlier repairs see are not yet those of the routed layout. With no hold repair
before the ECO stage, the extracted layout had 1,554 ends under the margin:

===============  =====  ======================  ============
ends             count  shortfall median (ps)   largest (ps)
===============  =====  ======================  ============
SRAM inputs      609    21.6                    35.2
other D pins     741    36.6                    46.4
scan shift (SI)  204    2.4                     32.2
===============  =====  ======================  ============

The delay cells alone did not cut chains: HB3 and HB4 still needed two in a row
at most input ports. Moving the 1,086 port registers one level up their leaf
trees took the input ports' median shortfall from 29.2 to 24.4 ps but not one
buffer, and cost 4 ps of setup, so it was taken out again.

The ECO stage therefore does all the hold repair, on extracted wires of both
corners. One pass left the flow's hold at +3.9 ps at FF, because the incremental
route moved the wires of the repaired nets, and the second pass brought it to
+5.1 ps with 7 more buffers and 187 nets rerouted::

    eco changes: 2117 added, 0 removed, 6 resized, 15492 threshold swaps, 155 moved, 7125 nets rerouted
    eco: routed with 0 router violations, 0 antenna violations, extracted, setup 8.1 ps (slow), hold 3.9 ps (fast), 79827 cells
    eco changes: 7 added, 0 removed, 3 resized, 75 threshold swaps, 0 moved, 187 nets rerouted
    eco: routed with 0 router violations, 0 antenna violations, extracted, setup 9.9 ps (slow), hold 5.1 ps (fast), 79834 cells

The ECO stage first repaired hold with the timing repair command and options of
the router's own that pad only the ends under the margin. Those options may not
stand outside ``tools/``, so the stage now inserts the delay cells itself: each
end under the margin gets, in each of up to four rounds, the smallest of HB1 to
HB4 whose delay at FF (about 12, 19, 26 and 33 ps with a light load) covers its
shortfall, and keeps it only where setup stays above its margin. That needed
1,943 cells in the first pass and 36 in the second, against 2,117 and 7, and
left 1,996 hold buffers (last row, the layout of release 2.1).

The first layout also failed the clock check, with 90.0 ps of ``pclk`` skew at
SS: an ICGx1 of the configuration words drove 58 um of wire, and its seven
registers were clocked 75 ps after the others. The layouts without hold repair
in the flow have 20.6 ps. Nothing was changed for it, and the clock check in CI
and in ``make signoff`` stops such a layout.
