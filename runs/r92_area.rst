r92: the first repaired layout misses the 1.35 GHz cell-area goal
=================================================================

``signoff run signoff/cinclodes_tsdf.toml -j 8`` on the 1.35 GHz layout of the
RTL at 1b336b2 (the read request held in a register with its index, and the
status repair), built in the work tree and moved into ``build/`` for the run.
The flow had given setup +9.7 ps and hold +4.2 ps. A clean clone of the same
commit rebuilt the same ``final.def`` byte for byte before it was stopped.

::

    FAIL  goals        9 of 10 items passed, 0 s
            fail cell_area_um2: 14029 (at most 13969)
    FAIL  record       18 of 20 items passed, 0 s
            fail synth_cells: 70266, recorded as 68609 (within 1.37e+03)
            fail wire_length_um: 6.8744e+05, recorded as 6.6736e+05 (within 1.33e+04)
    SIGNOFF FAIL cinclodes_tsdf (not signed off): 28 passed; failed: goals, record

Every other check passed: setup +9.6 ps, hold +4.3 ps, power 92.65 mW against
the goal of 93.0, gatesim, mutants, rtl, crossings and the faults. The record
check compares with release 2.4's figures, which a new layout replaces.

Release 2.4 had 13,822.6 um² of cells. Synthesis grew by 137.5 um² (28,763.5
to 28,901.0 with the SRAMs). The lanes' share was 16.3 um² each, of which two
flip-flops are the new write-back start and the rest is the mapping's own
change. Of the other 72.3 um², 80 flip-flops (23.3 um²) and the OA331 and AO32
muxes (38 um²) were the tracker's request registers with their 12-bit index
and its scan. The layout then added 41.6 um² of buffers. A first layout without
the request register had 13,929.3 um² but only 1.1 ps of setup at 1.5 GHz.

Two more changes followed, each tried in the flow before the clean-clone runs.
Commit 6a751b4 keeps the rule and drops the scan and the register: a lane's
bricks are decided in order at one pointer with a credit of two, eight
flip-flops a lane. Its layouts also moved 312 of the 1,468 pins against release
2.4, because the floorplan let the pin placer place every pin but the brick
pins and ``clk`` by the netlist (APB, ``pclk``, ``presetn``, ``rst_n``,
``m_model``, ``m_breq``, most of ``s_depth``, half of ``s_vis``, ``scan_out``
and ``test_mode``). Commit 15d04fe places every pin from ``flow/pins.def``,
release 2.4's pins written from its floorplan rebuilt at d7255e7, and 38d0ce9
moves the write-back start out of the lane into the top level, so that the lane
is the RTL of release 2.4 and synthesizes to 5,026.0 um² against 5,025.4.

======================================  ===========  ===========  ===========  ===========
figure (flow)                           release 2.4  1b336b2      6a751b4      15d04fe
======================================  ===========  ===========  ===========  ===========
1.35 GHz cells (um²)                    13,822.6     14,029.1     13,964.9     13,920.6
1.35 GHz setup, hold (ps)               +9.4, +4.6   +9.7, +4.2   +6.9, +4.3   +9.5, +4.4
1.5 GHz cells (um²)                     14,398.6     14,502.0     14,467.0     14,357.7
1.5 GHz setup, hold (ps)                +4.1, +4.6   +5.9, +2.9   +5.3, +3.5   +5.9, +3.9
synthesized area with SRAMs (um²)       28,763.5     28,901.0     28,849.3     28,804.9
one lane in synthesis (um²)             5,025.4      5,041.7      5,037.2      5,026.0
pins where release 2.4 has them         1,468        1,156        1,156        1,468
======================================  ===========  ===========  ===========  ===========

Release 2.4's column is its sign-off (runs r85 and r86) but for the synthesis
rows, which are its rebuilt synthesis. The goals are 13,969.3 and 14,530 um².
The pin plan alone, with the lane's own write-back start, gave 13,972.6 um² at
1.35 GHz, 3.3 um² over the goal. The release is the next commit, 0acdc4e, which
changes a comment of the floorplan script (runs r93 and r94).
