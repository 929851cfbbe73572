r48: the layout of release 2.2 and its recorded sign-off run
============================================================

Commit 7f048a9 holds the flow of run r47, whose layout this is. A whole
``signoff run --record`` on it passed in 36 minutes at ``-j 8``::

    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       11 of 11 items passed, 38 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cinclodes_tsdf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` now holds this run's figures. The fault of the clock
check's spare flip-flops (``spare_clock_on_data``) was added after the run
started, so the run tried 11 faults. That fault was seen to fail the clock check
by hand on a copy of the layout (67.8 ps of ``pclk`` skew at SS), and the
clean-clone run of the release tries all 12.

The project's scripts ran on the same layout before the sign-off run (run r47):
the clock check, the spare report, the targets, the slices, the hash channel,
the supply pins, the hold buffers, the SLVT share and the view check passed.

Before and after
----------------

==================================  ==================  ==================
figure                              release 2.1 (r41)   release 2.2 (r48)
==================================  ==================  ==================
power (mW, estimate)                92.48               92.77
SRAM clock pins (mW)                30.95               30.95
clock buffers and gates (mW)        14.01               14.25
registers (mW)                      11.98               11.99
logic (mW)                          9.77                9.80
hold buffers (mW)                   0.05                0.06
leakage (mW)                        2.65                2.65
placed cells                        79,671              81,208
placed cells without spares         79,671              80,142
cell area (um²)                     13,650.1            13,838.1
cell area without spares (um²)      13,650.1            13,704.2
spare cells, groups                 none                1,066, 82
hold buffers                        1,996               2,275
SLVT share                          11.8%               10.7%
setup at SS (ps)                    +11.1               +10.9
hold at FF (ps)                     +2.3                +3.5
insertion at SS (ps)                274.0 to 317.1      287.2 to 327.4
insertion at FF (ps)                174.2 to 203.3      182.0 to 210.8
skew at SS, FF (ps)                 43.1, 29.1          40.2, 28.8
IR drop                             1.18%               1.16%
==================================  ==================  ==================

Insertion and skew are the project's clock check of r47, the SLVT share the
project's count, and the rest the sign-off's. Registers and logic include the
spare flip-flops and gates, whose inputs are tied low, so they draw leakage
only. The power goal (93.0 mW), the cell-area goal (13,969.3 um², release 2.1's
goal plus the spares' 133.9 um²), the hold-buffer goal (2,600), the die-area
goal and the throughput goals (512 cycles a brick, walls at 512, a pass gap of
259) are met.

Two figures of release 2.1 are not held. Setup at SS is 0.2 ps lower, because
the ECO stage's threshold swaps use setup down to the flow's 10 ps margin in
both layouts. The clock insertion is 10 to 13 ps longer at SS and 8 ps at FF, from a tree
built on a placement with spares and from clock wires that the router moved
around the hold buffers (run r47); the skew is lower at both corners. Cell area
without spares grew by 54.1 um², from the 279 further hold buffers and the
repairs of a placement that changed around the groups.

The spare report of the layout (``make spare-report``, run r47)::

    unit       groups    inv    buf  nand2   nor2  aoi21  oai21   xor2    dff  tie  cells  free  used
    lane0          17     34     17     17     17     34     34     17     34   17    221   204     0
    dispatch        3      6      3      3      3      6      6      3      6    3     39    36     0
    transform       5     10      5      5      5     10     10      5     10    5     65    60     0
    merge           2      4      2      2      2      4      4      2      4    2     26    24     0
    apb             3      6      3      3      3      6      6      3      6    3     39    36     0
    frame           1      2      1      1      1      2      2      1      2    1     13    12     0
    total          82    164     82     82     82    164    164     82    164   82   1066   984     0
    spare cells: 1066 cells of 133.9 um2 beside 80142 placed logic cells of 13704.2 um2, so 1.31% of the cells and 0.97% of the cell area
    xor2        82       88.78  scan_in_buffer_9 (BUFx2_ASAP7_75t_L) at (254.64, 183.19), nearest spare_lane3_15_xor2_0
    dff        164       89.58  scan_in_buffer_9 (BUFx2_ASAP7_75t_L) at (254.64, 183.19), nearest spare_lane3_15_dff_1
    spare report: PASS, 1066 spare cells in 82 groups, 0 used, largest distance 89.58 um (dff)

Lanes 1 to 3 have lane 0's row (left out above). The other types' largest
distances lie between 87.4 and 88.4 um, from the same buffer.

``make hold-slack`` against this run's table read the flow's one-corner hold
within 5.3 ps of the sign-off's on the 23,875 ends within 30 ps of a miss
(median 0.5 ps better in the flow, 98% of them within 2.4 ps either way), and the worst end at
2.73 ps in the flow against 3.51 ps at sign-off.

The DRC deck ran on 99 of the die's 494 windows and found nothing in the judged
rules (67,779 markers in the 15 rules that stock blocks break too). The rtl check
rests 595 of 55,962 compare points on random cycles.
