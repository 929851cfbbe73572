Integration notes
=================

``cinclodes_tsdf`` is a flat hard macro on ASAP7 with one supply, two clocks
(``clk`` at 740.7 ps, or 666.6 ps in the 1.5 GHz grade, and ``pclk`` at 5 ns,
asynchronous to each other) and registered stream, fabric and APB ports. This page gives the parent level what
it needs to place, connect, clock and time the block without its RTL. The
figures are those of the 1.35 GHz grade of release 2.5 (run r110), and come
from its sign-off run unless they name another run. `Speed grades`_ gives the
1.5 GHz grade. The floorplan, the pins and the grid are release 2.1's, so the
tables that name run r41 hold for release 2.5 unchanged (the view check of run
r110 read the same die, pins and obstructions). Each one stands in one table
below, so that a later layout changes only the tables.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/cinclodes_tsdf/handoff/``. ``manifest.txt`` in that folder lists each
file with its sha256 and the command that made it, and names the commit of the
sources.

==============================  =================================================
file                            contents
==============================  =================================================
``cinclodes_tsdf.gds``          layout, a copy of the flow's ``final.gds``
``cinclodes_tsdf.lef``          abstract: size, pins and obstructions
``cinclodes_tsdf.v``            routed netlist, without fill, decap and tap cells
``cinclodes_tsdf.spef``         extracted parasitics of the routed netlist
``cinclodes_tsdf_ss.lib``       functional timing model at SS (0.63 V, 100 C)
``cinclodes_tsdf_ff.lib``       functional timing model at FF (0.77 V, 0 C)
``cinclodes_tsdf_func.sdc``     constraints of the functional mode
``cinclodes_tsdf_shift.sdc``    constraints of scan shift
``cinclodes_tsdf_chains.txt``   scan chains, see `Test`_
``slices.map``                  places of the register slices
``check_slices.py``             slice check, see `Register slices`_
``manifest.txt``                sha256 and command of every file above
==============================  =================================================

ASAP7 has one set of extraction rules, so one SPEF serves both corners. Each
timing model is written in a session of its own corner, from the functional
constraints without their driving cells, so the clock port's driver is not
counted into the arcs. The constraints are written by the timer after it has
read the project's SDC with the routed clock tree, so they source no file and
name the registers from whose clock arrival the port budgets count. They time
the block alone, from its netlist and SPEF.

The slice map is written by the flow at every run from the netlist and the
floorplan, and the copy in the hand-off folder carries a first line that names
its generator. It is not kept in the repository, because it changes with every
synthesis and a committed copy could describe another layout than the GDS
beside it. The manifest ties the map to the layout by their sums.

Speed grades
------------

The block comes in two speed grades of one footprint, built from the same RTL
by the same flow. The 1.35 GHz grade is the grade of record. The 1.5 GHz grade
(``make GRADE=1p5ghz``) differs only in its core clock and in the netlist and
layout that follow from it. A parent can place either grade in the same slot,
with the same pins, obstructions, supply straps and SRAM places, and must then
take every view from that grade's own hand-off folder. The cell is called
``cinclodes_tsdf`` in both, and the files have the same names, so the folder and
the second line of its ``manifest.txt`` (``# speed grade 1p5ghz, core clock
period 0.6666 ns``) tell the grades apart.

========  ==========  ===================================  ======================================
grade     ``clk``     hand-off views                       sign-off configuration
========  ==========  ===================================  ======================================
1.35 GHz  740.7 ps    ``build/cinclodes_tsdf/handoff``     ``signoff/cinclodes_tsdf.toml``
1.5 GHz   666.6 ps    ``build/cinclodes_tsdf_1p5ghz/``     ``signoff/cinclodes_tsdf_1p5ghz.toml``
                      ``handoff``
========  ==========  ===================================  ======================================

The abstract (``cinclodes_tsdf.lef``) of the two grades is the same in outline,
pins and obstructions, which ``make GRADE=1p5ghz footprint-check`` holds, and the
SRAMs stand in the same places. The GDS, the netlist, the SPEF, both timing
models and the constraints differ. The port budgets are the same time outside
the block in both grades (330, 300, 400 and 2,000 ps), while the scan ports keep
a fifth of the period (148.1 and 133.3 ps). The APB clock and scan shift are the
same in both.

The timing and power of the two grades come from release 2.5's recorded
sign-off runs (r110 for 1.35 GHz, r111 for 1.5 GHz) and the project's clock check
on each routed layout in the same runs:

=========================================  ==================  ==================
figure                                     1.35 GHz            1.5 GHz
=========================================  ==================  ==================
worst setup slack at SS (ps)               +9.6                +5.2
worst hold slack at FF (ps)                +4.7                +4.0
``clk`` mean arrival at SS (ps)            292.6               301.1
``clk`` mean arrival at FF (ps)            190.1               194.5
``clk`` skew at SS and FF (ps)             40.1, 32.2          33.0, 25.9
power on the workload at TT (mW)           92.5                100.8
energy a core cycle (pJ)                   68.5                67.2
static IR drop on VDD                      1.22%               1.41%
SLVT share of the cells                    10.1%               13.7%
spare groups and cells                     81, 1,053           82, 1,066
=========================================  ==================  ==================

The parent delivers ``clk`` to the block's pin earlier than to its own
registers by the mean arrival of the grade it places, since the budgets count
from it. The 1.5 GHz grade draws 9% more power for an 11% faster clock, so it
spends 1.9% less energy a cycle. Its worst setup at SS (+5.2 ps) is inside
lane 3's schedule, and the worst from an input port (+5.7 ps) is at lane 2's
``beats_expected`` from ``s_brick_tvalid[2]``, so a parent that closes the
brick fabric's inputs on the models should keep the grade's full 400 ps budget
outside the block.

Placement and pins
------------------

The LEF's size is the die. Signal pins are on M4 on the west and east edges and
on M5 on the north and south edges. Signals inside the block route on M2 to M7,
which they share with the supply straps of M5, M6 and M7, and the supply grid
alone uses M8 and M9.

The abstract covers each of M1 to M7 with one obstruction over the whole die,
less a cut-out around every pin on that layer. The parent therefore needs no
routing blockage of its own, and its router puts nothing over the block below
M8. A cut-out is the pin grown by one track pitch of its layer (48 nm on M4 and
M5) and clipped to the die. That leaves room for a wire that comes in from
outside the die on the pin's layer and track and ends on the pin, and for
nothing else. A via onto a pin from above or below is not possible, because the
neighbouring layers are covered over the pin.

On M8 the abstract covers the 17 straps, and on M9 it covers the 1.04 um
between the VSS and the VDD strap of each pair. The M9 straps are the supply
pins and stay open, each with a cut-out of 80 nm. The parent may route over the
block on M8 between the straps and on M9 between the pairs. Such wires are not
in the block's SPEF or its timing models, so their coupling to the block's M7
wires shows only in an extraction of the parent together with the block's
layout.

=====  =====  ====  =================================  ==================================
edge   layer  pins  ports                              span along the edge (um, run r41)
=====  =====  ====  =================================  ==================================
north  M5     274   lane 0 ``s_brick``, ``m_brick``    4.332 to 30.540
north  M5     274   lane 1 ``s_brick``, ``m_brick``    52.716 to 78.924
north  M5     274   lane 2 ``s_brick``, ``m_brick``    101.100 to 127.308
north  M5     274   lane 3 ``s_brick``, ``m_brick``    149.484 to 175.692
north  M5     17    ``m_breq``                         195.76 to 227.24
west   M4     99    ``s_depth``                        96.78 to 182.89
west   M4     67    ``m_model``                        5.20 to 14.32
west   M4     2     ``clk``, ``rst_n``                 93.660 and 93.132
south  M5     82    APB                                103.69 to 153.23
south  M5     2     ``pclk``, ``presetn``              120.78 and 151.69
south  M5     67    ``s_vis``                          195.76 to 252.68
east   M4     36    ``scan_en``, ``test_mode``,        4.33 to 182.99
                    ``scan_in``, ``scan_out``
=====  =====  ====  =================================  ==================================

Each lane's 274 brick pins stand two M5 tracks (0.096 um) apart, in the same
order in every lane: ``s_brick_tvalid``, ``s_brick_tready``,
``s_brick_tlast``, ``m_brick_tvalid``, ``m_brick_tready``, ``m_brick_tlast``,
the 12 bits of ``m_brick_tuser``, and then bit 0 of ``s_brick_tdata`` and of
``m_brick_tdata``, bit 1 of each, and so on to bit 127. Lane l's pins are lane
0's moved east by l times the lane pitch of 48.384 um, so a parent can route the
four brick channels of its memory fabric as copies of one another.

Spans are pin centres from the west or south edge of the die, read from the
hand-off LEF.

The obstruction shares below are the area of each layer's obstruction shapes in
the LEF, merged, over the die area. The LEF also lists obstructions on the
cells' threshold implant layers, which are left out here.

=========================  ==========================================
figure (run r41)           value
=========================  ==========================================
die                        257.04 x 187.38 um
core                       252.72 x 183.06 um
die area                   48,164.2 um²
Liberty area               the die area
obstruction, M1 to M3      100% of the die
obstruction, M4            100% of the die, less 204 pin cut-outs
obstruction, M5            100% of the die, less 1,264 pin cut-outs
obstruction, M6 and M7     100% of the die
obstruction, M8            13.7% of the die, the 17 straps
obstruction, M9            4.7% of the die, the gaps inside 12 pairs
=========================  ==========================================

Supplies
--------

The block has one supply pair, VDD and VSS, and its pins are the M9 straps of
its grid, 1.6 um wide and running north to south over nearly the whole height.
Each VDD strap lies 2.8 um east of a VSS strap and the pairs repeat every
21.6 um. The LEF gives each strap as a shape of its pin. The table gives the
straps of run r41.

=====  ======  ======================================  ==========================
net    straps  west edges of the straps (um)           extent in y (um)
=====  ======  ======================================  ==========================
VSS    12      4.08, then every 21.6 up to 241.68      2.151 to 185.229
VDD    12      6.88, then every 21.6 up to 244.48      2.151 to 185.229
=====  ======  ======================================  ==========================

The parent's grid must connect to every strap of both nets, from above through
V9 or by M9 of its own on the same tracks, because the block's grid below M9 is
fed only through these straps. The LEF leaves every strap open and blocks the
gap inside each VSS and VDD pair, so signals of the parent can cross the block
on M9 only between the pairs. The block's own static IR drop, counted from its M9
pins, must stay within 3% of the supply on each rail, and the parent's drop to
those pins adds to it. The sign-off run r110 measured 1.22% (8.5 mV) on VDD and
1.06% on VSS at 92.5 mW, fed at the M9 pin shapes alone. That is an
estimate, because the SRAMs' power is only what their typical views state.

Clocks and resets
-----------------

``clk`` enters on the west edge at mid-height and ``pclk`` on the south edge
(see the pin table). Each clock has its own tree inside the block. Port
budgets count from the mean clock arrival at the block's registers, so the
parent must deliver each clock to the block's pin earlier than to its own
registers that talk to the block, by the block's mean insertion delay. The
depth engine and the tracker, on ``s_depth`` and ``m_model``, are balanced to
the same figure. The skew inside the block is part of the block's own timing
and needs nothing from the parent.

The figures below are from the project's clock check (``make clock-check``) on
the routed layout of run r110, with extracted wires and the SDC's driver on the
clock pin. Latency is the arrival at every register and SRAM clock pin, midway
between its early and late values, and skew is the spread of those latencies.

======  =====  ===============  ============  =========
corner  clock  latency (ps)     mean (ps)     skew (ps)
======  =====  ===============  ============  =========
SS      clk    278.4 to 318.5   292.6         40.1
SS      pclk   147.3 to 165.5   149.7         18.3
FF      clk    174.4 to 206.6   190.1         32.2
FF      pclk   89.2 to 103.9    92.0          14.8
======  =====  ===============  ============  =========

Both resets are asynchronous, active low, and synchronized inside the block,
each into its own clock. Each must be held for at least four edges of its own
clock. ``rst_n`` clears the core (hash table, lanes, passes and the applied
configuration) and ``presetn`` clears the APB registers except the 19
configuration words. The resets may be released in either order: the core
takes no commit request while ``presetn`` is low, so the APB side's power-up
state never reaches the core as a commit. The senders on ``s_depth`` and ``s_vis`` must share the
core's reset, because they start a new window and a new list after it. So must
the receiver on ``m_model``: a model window cut by the reset ends without TLAST,
and the receiver must drop it, because the next window starts again at beat 0.

During a core reset the block raises ``m_breq_flush`` and holds it until every
``s_brick_tvalid`` has been low in one cycle. The brick streams and ``s_depth``
stay not ready until it falls, so no window or entry is taken while the fabric
cancels. The reset behaviour is described in the *Cinclodes-TSDF
specification*, section "Clocks, resets and modes".

Memory fabric
-------------

The fabric on the north edge must keep four rules, because the block depends
on them and cannot check them.

- A lane's reads return on that lane's ``s_brick`` stream in request order, one
  whole brick of 128 beats after another.
- A read accepted after the last beat of a write-back of the same index returns
  the written data.
- While ``m_breq_flush`` is high, the fabric cancels the block's outstanding
  reads, drops any write-back packet whose last beat it has not seen, and keeps
  every ``s_brick_tvalid`` low once it has done so.
- Once the fabric has accepted the first beat of a lane's write-back, it takes
  the rest without waiting for a read that the lane requested after that beat,
  because the lane writes that read into the buffer that the write-back is
  leaving.

The rules below hold from release 2.5 on. Release 2.4 requests a read when the brick
is assigned, and a fabric that serves a lane's reads and write-backs in request
order, or serves reads first, can stop it.

Nothing else is asked of the fabric. It may serve each lane's reads and
write-backs in the order they were requested, or serve reads before
write-backs that it has not begun, and it may hold ``m_brick_tready`` low for a
long time. The block requests a lane's read only once the write-back that frees
the read's buffer has had its first beat accepted, so with the fourth rule it
never waits for a write-back beat that the fabric holds behind that read. A
fabric that takes no beat of a lane's write-back while a read of that lane is
outstanding breaks the fourth rule and stops the block early in the first pass
that reads bricks back.

Read latency here counts the cycles from the clock edge that accepts a read
request on ``m_breq`` to the edge that accepts the read's first beat on
``s_brick``. The lanes keep 512 cycles a brick when the fabric takes
write-backs at once and its read latency is at most 3 cycles. A longer read
latency costs throughput on bricks that are read: the workload takes 513 cycles
a brick at 4 to 8 cycles and 521 at 63 cycles (run r104).

The lanes' write-backs are ordered within each lane, and the order between
lanes is free. The TLAST of ``s_depth`` and ``s_brick`` is not read, since the
block counts beats.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival
at the block's registers, with 0 ps as the earliest change. Inputs are driven
by a BUFx4 in the constraints and outputs carry 5 fF. The scan ports leave a
fifth of their clock's period outside, and each reset is bounded by one period
of its own clock.

====================  ======  ===========  ================  ===============
interface             clock   budget (ps)  setup (SS, r110)  hold (FF, r110)
====================  ======  ===========  ================  ===============
``s_depth``           clk     330          101.4             4.9
``m_model``           clk     330          76.4              5.4
``s_vis``             clk     300          172.3             4.8
``m_breq``            clk     400          50.5              7.1
``s_brick``           clk     400          28.5              5.1
``m_brick``           clk     400          20.7              7.8
APB                   pclk    2,000        1,925.0           5.1
====================  ======  ===========  ================  ===============

The slack columns are the worst over each interface's ports in the flat block
(routed netlist and SPEF), as the view check reports them, each interface with
its ready or its other direction. They come from the flow's timer, with the
budgets counted from the register that ``at_mean_arrival`` picks there, not
from the sign-off.

Timing with the models
~~~~~~~~~~~~~~~~~~~~~~

The models' clock-to-output arcs are nominal delays, while their setup and hold
arcs already hold the block's derates. The parent must therefore apply the same
cell delay derates to the block's instance as to its own cells (0.95 early and
1.05 late) and no cell check derate, which would count the derates twice.

The models cannot give the credit for the clock path that an output's register
shares with the register from which the budgets count. At the output ports the
parent therefore sees up to that credit less slack than the flat block, and a
parent that closes hold on the models keeps that margin.

======================================================  ==========  ==========
figure (run r110, view check)                           SS          FF
======================================================  ==========  ==========
worst hold at ``m_brick``, flat (ps)                    27.9        7.8
worst hold at ``m_brick``, models (ps)                  16.6        3.1
worst hold at ``m_model``, models (ps)                  31.6        5.4
largest difference after the credit, ``clk`` (ps)       0.4         0.3
largest difference after the credit, APB (ps)           2.6         2.4
======================================================  ==========  ==========

The SRAMs have a typical view only, which serves both corners. Their delays
carry twice the cells' derate (0.90 early and 1.10 late) and their 50 ps hold
time holds at every corner. Every port is registered next to its pin, so no
port path reaches an SRAM, but the block's internal paths and hence its own
slack depend on this derate.

View check
----------

``make view-check`` reads the LEF and each Liberty model into a one-instance
parent, written at run time, and compares it with the flat block. It fails when
a port of the block is missing from either view, a pin lies elsewhere or on
another layer than in the block, a supply pin leaves M9, the LEF's size or the
Liberty area differs from the die, the LEF leaves part of a layer open, or the
slack of any port of the seven interfaces differs from the flat block's at the
same corner by more than 4.0 ps.

The parent carries the block's clocks, drivers, loads, derates and
budgets, and each budget is moved by the flat block's clock arrival at the
register from which it counts. Before the comparison the flat path's
reconvergence credit is added to the parent's slack, because a model cannot
give it. The 4.0 ps allow for the model's tables, which interpolate each port's
slew and load, and for the parent's drivers, which see the model's pin
capacitance in place of the routed net. A missing file, a missing section in
the flat block's facts or an interface without a path fails the check.

The layers of the obstruction rule come from the routed database. A routing
layer with cells or signal wires on it must be covered over the whole die, and
a layer with the grid alone (M8 and M9 here) over its straps. Only room at the
pins may stay open, no more than one pitch of the layer around a pin shape, and
no obstruction may come within the layer's spacing of a pin. The gap inside
each M9 pair is not required.

``CHECK_VIEWS`` names another folder of views to check, and the results stand
in ``build/cinclodes_tsdf/view_check/`` (``report_slow.txt``,
``slack_slow.txt`` and so on). The check was seen to fail on copies of the r06
views with one setup arc of ``s_depth_tvalid`` taken out of the SS model, with
the LEF pin of ``s_vis_tdata[0]`` moved east by one M5 track, with that pin
renamed, and with the LEF missing::

    make view-check CHECK_VIEWS=/tmp/views_without_arc
      s_depth_tvalid setup: flat 71.3 ps, the parent has no path
    view check: FAIL: slow: 1 slack problems

The obstruction rule failed on the abstract that the earlier flow wrote for the
release 1.0 layout, which obstructed only the block's own shapes (SS lines, FF
alike)::

      layer use     covered  open off the pins   pins  without room
      M1    signal   91.14%       3496.410 um2      0             0
      M4    signal   80.98%       7508.551 um2    204           203
      M5    signal   49.11%      20081.488 um2    716           678
      M7    signal   30.98%      27242.352 um2      0             0
      M9    grid       none          0.000 um2     21            21
    view check: FAIL: slow: 10 obstruction problems

It also failed with the M6 obstruction taken out of the current flow's abstract
of the release 1.0 layout (``M6: 39469.576 um2 of the die open away from the
pins``), and the sign-off run r23 found the same on a copy of the abstract of
release 1.1 (``M6: 31256.254 um2 of the die open away from the pins``). The
abstract of run r23 passes with nothing open on any layer and no pin crowded.
The check does not run a router on a parent, so pin access is judged by the
geometry above and not by a routed connection.

Register slices
---------------

The registers at each lane's SRAM pins stand in fixed, bit-ordered columns that
the timing of the SRAM interfaces depends on (*Cinclodes-TSDF specification*,
section "Register slices"). ``slices.map`` gives each one's instance name,
lower left corner in um from the block's origin, and orientation, and
``check_slices.py`` compares them with a DEF. For a DEF of the block itself::

    python3 check_slices.py --map slices.map --def BLOCK.def

On the routed layout of run r47 it printed::

    slices: 2216 registers in 4 lanes of build/cinclodes_tsdf/final.def, 554 a lane, 2216 fixed, 0 moved
    slices: lane offsets from lane 0: lane 1 (48.384, 0.000) um, lane 2 (96.768, 0.000) um, lane 3 (145.152, 0.000) um
    slices: largest displacement 0.000 um across and 0.000 um up or down, allowed 0.108 and 0.270
    slices: PASS

It fails (``slices: FAIL`` and exit 1) when a mapped register is missing, lies
more than one row (0.27 um) or two sites (0.108 um) from its place, or when a
lane is not lane 0 moved by one offset. The lines above the verdict name the worst
registers. The check compares places only, so a register flipped where it
stands is not found. The slices can move only where the block's own layout is
changed.

On the parent's database
~~~~~~~~~~~~~~~~~~~~~~~~

In the parent's DEF, after the block has been flattened for an ECO or for
sign-off, the block's cells carry the instance's name in front of their own and
stand where the instance was placed. The options below tell the check how to
find them, and with none of them it reads the DEF as the block's own.

=========================  ==================================================
option                     meaning
=========================  ==================================================
``--prefix P``             text in front of every instance name of the block,
                           divider included (``u_tsdf/`` or ``u_tsdf.``)
``--origin X Y``           lower left corner of the placed block in um, as in
                           the parent's PLACED statement for the macro
``--orient O``             ``R0``, ``MX``, ``MY`` or ``R180`` (the DEF names
                           ``N``, ``FS``, ``FN`` and ``S`` are taken too)
``--size W H``             the block's size from its LEF, for ``MX``, ``MY``
                           and ``R180``
``--lef FILE``             LEF with the register cells, for ``MX``, ``MY`` and
                           ``R180``
=========================  ==================================================

Only components whose names begin with the prefix are read, so the parent's
own cells do not count. A mirrored cell keeps its box but has its lower left
corner on the other side, so for a mirrored block the check needs the size of
each register's cell. The slice registers are SDFH cells of the kit's low-Vt
library (``asap7sc7p5t_28_L_1x_220121a.lef``), and a register resized in an ECO
needs its new cell's LEF as well. For a block placed MY::

    python3 check_slices.py --map slices.map --def PARENT.def --prefix u_tsdf/ \
        --origin X Y --orient MY --size W H --lef asap7sc7p5t_28_L_1x_220121a.lef

The same check runs from the flow with ``make slices-check SLICES_DEF=PARENT.def
SLICES_OPTIONS="..."``. Its first line names the prefix and the placement and
says how many of the DEF's components belong to the block. The lines after it
read as for the block, with displacements measured in the parent's axes.

We tried it on a parent-style DEF written at run time from the r11
``final.def``, with every component renamed under ``u_tsdf/``, mirrored MY,
moved to (410.4, 270.0) um and placed beside two cells of the parent. It
printed::

    slices: block u_tsdf/ placed MY at (410.400, 270.000) um, 175887 of 175889 components of build/parent_demo/parent_my.def
    slices: 988 registers in 2 lanes of build/parent_demo/parent_my.def, 494 a lane, 988 fixed, 0 moved
    slices: lane offsets from lane 0: lane 1 (80.784, 0.000) um
    slices: largest displacement 0.000 um across and 0.000 um up or down, allowed 0.108 and 0.270
    slices: PASS

On a copy with one register moved up by three rows it failed::

    slices: largest displacement 0.000 um across and 0.810 um up or down, allowed 0.108 and 0.270
      g_lane[1].u_lane.u_ztest.compare_word[5]$_DFFE_PP_ is 0.000 um across and 0.810 um up or down from its map place
    slices: FAIL, out of reach 1, missing 0, problems of the lane maps 0

The parent-style DEF checked as R0 failed with all 988 registers out of reach,
and without the prefix with all 988 missing, which is what a wrong placement or
prefix looks like. Copies made the same way under ``u_tsdf.`` and placed R0, MX
and R180 passed. These DEFs were written by our own script, not by a parent's
flow, so a real parent database has not been checked yet. The trial used the
988-register map of run r11 and has not been repeated on the layouts of
releases 1.1 and 2.0.

Spare cells and metal-only ECOs
-------------------------------

From release 2.2 the block carries 82 groups of spare cells for fixes that
change only metal and vias. A group stands in two rows and holds two INVx2,
one BUFx2, one NAND2x1, one NOR2x1, two AOI21x1, two OAI21x1, one XOR2x1, two
flip-flops and one TIELOx1, all LVT. The flip-flops are DFFHQNx1 in the
layouts of releases 2.2 and 2.3, and the scan cell SDFHx1 from release 2.4's
layout on. The tie cell holds every spare input low on
the net ``spare_<unit>_<NN>_low``, and the spare outputs are open. The
specification's section "Spare cells" gives the plan. In the routed layout of
the 1.35 GHz grade of release 2.5 (run r110):

===========  ======  =====  ==============================================
unit         groups  cells  where
===========  ======  =====  ==============================================
each lane    17      221    at the centres of the lane's logic, lane 0's
                            places moved by the lane pitch
transform    6       78     between the lanes, with the transform's logic
APB          2       26     beside the ``pclk`` registers
dispatcher   2       26     with its logic west of the hash SRAMs, none in
                            the dispatcher channel
merge        2       26     with the merge's logic in the south-west
frame        1       13     the frame control, depth input and resets
===========  ======  =====  ==============================================

The 1,053 spare cells, 1.3% of the placed cells, cover 144.1 um² with the
SDFHx1 flip-flops. The share rule gives each unit its groups from its share of
the netlist, so release 2.4's netlist had 82 groups (the transform 5, the APB
registers and the dispatcher 3 each); the 1.5 GHz grade keeps those 82 groups
and 1,066 cells (see `Speed grades`_). The DFFHQNx1 flip-flops of releases 2.2
and 2.3 covered 133.9 um² in 82 groups. Each is named
``spare_<unit>_<NN>_<type>_<k>`` (``spare_lane2_03_xor2_0``), and
``make spare-report`` lists them by unit and type, says which are free, and
gives the largest distance from a logic cell to a spare of each type (89.9 um
at 1.35 GHz, from a scan input buffer in the north-east corner, run r110, and
90.4 um at 1.5 GHz, run r111). The gates and tie cells are
dont_touch in the database. The spare flip-flops are not, but every input of
theirs is tied low, so they belong to no clock tree and no scan chain.

A spare flip-flop that an ECO uses joins a scan chain of its own clock. The
change file connects its clock to the net of a register behind the clock gate
that the fix needs (``net:REG/CLK``), its D and its QN, and never its SE or SI.
The stage refuses a clock net that holds no register clock pin, such as a
gate's output, a tree net or an SRAM's leaf. It finds the clock (``clk`` or
``pclk``) above the net and puts the flip-flop in front of the nearest scan
cell B on the same net. The spare's SI takes B's old scan input net, B's SI
takes the spare's QN, and the spare's SE joins B's scan enable net, all with
metal alone. The chain is one flop longer and its parity changes. The stage
writes the changed layout's chain list (``NAME_chains.txt``) and its netlist
(``NAME.v``) beside its DEF, and its record gives every chain's length before
and after and the hold slack of the new links in the shift mode. On a layout
of release 2.2 or 2.3 the claimed flip-flops are DFFHQNx1, which no chain can
take, and the record lists them as unscanned.

A spare flip-flop has no reset pin. If it holds control state, its reset must
come through a spare gate on D from its domain's synchronizer
(``u_core_reset.stage2`` or ``u_apb_reset.stage2``), and its clock must run
during that reset. For each claimed flip-flop the record names the last clock
gate in front of it and says whether that gate's enable holds the synchronizer
(yes or no), or that the leaf is ungated. Only yes and ungated suit a register
that needs a reset. The specification's section "Spare flip-flops and scan"
gives the reasons and the costs.

A fix is written as a change file for ``make metal-eco`` (``eco/README.rst``
gives the format). The stage claims the nearest free spare of each type asked
for, moves pins between nets, routes the touched nets again and stops on any
router, antenna or wiring fault. It refuses a file that would add, remove,
move or resize a cell or use a cell that is not a free spare, and it checks
that every cell, fill included, and every shape of the power grid is as it
was. Its record gives each connection, the distance from each spare to its
drivers and loads, the rerouted nets, the scan chains and the slack at both
corners before and after. It reads the parasitics of the sign-off's extractor and
times as the sign-off does, with the port budgets counted from the sign-off's
own reference registers of its input wires (specification, "Flow timing
against the sign-off"). On release 2.5's layouts, over the worst 1,000 ends of
each class at the sign-off, the ECO stage's last reading, a fresh session of
both corners and the fast-corner session read every class within -2.4 to
+0.2 ps of the sign-off at 1.35 GHz (run r110) and within -1.0 to +0.2 ps at 1.5 GHz
(run r111): registers, SRAM inputs, ends that input ports start, clock-gate
enables and scan ends, setup at SS and hold at FF. The stage's last line gave
the worst setup and hold within 0.1 ps of the sign-off. That is what the
flow's timer can be trusted to within. Output ports are the exception: the
flow reads them 5.6 to 41.8 ps worse than the sign-off, a difference of the router's timer that
``flow/timing_residuals.tsv`` lists, so an output's own reading errs on the
safe side. The record names every changed
pin under the flow's 5 ps hold margin, and the sign-off run judges it.
Where a new short path needs delay, a spare buffer or a pair of spare inverters
gives it.

The changed layout is then signed off with a configuration of its own, like
``signoff/cinclodes_tsdf_eco_lane.toml``: the block's settings, ``files.synth``
from the changed RTL's synthesis, the ECO's DEF and GDS, and a ``[frozen]``
table whose start is the routed DEF that the change was applied to, keeping
``base_layers``, ``pins``, ``pin_order`` and ``outline``, and ``clock_tree``
too unless a spare flip-flop joins a clock. The configuration also holds the
block's goals. The equivalence check proves the layout against its reference,
and the rtl check proves it against the changed RTL, except for points that it
rests on random cycles (``points.txt`` in its folder). No register that the
change file touches, or that the new cells feed, may be among those points, or
the fix rests on random cycles alone. The power and IR checks run the
bench's workload, so they can judge a fix only once the bench expects the fixed
behaviour, and the bench then runs on the changed netlist as well. The scan
simulation shifts and captures the changed netlist with the ECO's chain list
(``make scan-sim-eco ECO_NAME=NAME``), and a broken chain fails it. After an
ECO the parent level needs a new GDS, netlist, SPEF and timing models, and the
ECO's chain list, which replaces ``cinclodes_tsdf_chains.txt``. The test
patterns must then be made again from ``NAME.v`` and that list. The abstract
and the pins stay as they were.

Two deliberate trial changes, which are never released, show the procedure
(``tests/cases/eco_trial_lane`` and ``eco_trial_apb``; ``make trials``). The
lane trial delays ``merge_valid`` in a spare flip-flop on ``word_cleared``'s
clock leaf and XORs it into ``word_cleared`` in every lane, with that lane's own
spares. The stage puts each of the four flip-flops into the chain in front of
that lane's ``word_cleared``, the nearest scan cell on the same leaf. The APB
trial XORs ``snap_valid`` into bit 0 of ``apb_prdata`` with a spare inverter and
XOR2. Each trial runs the spare report, the clock check and the scan simulation
on its changed layout, and each grade has its own trial sign-off
configurations (``signoff/cinclodes_tsdf_eco_lane.toml``,
``signoff/cinclodes_tsdf_1p5ghz_eco_lane.toml`` and the two for the APB
trial). On release 2.5's 1.35 GHz layout, as CI builds it, the stage took
155 s and 204 s beside other runs and rerouted 32 and 5 nets, and the lane
trial's flip-flops went into chains 0, 2, 8 and 10 with their new links holding
by 12.5 to 25.4 ps in the shift mode, with no cell added, removed, resized or
moved and the slack as in the base layout (run r112); the trials' sign-off was
not run on release 2.5's layouts. On release 2.4's 1.35 GHz layout the stage took 48 s and 47 s and
rerouted 32 and 6 nets, the lane trial's flip-flops went into chains 0, 2, 8
and 10 with their new links holding by 9.8 to 41.5 ps in the shift mode, and
both trials' sign-off runs passed every check that was run, with no cell
added, removed, resized or moved and setup and hold as in the base layout
(run r89). On the 1.5 GHz layout the same trials rerouted 32 and 5 nets, the
lane trial stitched the same chains, and both sign-off runs passed every
check that was run, the APB trial with setup 0.8 ps under the base layout's
+4.1 ps (runs r83 and r89). On the layout of release 2.2 the stage took 16 s and 14 s and
rerouted 24 and 5 nets (runs r50 and r51). Their equivalence reference is the base
synthesis with the change file applied (``scripts/patch_netlist.py``), because
against the changed RTL's own synthesis, which maps the whole block again, two
multiplier registers stayed undecided (run r49). The rtl check holds each
layout to its changed RTL.

Neither trial claims a flip-flop in ``pclk``, so CI also runs two change files
of ``eco/`` that copy an APB register into a spare flip-flop on that
register's own leaf. ``scan_pclk.eco`` copies ``snap_valid``, whose gate opens
in an APB reset. Chain 16 must grow by one flop with its parity flipped, and
the scan simulation of the changed netlist must pass. ``reset_closed_gate.eco``
copies bit 0 of ``apb_prdata``, whose gate opens only in a transfer, and its
record must answer no.

Test
----

There are 16 scan chains in ``clk`` and one in ``pclk`` (``scan_in[16]`` to
``scan_out[16]``). Chains shift with ``scan_en`` and ``test_mode`` high and both
clocks at 10 ns, which the shift constraints describe. Each SDFH flop inverts,
so the data at a chain's output is the shifted data inverted once for every flop
in the chain. ``test_mode`` opens every clock gate.

``cinclodes_tsdf_chains.txt`` in the hand-off folder lists each chain's flops
from ``scan_in`` to ``scan_out``, with its clock, length and parity, and the
test patterns are made from it and the hand-off netlist. The flow writes the
list at placement (``scan_chains.txt``), and the views stage traces it against
the routed netlist before it copies it, with a first line that names its
generator. After a metal-only ECO that uses spare flip-flops, the ECO's own
chain list (``NAME_chains.txt``) replaces it, because each such flip-flop
lengthens a chain by one and flips its parity. Patterns made for the base list
are then one shift short on every grown chain, so they must be made again from
the ECO's netlist (see Spare cells and metal-only ECOs).
