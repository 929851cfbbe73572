r38: power and hold breakdown of release 2.0
============================================

Before any change for release 2.1 we split the power of release 2.0 and its hold
buffers by cause. Nothing was built for this record. It reads the sign-off's own
tables of r36 (the clean-clone run of commit c02c89b, whose layout and figures
equal r33 and r35) and the routed database of the same build.

Power
-----

``scripts/power_breakdown.py`` groups the sign-off's instance table by the
groups of its own run, and splits each SRAM's power into the clock pin (1.345 pJ
on each edge, from the macro's view, times the pin's transitions in the
workload) and the rest::

    group                         count   dynamic   leakage     total
    fakeram7_2048x39 clock pin        2      7.26                7.26
    fakeram7_2048x39 access                  0.00      0.26      0.26
    fakeram_256x64 clock pin         16     53.81               53.81
    fakeram_256x64 access                    0.26      2.06      2.32
    clock buffers                  3848     12.06      0.15     12.22
    registers                     17981     11.94      0.07     12.01
    logic                         53723      9.97      0.14     10.11
    clock gates                    1928      1.30      0.01      1.31
    hold buffers                   5187      0.20      0.00      0.20
    sum of the instances         155316                         99.50
    macro estimates (limits)                                    23.20
    total                                                      122.70
    the sign-off's power_mw is 122.70

    leakage by threshold (mW): LVT 0.099, RVT 0.000, SLVT 0.275, macro 2.320

The groups add up to the sign-off's 122.70 mW once the limits' fixed estimates
for the SRAMs (1.2 mW for each fakeram_256x64 and 2.0 mW for each
fakeram7_2048x39, 23.2 mW in all) are added, which the instance table leaves
out. Half the power (61.1 mW) goes to SRAM clock pins. The enables (``ce_in``
high) take these shares of the workload's core clock cycles, and a clock gated
by each enable would give one edge pair in each enabled cycle, at the full-rate
3.63 mW of a pin:

===========  ================  ===========================  ==========================
SRAM         enabled           clock pins now (mW, 4 or 2)  with a gated clock (mW)
===========  ================  ===========================  ==========================
buf_a        0.762             13.45                        11.06
buf_b        0.726 to 0.762    13.45                        10.80
depth        0.421 to 0.481    13.45                        6.60
model        0.123 to 0.137    13.45                        1.90
hash ways    0.080 to 0.083    7.26                         0.59
===========  ================  ===========================  ==========================

Gated clocks leave 31.0 mW of the 61.1 mW, so the workload would draw about
92.7 mW, with about 0.1 mW for the 18 new gates. The job's 110.4 mW (10% below
release 2.0) is thus within reach with margin, and the power goal becomes
93.0 mW. The first version of this table multiplied the lane SRAMs' present pin
power, which already misses the cycles in which the lane's gate is closed, by
the enabled share, and gave 28.7 mW and a goal of 91.0 mW. The design review
(DR-28) found it. Hold buffers (0.2 mW) and threshold swaps (0.37 mW of cell
leakage in all) can save only tenths of a milliwatt. The figures rest on the
SRAMs' typical views, so the saving is an estimate. How much of it a compiled
SRAM that gates its own clock inside would still give is not known.

Hold
----

``make hold-buffers`` on r36's routed database counts 5,187 hold buffers
(medians; without is the slack less the buffers' delay, skew the capture less
the launch arrival)::

    class        buffers  share  ends   met  chain longest   slack   delay  without   skew distance
    input port      1779  34.3%   740    48      2       4    28.2    55.2    -28.7   30.8        -
    SRAM input      1696  32.7%  1080   180      1       4    30.4    42.7    -18.1   12.8     29.8
    scan shift      1167  22.5%  1177  1112      1       3    21.5    13.8      7.6    9.2      1.3
    functional       470   9.1%   529   522      1       2    22.8    13.8      8.7   10.6      3.2
    shared            74   1.4%     0     0      -       -       -       -        -      -        -
    output port        1   0.0%     1     1      1       1    33.9    25.6      8.3      -        -

The worst and a typical path of each class, at the fast corner:

- Input port: ``s_vis_tdata[5]`` into ``u_dispatch.u_vis_slice.skid_data[5]``
  has four buffers (72.7 ps) and 38.3 ps of slack. The input may change at the
  mean clock arrival (199 ps), and the capture flop is clocked at 218.5 ps with
  the late derate. A typical one, ``s_brick_tdata[141]`` into lane 1's
  ``beat_data[13]``, is captured at 213.6 ps and has two buffers of 46.3 ps and
  18.3 ps of slack, about 28 ps short without them.
- SRAM input: the macros' views ask 50 ps of hold at every corner, 58 ps with
  the uncertainty, and a flop's clock to QN is 23 to 27 ps at FF. The median
  input is 18.1 ps short without its buffers, with the SRAM clocked 12.8 ps
  after its launching flop.
- Scan shift and other functional paths meet hold without their buffers in
  1,112 of 1,177 and 522 of 529 ends (medians +7.6 and +8.7 ps) and keep them
  for the repair margin of 10 ps alone.

The margin was set without a measurement. ``scripts/hold_slack.tcl`` times the
same routed database as the flow does (its extraction, fast corner alone) and
gives each endpoint's hold slack, which we compared with the sign-off's own
fast-corner table of r36. Of the 37,928 endpoints in both, the flow reads the
22,941 that the sign-off puts within 30 ps of a miss between 7.3 ps worse and
4.4 ps better (median 0.5 ps better, 99% within 2.5 ps), and the worst hold
slack at 9.5 ps against the sign-off's 8.9 ps. The flow is therefore at most
4.4 ps optimistic where hold binds, and the repair margin over the constraints'
uncertainty becomes 5 ps.
