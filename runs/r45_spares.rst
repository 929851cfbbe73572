r45 to r47: the layout with spare cells
=======================================

Three layouts of the release 2.1 RTL with spare cells decided how the spares
are placed and tied, and where the hold margin of the ECO stage has to stand.
Each ran the whole flow at four threads from the same synthesis (68,609
cells). The sign-off figures come from ``signoff run --only timing`` on each
layout (folders ``t45``, ``t46`` and ``t47``), the rest from the flow's logs
and the project's checks.

Spare plan (r45)
----------------

``make spare-mix`` synthesized the block with every module kept and counted
the cell types of the control logic (lane schedule, stepper, z-test and the
lane's own logic, the dispatcher with its trackers and probe, the merge, the
transform and the APB block)::

    unit            DFF   XOR2  AOI21  OAI21  NAND2   NOR2    INV    BUF
    lane           2742    183   1161    826    399    541   1351      0
    dispatcher      339    206    146     50    106    121    284      0
    merge           681      5    234    358    101     86    251      0
    transform       864     87    771    374    159    169    907      0
    APB             709     32     11    255    148    113    712      0
    share %        34.5    3.3   15.0   12.0    5.9    6.7   22.6    0.0
    group             2      1      2      2      1      1      2      1

A group of twelve logic spares takes one of each type and the other four by
those shares, plus a tie-low cell. At one group for each 1.4% of a unit's
cells, the first layout got 81 groups, 1,053 cells and 132.3 um².

The layout built and routed clean, but three faults came out of it:

* The project's clock check failed on 162 sinks with no clock, the spare
  flip-flops with their clock tied low. The check now counts free spare
  flip-flops apart and times any spare flip-flop whose clock pin is on another
  net.
* Sign-off's parasitics check failed on all 81 tie nets (``81 of 83993 loaded
  nets have no or partial parasitics``), although each was routed and every
  pin was in the SPEF's resistor network. Each tie net had the same name as its
  tie cell (``spare_lane0_00_tie``), and the SPEF's name map then gave one name
  to two objects. The nets are now ``spare_<unit>_<NN>_low``, and the check
  passed on the next layout.
* Hold at FF was -4.9 ps at sign-off (``s_depth_tuser[6]`` to
  ``u_depth_in.beat_user[6]``, 185 ends missing), where the ECO stage read
  +4.8 ps. The next layout changed the spares' places only a little, so the
  margin was looked at again there.

The largest distance from a logic cell to a spare was 89.6 um for every type,
from the scan input buffers in the north-east corner. Adding groups until no
shared cell was over 45 um from one chased single port and hold buffers across
the die (12 groups, most of them the merge's, and still 64.5 um), so the rule
became squares: each 20 um square with at least 40 shared cells whose centroid
is over 45 um from every group gets a group of its largest unit. That added one
group, the dispatcher's third, and left the corner at 89.6 um.

Layout with 82 groups (r46)
---------------------------

With the renamed tie nets and the square rule, the first ECO pass ended with a
loop on one net (``net6497``, M2), which the wiring check counts as a fault, as
in one route of run r39. The route and ECO stages now take the wires off such
a net and route it again, which cleared it in 3 s with no router violation.

Sign-off timing then passed: setup +11.5 ps at SS and hold +0.2 ps at FF, again
at input ports (``s_brick_tdata[40]`` to ``g_lane[0].u_lane.beat_data[40]``).
``make hold-slack`` against that sign-off run found the flow's one-corner
reading of the same layout within 0.4 ps at the worst end (-0.23 against 0.20
ps), but the ECO stage, which repairs with both corners in one session, had
read +5.0 ps there. Its margin of 5 ps therefore left only 0.2 ps, against 2.3
ps in release 2.1.

Hold margin of 8 ps (r47)
-------------------------

The ECO stage now repairs hold to 8 ps over the uncertainty (commit b2306b3).
Only the tree, route and ECO stages ran again, and the tree and the routes came
out as in r46.

=================================  ============  ============  ============
figure                             r41 (2.1)     r46           r47
=================================  ============  ============  ============
spare groups, cells                none          82, 1,066     82, 1,066
setup at SS, sign-off (ps)         +11.1         +11.5         +10.9
hold at FF, sign-off (ps)          +2.3          +0.2          +3.5
hold at FF, ECO stage (ps)         +4.9          +5.0          +7.4
hold buffers                       1,996         1,703         2,275
SLVT share                         11.8%         -             10.7%
insertion at SS (ps)               274.0-317.1   278.0-316.5   287.2-327.4
skew at SS, FF (ps)                43.1, 29.1    38.5, 27.9    40.2, 28.8
=================================  ============  ============  ============

Insertion and skew are the project's clock check. The clock tree is the same
in r46 and r47; the 9 to 11 ps more insertion in r47 comes from clock wires
that the detailed router moved around the 572 further hold buffers, which the
clock check reads from the extracted layout. Both stay inside the limits of 380
and 60 ps.

The 572 further buffers went mostly to input ports (708 to 1,049) and scan
shift ends (214 to 483, 412 of whose ends meet hold without them and are padded
to the margin alone). The spare
report, the slice, hash-channel, supply, target and SLVT checks passed on r47,
and the sign-off timing run passed parasitics, electrical, slack and corners
before it was stopped to start the recorded run; its clocks, sdc, constrained
and exceptions checks did not finish and were not read.
