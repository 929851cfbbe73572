Integration notes
=================

``cinclodes_tsdf`` is handed over as a flat hard macro: GDS, abstract LEF,
Liberty models for the SS and FF corners, the routed netlist, SPEF, the
constraints by mode and the register slice map. ``make gds views`` writes the
GDS (``final.gds``) into ``build/cinclodes_tsdf/`` and the other views into its
``views/`` folder, from the routed database. The slice map (``slices.map``) and
the scan chain list (``scan_chains.txt``) stand beside the GDS. This page lists
what the parent level must provide and what it can rely on.

Clocks and resets
-----------------

``clk`` enters at mid-height on the west edge and ``pclk`` on the south edge.
The block's tree is built for an insertion delay of at most 380 ps to every flop
and SRAM clock pin at every corner, with at most 60 ps of skew, and the depth
engine and the tracker are balanced to the same insertion delay. Port budgets
count from the mean clock arrival at the block's registers, so the parent's
timing should read the Liberty models with the clock latency they carry.

Both resets are asynchronous, active low, and synchronized inside the block.
Each must be held for at least four edges of its own clock. A core reset must
also reach the senders on ``s_depth`` and ``s_vis``, which start a new window
and a new list after it, as :doc:`plan` explains.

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
  every ``s_brick_tvalid`` low once it has done so. The block lowers
  ``m_breq_flush`` once it has seen all of them low in one cycle.

Each lane's ``s_brick`` and ``m_brick`` pins stand above that lane's stripe, and
``m_breq`` above the east strip.

Supplies
--------

VDD and VSS are the M9 straps at a 21.6 um pitch across the whole block. The
parent connects its grid to them from above. Signals stay on M7 and below, so
the parent may route over the block on M8 and M9 between the straps. The block's
IR-drop target is 3% of the supply from its M9 pins. The parent's own drop to
those pins adds to it, so the parent must keep its share below the total it
allows.

Test
----

There are 16 scan chains in ``clk`` and one in ``pclk`` (``scan_in[16]`` to
``scan_out[16]``). Chains shift with ``scan_en`` and ``test_mode`` high and both
clocks at 10 ns. Each SDFH flop inverts, so the data at a chain's output is the
shifted data inverted once for every flop in the chain; ``scan_chains.txt``
lists each chain's flops in order, with its length and parity. ``test_mode`` opens every clock gate.
