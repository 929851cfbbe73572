Metal-only ECO
==============

A metal-only ECO changes the connections of the routed layout and leaves the
base layers alone: no cell is added, removed, moved or resized, fill and taps
included, and the power grid keeps every shape. New logic comes from the spare
groups that placement spreads over each unit, and the change is written as a
short change file that the stage checks in full before it edits anything.

Running it
----------

.. code-block:: sh

   make metal-eco ECO_FILE=path/to/fix_hit.eco

The stage reads ``build/cinclodes_tsdf/final.odb`` and its ``final.spef``, or
the database that ``METAL_ECO_INPUT`` names with the SPEF beside it, so one ECO
can be laid on another. It writes into ``build/cinclodes_tsdf/metal_eco/``
under ``ECO_NAME``, which is the change file's name without ``.eco`` unless
given. Like every stage it runs again only when the script, the settings, the
constraints, the change file or the input database changes.

=========================  ===================================================
file                       content
=========================  ===================================================
``NAME.odb``, ``.def``     the changed layout, routed and checked
``NAME.spef``              its extracted wires
``NAME.v``                 its netlist, without fill and taps
``NAME_chains.txt``        its scan chains, in the format of
                           ``scan_chains.txt``
``NAME.txt``               the record, the ``metal eco:`` lines of the log
``NAME_drc.rpt``           router violations, empty when clean
``NAME_antenna.rpt``       antenna violations, empty when clean
``NAME.failed.odb``,       a layout that failed a check, kept for inspection
``.failed.def``            and never used by a later stage
=========================  ===================================================

Change files
------------

A change file has one change a line. Blank lines and everything after ``#``
are ignored. Instance and net names are written as in the netlist, with plain
brackets (``u_dispatch.u_probe.empty[1]$_DFFE_PP_``). An example that puts an
XOR of a neighbouring register's output in front of a register's D pin:

.. code-block:: text

   spare x1 XOR2 near u_dispatch.u_probe.hit$_DFFE_PP_
   disconnect u_dispatch.u_probe.hit$_DFFE_PP_/D
   connect x1/A net:u_dispatch.u_probe.hit$_DFFE_PP_/D
   connect x1/B net:u_dispatch.u_probe.empty[1]$_DFFE_PP_/QN
   connect x1/Y new:eco_hit_d
   connect u_dispatch.u_probe.hit$_DFFE_PP_/D eco_hit_d

=====================================  ==========================================
line                                   effect
=====================================  ==========================================
``spare HANDLE TYPE near INSTANCE``    claims the free spare of TYPE whose centre
                                       lies nearest the centre of INSTANCE, from
                                       any unit, and names it HANDLE
``spare HANDLE TYPE at X Y``           the same, nearest the point X Y (um)
``use HANDLE INSTANCE``                claims the named spare cell, which must
                                       be free
``disconnect INSTANCE/PIN``            takes the pin off its net
``connect INSTANCE/PIN NET``           puts the pin on NET
=====================================  ==========================================

TYPE is one of INV, BUF, NAND2, NOR2, AOI21, OAI21, XOR2 and DFF, in either
case. A spare is free while each of its inputs is on its own group's tie net
and its output is open. INSTANCE in a pin is a design instance or a handle,
and NET is written in one of three ways:

=========================  ====================================================
NET                        meaning
=========================  ====================================================
``net:INSTANCE/PIN``       the net that the pin had before any line was applied
``new:NAME``               a new net, made on its first use
``NAME``                   an existing net, or one made by an earlier ``new:``
=========================  ====================================================

A claimed spare's input leaves its tie net when it is connected, and the
inputs that no line names stay tied low. Any other pin must be disconnected
before it is connected again, so that a mistyped pin cannot pull a working pin
off its net. A group's tie net may also take a design input that should be
held low.

Spare flip-flops
----------------

A spare flip-flop is an SDFHx1 scan cell from release 2.4's layout on. The
change file connects its CLK, D and QN, and the stage stitches its SE and SI
into a scan chain of its clock, so that the register is scanned like every
other. The clock is given as the net of a register behind the clock gate that
the fix needs:

.. code-block:: text

   spare late DFF near u_dispatch.u_probe.hit$_DFFE_PP_
   connect late/CLK net:u_dispatch.u_probe.hit$_DFFE_PP_/CLK
   connect late/D net:u_dispatch.u_probe.empty[1]$_DFFE_PP_/QN
   connect late/QN new:eco_empty_late

The clock net must hold the clock pin of a register, so a gate's output, a net
of the tree and an SRAM's leaf are refused. The stage follows the net up
through the tree to ``clk`` or ``pclk`` and puts the flip-flop in front of B,
the scan cell of that clock's chains nearest to the spare on the same net. The
spare's SI takes the net of B's SI, B's SI takes the spare's QN net (a new net
``<spare>_scan`` if the file leaves QN open), and the spare's SE joins the
scan enable net of B. Each such flip-flop lengthens its
chain by one flop and flips its parity. The record names the chain and the
scan cells on either side, gives the length and parity of every chain before
and after, and the setup and hold of both new links in the shift mode at the
worse corner, with a line for each under the 5 ps hold margin or short of
hold. ``NAME_chains.txt`` is the chain list of the changed layout, and
``make scan-sim-eco ECO_NAME=NAME`` shifts and captures ``NAME.v`` with it.
It replaces the hand-off's ``cinclodes_tsdf_chains.txt`` for the changed block,
and the test patterns are made again from it.

A spare flip-flop has no reset pin, so one that holds control state gets its
reset through a spare gate on D from ``u_core_reset.stage2`` or
``u_apb_reset.stage2``, and its clock must run during that reset. The record
gives a line for each claimed flip-flop with the last clock gate above its
leaf, traced through the tree's buffers, and whether the gate's enable cone,
cut at registers, holds the reset synchronizer of the flip-flop's clock:

.. code-block:: text

   metal eco: copy (pclk) is behind clock gate clockgate$_194, whose enable cone holds u_apb_reset.stage2: yes
   metal eco: copy (pclk) is behind clock gate clockgate$_182, whose enable cone holds u_apb_reset.stage2: no

A leaf without a gate reads ``ungated``. A register that needs a reset must
read yes or ungated.

The layouts of releases 2.2 and 2.3 have DFFHQNx1 spare flip-flops. The stage
takes the master of the database's spare flip-flops as the DFF type, so the
same change file claims a DFFHQNx1 there. It has no scan input, and the record
ends the flip-flop's line with ``unscanned`` and lists every such handle on a
line ``unscanned registers:``.

Refusals
--------

The stage checks every line against the start database and the lines above it,
and applies nothing unless the whole file passes. It refuses the file, exits
with an error and writes the line
``metal eco: REFUSED, <reason> (line N)`` when a line

* has a keyword other than the four above (``add``, ``remove``, ``resize``,
  ``move``, ``swap`` and the like are base-layer changes),
* names a type that is no spare type, or asks for a spare when none of the type
  is free,
* uses a cell that is not a free spare, or one that an earlier line claimed,
* touches a pin of a spare cell that no ``spare`` or ``use`` line claimed, a
  supply pin, or a supply net,
* would give a net two drivers,
* names an unknown instance, pin or net, or a ``new:`` net that already exists,
* connects a design pin that is still on a net.

It also refuses a file that would leave an input pin without a net or a net
with loads but no driver, a claimed flip-flop whose clock stays on its tie net,
comes from no clock port or from a clock that no scan chain shifts in, or is a
net without a register clock pin, a line that touches a claimed flip-flop's SE
or SI, and a file that changes no pin.

Routing and checks
------------------

The edits run inside an incremental global route. The wires of every net that
lost or gained a pin are removed, those nets are routed again, and the detailed
router finishes them. Nothing else is placed or repaired, and antenna
violations are not fixed, since a diode would be a new cell. The stage fails,
with the layout kept as ``NAME.failed.odb``, on any router violation, antenna
violation or wiring fault, and when the base layers differ from the input. That
comparison covers every cell's name, master, location, orientation and
placement status (a change of any of the last three counts as moved) and every
shape of the special nets.

The record gives each pin change, each claimed spare with its place and its
distance to every driver and load it now meets, the rerouted nets, the router's
results, the worst setup and hold slack at both corners before (from the input's
SPEF) and after (from a new extraction), and the slack at every changed pin, with a line
for each pin whose hold slack lies under the flow's 5 ps margin, which the
sign-off run then judges.
A rerouted clock net is named on a line of its own, because the clock tree's
latency and skew then move and the clock check should be run again. The record
also counts the other nets whose wires the router changed while it cleared
violations around the new routes.

Refusal test
------------

``tests/faults/metal_eco_refusal.sh`` runs the stage on the change files of
``eco/refusal/`` against the routed layout as it stands: one with an ``add``
line, one that claims a working register, one whose claimed flip-flop keeps
its clock tied, one that connects a flip-flop's SI itself, and three that clock
a flip-flop from a data net, from the model SRAM's leaf and from a lane gate's
output. It passes only when each run exits with an error, gives its expected
``REFUSED`` line, leaves the input database byte for byte as it was, and writes
no database. Other pairs of change file and reason can be given as arguments,
and a file that the stage accepts makes the test fail.

CI change files
---------------

Two change files in this folder are for CI and are never released.
``scan_pclk.eco`` copies ``snap_valid`` into an APB spare flip-flop on its own
leaf, and ``tests/faults/scan_pclk.sh`` runs it through the stage, expects
chain 16 one flop longer with its parity flipped and every other chain as it
was, and runs the scan simulation of its netlist. ``reset_closed_gate.eco``
copies bit 0 of ``apb_prdata`` on that register's leaf.
``tests/faults/spare_reset_path.sh`` expects the record of the first to answer
yes and of the second no. ``tests/faults/older_spares.sh LAYOUT_FOLDER`` runs
the lane trial's change file on a copy of a release 2.3 layout and expects its
four flip-flops listed unscanned.
