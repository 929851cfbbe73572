r31 to r33: the lane built once, placed brick pins, and the RTL freeze
======================================================================

Three runs at four lanes decided the layout of release 2.0.

Slices traced per lane (r30)
----------------------------

The slice script traces the registers at each lane's SRAM pins through up to
two gates. In the flat netlist of r30 the traces of lanes 1 to 3 differed from
lane 0's, and the flow placed every lane from lane 0's names::

    slices: lane 1 traces to other registers than lane 0, extra: {...write_word[4]$_DFF_P_} ... missing: {...fetched[4]$_DFFE_PP_} ...
    slices: lane 3 traces to other registers than lane 0, extra: {...fetched[3]$_DFFE_PP_} {...sweep_ptr[0]$_DFFE_PP_}, missing: {...write_word[3]$_DFF_P_}

The RTL of every lane is the same and no lane register was merged across lanes,
but synthesis mapped each copy of the lane on its own. Pin ``addr_in[3]`` of
lane 0's buffer A was driven by an AO32 and met ``write_word[3]`` through one
gate, and the same pin of lane 1 by an AO221 that met ``drained[3]`` and
``fetched[3]``. Another synthesis seed gave three differing lanes too. Synthesis
now builds the lane once and writes the netlist flat, so all 528 pin traces
match, and the slices stage stops when a lane's trace differs. The planted
fault ``slice_trace_differs`` (a stepper register on lane 1's model ``we_in``)
stops it::

    1 of 4 lanes trace to other registers than lane 0

r31 (the lane built once and the brick pins placed by the floorplan) routed
with +17.0 ps at SS and +9.6 ps at FF, but the clock tree builder's 40 ps bound
left lane 3's brick buffer SRAMs 27 ps before the mean and the skew at 58.0 ps:

::

    slow   clk    17284   260.9   287.6   318.9    58.0     260.9-292.9
        260.9   -26.7  g_lane[3].u_lane.u_buf_b.u_ram/clk

r32 gave the tree builder a bound of 25 ps. It added 631 cells, setup after
routing was +17.3 ps and hold +8.9 ps, and the skew fell to 34.7 ps at SS and
27.8 ps at FF.

r33 is the same flow on the RTL of the freeze (commit 3646b31), whose lane
schedule starts a brick's first issue only when the read-out before it in its
buffer is nearly done. The synthesized netlist has 69,047 cells, and the layout
met every target of the flow:

::

    floorplan: 4 lanes, cells 11083.5 um2, macros 18009.8 um2, core 252.72 x 183.06 um, utilization 0.6289
    route: routed with 0 router violations, 0 antenna violations, extracted, setup 15.8 ps (slow), hold 9.5 ps (fast), 82685 cells
    slow   clk    17284   288.2   304.7   328.2    40.0     299.9-315.9
    fast   clk    17284   184.3   196.6   215.8    31.5     195.1-205.6
    slices: 2184 registers in 4 lanes of build/cinclodes_tsdf/final.def, 546 a lane, 2184 fixed, 0 moved
    targets: PASS

==========================  ===========  ===========  ===========  ===========
figure                      r30          r31          r32          r33
==========================  ===========  ===========  ===========  ===========
synthesized cells           67,418       68,763       68,763       69,047
cells after routing         80,957       82,056       82,687       82,685
setup at SS (flow, ps)      +11.8        +16.6        +17.3        +15.8
hold at FF (flow, ps)       +8.8         +9.6         +8.9         +9.5
skew at SS (ps)             45.0         58.0         34.7         40.0
hold buffers                5,059        4,904        5,067        5,187
lanes tracing alike         1 of 4       4 of 4       4 of 4       4 of 4
==========================  ===========  ===========  ===========  ===========

The skew moves by about 5 ps between runs that differ only in the RTL of one
unit, so the 25 ps bound leaves 20 ps to the limit rather than 2.
