Integration notes
=================

``cinclodes_tsdf`` is a flat hard macro on ASAP7 with one supply, two clocks
(``clk`` at 740.7 ps and ``pclk`` at 5 ns, asynchronous to each other) and
registered stream, fabric and APB ports. This page gives the parent level what
it needs to place, connect, clock and time the block without its RTL. The
figures come from the routed layout of run r06. Each one stands in exactly one
table below, so that a later layout changes only the tables.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/cinclodes_tsdf/handoff/``. ``manifest.txt`` in that folder lists each
file with its sha256 and the command that made it, and names the commit of the
sources.

============================  =================================================
file                          contents
============================  =================================================
``cinclodes_tsdf.gds``        layout, a copy of the flow's ``final.gds``
``cinclodes_tsdf.lef``        abstract: size, pins and obstructions
``cinclodes_tsdf.v``          routed netlist, without fill, decap and tap cells
``cinclodes_tsdf.spef``       extracted parasitics of the routed netlist
``cinclodes_tsdf_ss.lib``     functional timing model at SS (0.63 V, 100 C)
``cinclodes_tsdf_ff.lib``     functional timing model at FF (0.77 V, 0 C)
``cinclodes_tsdf_func.sdc``   constraints of the functional mode
``cinclodes_tsdf_shift.sdc``  constraints of scan shift
``slices.map``                places of the register slices
``check_slices.py``           slice check, see `Register slices`_
``manifest.txt``              sha256 and command of every file above
============================  =================================================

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

Placement and pins
------------------

The LEF's size is the die. Signal pins are on M4 on the west and east edges and
on M5 on the north and south edges. Signals inside the block route on M2 to M7,
and its supply grid uses M8 and M9 as well. The abstract blocks each layer only
where the block has shapes on it, so parts of M5 to M7 over the block look free
to a router. The parent must keep its own wires off M1 to M7 over the whole
block with a routing blockage of its own, because the block's timing was closed
without wires above it. Between the block's M8 and M9 straps the parent may
route.

=====  =====  ====  =================================  ==================================
edge   layer  pins  ports                              span along the edge (um, run r06)
=====  =====  ====  =================================  ==================================
north  M5     274   lane 0 ``s_brick``, ``m_brick``    4.33 to 82.86
north  M5     274   lane 1 ``s_brick``, ``m_brick``    82.96 to 163.69
north  M5     17    ``m_breq``                         163.79 to 194.32
west   M4     99    ``s_depth``                        91.12 to 170.22
west   M4     67    ``m_model``                        7.40 to 29.10
west   M4     2     ``clk``, ``rst_n``                 88.00 and 86.03
south  M5     82    APB                                98.03 to 137.20
south  M5     2     ``pclk``, ``presetn``              117.23 and 137.29
south  M5     67    ``s_vis``                          163.79 to 219.85
east   M4     36    ``scan_en``, ``test_mode``,        4.33 to 89.77
                    ``scan_in``, ``scan_out``
=====  =====  ====  =================================  ==================================

Spans are pin centres from the west or south edge of the die.

======================  ===========================
figure (run r06)        value
======================  ===========================
die                     224.208 x 176.040 um
die area                39,469.6 um²
Liberty area            the die area
obstruction, M1 to M4   83 to 92% of the die
obstruction, M5 to M7   15 to 62% of the die
obstruction, M8 and M9  the block's straps
======================  ===========================

Supplies
--------

The block has one supply pair, VDD and VSS, and its pins are straps on M9
running north to south over nearly the whole height, VDD and VSS alternating.
The LEF gives each strap as a shape of its pin. The parent's grid must connect
to every strap of both nets, from above through V9 or by M9 of its own on the
same tracks, because the block's grid below M9 is fed only through these
straps. Signals of the parent may cross the block on M9 between the straps.
Static IR drop inside the block is held within 3% of the supply from its M9
pins. The parent's drop to those pins adds to it.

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

The figures below are from the project's clock check on the routed layout,
with extracted wires and the SDC's driver on the clock pin. Latency is the
arrival at every register and SRAM clock pin, midway between its early and late
values.

======  =====  ===============  ============  =========
corner  clock  latency (ps)     mean (ps)     skew (ps)
======  =====  ===============  ============  =========
SS      clk    246.2 to 272.4   258.1         26.2
SS      pclk   96.6 to 104.7    103.0         8.1
FF      clk    160.4 to 181.0   169.1         20.7
FF      pclk   61.8 to 68.1     65.8          6.3
======  =====  ===============  ============  =========

Both resets are asynchronous, active low, and synchronized inside the block,
each into its own clock. Each must be held for at least four edges of its own
clock. ``rst_n`` clears the core (hash table, lanes, passes and the applied
configuration) and ``presetn`` clears the APB registers except the 19
configuration words. The senders on ``s_depth`` and ``s_vis`` must share the
core's reset, because they start a new window and a new list after it.

During a core reset the block raises ``m_breq_flush`` and holds it until every
``s_brick_tvalid`` has been low in one cycle. The brick streams stay not ready
until it falls. The reset behaviour is described in the *Cinclodes-TSDF
specification*, section "Clocks, resets and modes".

Memory fabric
-------------

The fabric on the north edge must keep three rules, because the block depends
on them and cannot check them.

- A lane's reads return on that lane's ``s_brick`` stream in request order, one
  whole brick of 128 beats after another.
- A read accepted after the last beat of a write-back of the same index returns
  the written data.
- While ``m_breq_flush`` is high, the fabric cancels the block's outstanding
  reads, drops any write-back packet whose last beat it has not seen, and keeps
  every ``s_brick_tvalid`` low once it has done so.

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

====================  ======  ===========  ===============  =============
interface             clock   budget (ps)  setup (SS, r06)  hold (FF, r06)
====================  ======  ===========  ===============  =============
``s_depth``           clk     330          71.3             19.5
``m_model``           clk     330          112.6            31.2
``s_vis``             clk     300          12.9             21.8
``m_breq``            clk     400          19.5             30.5
``s_brick``           clk     400          25.0             16.2
``m_brick``           clk     400          30.5             20.4
APB                   pclk    2,000        2,004.1          19.5
====================  ======  ===========  ===============  =============

The slack columns are the worst over each interface's ports in the flat block
(routed netlist and SPEF).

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

=============================================  ==========  ==========
figure (run r06, view check)                   SS          FF
=============================================  ==========  ==========
largest credit at an output port (ps)          25.9        15.1
worst hold at ``m_brick``, flat block (ps)     47.3        20.4
worst hold at ``m_brick``, models (ps)         34.4        10.6
largest difference after the credit (ps)       2.4         2.1
=============================================  ==========  ==========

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
Liberty area differs from the die, or the slack of any port of the seven
interfaces differs from the flat block's at the same corner by more than
4.0 ps. The parent carries the block's clocks, drivers, loads, derates and
budgets, and each budget is moved by the flat block's clock arrival at the
register from which it counts. Before the comparison the flat path's
reconvergence credit is added to the parent's slack, because a model cannot
give it. The 4.0 ps allow for the model's tables, which interpolate each port's
slew and load, and for the parent's drivers, which see the model's pin
capacitance in place of the routed net. A missing file, a missing section in
the flat block's facts or an interface without a path fails the check.

``CHECK_VIEWS`` names another folder of views to check, and the results stand
in ``build/cinclodes_tsdf/view_check/`` (``report_slow.txt``,
``slack_slow.txt`` and so on). The check was seen to fail on copies of the r06
views with one setup arc of ``s_depth_tvalid`` taken out of the SS model, with
the LEF pin of ``s_vis_tdata[0]`` moved east by one M5 track, with that pin
renamed, and with the LEF missing::

    make view-check CHECK_VIEWS=/tmp/views_without_arc
      s_depth_tvalid setup: flat 71.3 ps, the parent has no path
    view check: FAIL: slow: 1 slack problems

Register slices
---------------

The registers at each lane's SRAM pins stand in fixed, bit-ordered columns that
the timing of the SRAM interfaces depends on (*Cinclodes-TSDF specification*,
section "Register slices"). ``slices.map`` gives each one's instance name,
lower left corner in um from the block's origin, and orientation, and
``check_slices.py`` compares them with a DEF::

    python3 check_slices.py --map slices.map --def BLOCK.def

The check reads the block's own instance names and coordinates, so the DEF must
be the block itself, such as the block's part of a parent database after an ECO,
written with the block at the origin. It cannot read a parent DEF in which the
block is flattened under an instance name or placed at an offset. The slices can
move only where the block's own layout is changed. On the layout of run r06 it
printed::

    slices: 988 registers in 2 lanes of build/cinclodes_tsdf/final.def, 494 a lane, 988 fixed, 0 moved
    slices: lane offsets from lane 0: lane 1 (80.784, 0.000) um
    slices: largest displacement 0.000 um across and 0.000 um up or down, allowed 0.108 and 0.270
    slices: PASS

It fails (``slices: FAIL`` and exit 1) when a mapped register is missing, lies
more than one row (0.27 um) or two sites (0.108 um) from its place, or when lane
1 is not lane 0 moved by one offset. The lines above the verdict name the worst
registers.

Test
----

There are 16 scan chains in ``clk`` and one in ``pclk`` (``scan_in[16]`` to
``scan_out[16]``). Chains shift with ``scan_en`` and ``test_mode`` high and both
clocks at 10 ns, which the shift constraints describe. Each SDFH flop inverts,
so the data at a chain's output is the shifted data inverted once for every flop
in the chain. ``build/cinclodes_tsdf/scan_chains.txt`` lists each chain's flops
in order, with its length and parity. ``test_mode`` opens every clock gate.
