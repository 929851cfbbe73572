r80 and r81: the flow's timer against the sign-off
==================================================

``make timing-correlation`` reads every end's setup at SS and hold at FF as the
flow's sessions read them and compares each with the sign-off's reading of the
same layout (``timing/MODE/CORNER/sta.tsv``). Ends are sorted into classes by
the sign-off's worst path: internal register, SRAM input, ends that input ports
start, output ports, clock-gate enables, and in the shift mode scan ends (SI
pins) and scan outputs. Each row covers the worst 1,000 ends of its class at the
sign-off, and a difference is the flow's slack less the sign-off's. The readings
are the ECO stage's own final table (``stage``), a fresh session of both corners
as the ECO stages open one (``eco``), the fast corner alone (``hold``, which
replaced ``make hold-slack``), and the repairs after the tree and after
placement on estimated wires (``tree``, ``place``), which are shown but not
judged.

r80: release 2.3 before any change
----------------------------------

r80 measured the released layouts at commit a199fdd: the 1.35 GHz grade's
``final.odb`` of the clean-clone run r73 with that run's sign-off tables, and the
1.5 GHz grade's of r77 with its tables.

====================  =====  ==================  ==================
class                 check  1.35 GHz (eco)      1.5 GHz (eco)
====================  =====  ==================  ==================
internal register     setup  -23.2 to +1.8       -19.2 to -1.0
SRAM input            setup  -21.6 to +0.5       -22.0 to +3.2
input port            setup  -34.6 to -0.1       -24.4 to +0.3
output port           setup  -45.6 to -13.3      -36.5 to -10.7
clock-gate enable     setup  -21.5 to -1.3       -16.8 to -1.7
internal register     hold   -0.6 to +3.5        -1.4 to +4.0
SRAM input            hold   -5.2 to +5.3        -5.4 to +3.8
input port            hold   -1.7 to +6.0        -3.7 to +11.4
output port           hold   -27.6 to -8.1       -34.1 to -4.0
clock-gate enable     hold   -1.6 to +6.7        -2.8 to +10.4
scan shift            hold   -0.6 to +3.8        -1.4 to +9.0
====================  =====  ==================  ==================

The fast-corner session read the ends that input ports start -6.9 to +2.5 ps
(1.35 GHz) and -3.7 to +11.4 ps (1.5 GHz) apart. The worst setup of the
1.5 GHz grade read -14.2 ps in the ECO stage's session and +0.4 ps at the
sign-off, and its hold -1.1 against +2.6 ps.

We then took the 1.5 GHz layout apart one cause at a time, in sessions written
for the purpose in a scratch folder (not kept), each read against r77's tables:

========================================================  ================  ================  =============
session on r77's layout                                   worst setup       worst hold        classes
                                                          (sign-off +0.4)   (sign-off +2.6)   within
========================================================  ================  ================  =============
both corners, SDC before SPEF (the ECO stage)             -14.2             -1.1              none
both corners, SPEF before SDC                             -1.4              +4.3              none
one corner each, SPEF before SDC                          -0.6              +4.2              none
sign-off's SPEF, inputs on one net switching together     +1.2              +2.3              none
sign-off's SPEF, each input arc alone, one corner each    +1.2              +2.3              0.8 ps
sign-off's SPEF, each input arc alone, both corners       -0.1              +1.8              0.8 ps
router's SPEF with the kit's via resistances, arcs alone  -0.6              +4.2              none
========================================================  ================  ================  =============

The last column gives the largest difference of every class but the output
ports. Four causes came out of it:

* Order. The SDC's port budgets take as reference the register nearest the mean
  clock arrival, and the ECO stage, ``make hold-slack`` and the other sessions
  read the SDC before any wire, so the register was chosen on bare pin loads.
  Reading the SPEF first took the input-port ends' hold from +11.4 to within
  1 ps. A session of both corners takes a register near both means, which read
  within 0.8 ps of the one-corner sessions, so the ECO stage keeps one session.
* Extraction. The router's extractor gave about 18% more capacitance on a
  typical net (``_039505_``: 0.44 against 0.37 fF) and read setup up to 18 ps
  worse. OpenROAD's extractor with the platform's via resistances (``flow/extract.tcl``)
  wrote, from r77's ``final.def``, the sign-off's ``SS.spef`` byte for byte
  past its header (40 s).
* Joint inputs. The router's timer by default takes the inputs of a gate that
  share a net as switching together (``_100711_``, an OA331 with A2 and A3 on
  one net, read 47.3 against 42.5 ps). With the sign-off's SPEF this alone read
  ends up to 15 ps apart. Timing each input arc alone (``time_inputs_apart``
  in the hooks) brought every class but the outputs within 0.8 ps.
* Output ports, a tool residual. With everything else equal, the router's timer
  reads outputs 20 to 43 ps worse in setup and 5 to 24 ps worse in hold. At
  ``s_depth_tready`` it takes the reference register's clock path late-derated
  less the shared path's credit (950.0 ps arrival, 11.6 ps of credit) where the
  sign-off takes 1,002.1 ps and no credit, 40.5 ps apart. No setting of the
  router's timer changes it, so it stands in ``flow/timing_residuals.tsv``.

The sign-off's own Liberty copies of the SEQ files differ from the kit's only in
the clock gates' ``when`` lines. The clock-gate enable class read within 1.3 ps
without any change for them.

r81: the correlated flow (commit 2a315f7)
-----------------------------------------

Both grades were laid out again from the release 2.3 netlist and spares with
the changed flow and timed by ``signoff run --only slack`` in folders of their
own. The ECO stage's last line read setup 8.2 ps and hold 3.8 ps at 1.35 GHz,
and the sign-off +8.231 and +3.872 ps. At 1.5 GHz it read 5.8 and 0.8 ps, and the
sign-off +5.844 and +0.371 ps.

====================  =====  ==================  ==================
class                 check  1.35 GHz (stage)    1.5 GHz (stage)
====================  =====  ==================  ==================
internal register     setup  -0.2 to +0.1        -0.2 to +0.1
SRAM input            setup  -0.3 to +0.1        -0.2 to +0.1
input port            setup  -0.0 to +1.3        -0.2 to +0.1
output port           setup  -41.1 to -11.4      -39.7 to -20.2
clock-gate enable     setup  -0.6 to +1.3        -0.7 to +0.3
internal register     hold   -0.1 to +0.1        -0.1 to +0.1
SRAM input            hold   -0.1 to +0.1        -0.1 to +0.1
input port            hold   -0.0 to +0.5        -1.1 to +0.6
output port           hold   -23.4 to -5.6       -23.0 to -10.5
clock-gate enable     hold   -0.1 to +0.4        -1.1 to +0.5
scan shift (hold)     hold   -0.4 to +0.1        -0.1 to +0.5
====================  =====  ==================  ==================

The fresh sessions (``eco``, ``hold``) read the same to within 0.7 ps, and the
shift mode's setup of the scan ends within 1.7 ps. The ``hold`` reading and the
shift readings keep the mode's values of ``scan_en`` and ``test_mode``, as the
sign-off does. With the test inputs free, one scan end of the 1.35 GHz grade read
3.3 ps worse in the shift mode (``seed_held[11]``). The stages leave them free,
and no stage decides in the shift mode.

The output ports' figures in ``flow/timing_residuals.tsv`` are the least
pessimism of their class in either grade, rounded down: -11.5 ps in setup,
-5.5 ps in hold, -20.5 and -8.0 ps for the scan outputs. The output hold margin
is the 5 ps hold margin less 5.5 ps, -0.5 ps, derived from that file. The check
fails a class beyond 3 ps that no row lists, and a listed class whose least
pessimism falls more than 3 ps short of its figure. ``tests/faults/correlation_offset.sh``
planted 5 ps on one internal end of the 1.35 GHz table
(``g_lane[2].u_lane.u_project.z12_pipe[5][19]``) and the check failed on it.

The estimated readings stay far apart, as they should: after the tree -31.0 to
+78.3 ps on internal setup at 1.35 GHz, after placement -9.0 to +115.6 ps.

The new hold margin of 5 ps left 3.8 ps at 1.35 GHz (release 2.3: 3.5 ps, with
the old 8 ps margin and the flow's optimism). Setup at 1.35 GHz was 8.2 ps
against release 2.3's 10.9 ps: the ECO stage spends setup down to its 10 ps
margin on threshold swaps, and the incremental route then took up to 1.7 ps.
Release 2.3's extra slack came from the old extraction's pessimism. At 1.5 GHz
one input end, ``u_dispatch.u_breq_slice.skid_valid``, kept 0.8 ps of hold,
because a delay cell would take its 19.6 ps of setup under the 6 ps margin. The
grade now lets hold buffers take setup down to 2 ps.
