r96 to r103: the port budgets' reference registers
==================================================

The main branch's 1.5 GHz layout (run r94) fails the timing correlation: the
flow's sessions of both corners read the input-port, clock-gate-enable and
scan-shift setup classes up to 3.3 ps better than the sign-off. These runs
tried to mend that. The constraints' change that they tried was taken back
(commit 821a7e8), and the item stays open; the ECO stage's branch hold cell
(b5eb4a4) stays.

====  =========  ======================================================================  ===========================================
run   commit     command                                                                 verdict
====  =========  ======================================================================  ===========================================
r96   scratch    the correlation's sessions and ``signoff run --only timing`` on r94's   every judged class within -2.4 to +0.3 ps;
                 layout, with the constraints of e2a941f                                 the timing checks pass
r97   e2a941f    ``make gds views lane-size`` in two clean clones, both grades           tree stage hold -224.5 ps at FF; 1.5 GHz:
                                                                                         one end 8.4 ps under hold at FF
r98   scratch    r97's 1.5 GHz ECO stage again with the ECO script of b5eb4a4            setup +4.7, hold +4.7 ps in the flow
r99   da8d4f1    ``make signoff SIGNOFF_FLAGS=--record`` (1.35 GHz), clean clone          SIGNOFF PASS; the timing correlation fails
r100  da8d4f1    ``make signoff GRADE=1p5ghz SIGNOFF_FLAGS=--record``, clean clone       stopped by hand after r99's verdict
r101  da8d4f1    ``.ci/run`` with an empty ``HOME``                                      34 of 34 steps passed in 1,701 s
r102  scratch    the sign-off's timer picking the references on r99's layout, one        the sign-off's registers, all four
                 session a corner and mode
r103  821a7e8    ``.ci/run`` with an empty ``HOME``                                      34 of 34 steps passed in 1,727 s
====  =========  ======================================================================  ===========================================

r96: one reference register for both corners
--------------------------------------------

The port budgets count from the register nearest the mean clock arrival, which
the sign-off's SDC helper picks. Each of the sign-off's timing runs loads one
corner, so it picks the register of that corner. A session of both corners, as
every stage of the flow loads them, gets one register for both, the one with
the least distance to the two means: on r94's layout
``u_dispatch.g_track[0].u_track.slot_index[13]`` at 325.7 ps at SS, where the
sign-off's slow-corner run took ``g_lane[0].u_lane.u_project.u_scaled[16]`` at
328.9 ps.

Commit e2a941f set each budget from the register nearest the mean at the
corner where its check binds: the ``-max`` budgets from the slow corner's and
the ``-min`` budgets, by ``-add_delay``, from the fast corner's, each picked in
the flow from the latencies that the helper measures at that corner. The
correlation's sessions read again on r94's layout with these constraints::

    eco      func   setup  input port           1000        2.0             2.7    -0.8    -2.4 to   0.0
    eco      func   setup  clock-gate enable    1000        2.1             2.9    -0.0    -0.8 to   0.3
    eco      func   hold   input port           1000        2.9             3.4    -0.5    -0.5 to   0.5
    eco      shift  setup  scan shift           1000     7425.3          7426.1    -0.0    -2.1 to   0.2

``signoff run --only timing`` on the same layout with these constraints passed
parasitics, electrical, slack, corners, exceptions, clocks, constrained and sdc,
with r94's setup (+2.735 ps) and hold (+3.379 ps).

r97: two faults in the flow
---------------------------

Both grades were laid out from clean clones of e2a941f (layout stages only).

* The tree stage read hold at FF as -224.5 ps in both grades, where release
  2.4's read about -40 ps. It reads the constraints before and after the tree
  in one session, and the second reading's ``-min`` budgets, set by
  ``-add_delay``, stood beside the first reading's, which count from no
  register. Commit da8d4f1 unset each clock's port delays before the second
  reading (-39.4 ps on the same database). Only e2a941f's ``-add_delay``
  budgets need it, so 821a7e8 takes it back with them.
* The 1.5 GHz ECO stage left ``g_lane[3].u_lane.out_valid`` D at -8.4 ps of
  hold at FF (13.5 ps under the 5 ps margin), with 17.8 ps of setup at SS. The
  stage put its delay cell in front of the end, and every cell there, the
  grade's fallback buffer too, took setup under the grade's 2 ps floor, so the
  end was refused. The end's shortest path, from ``m_brick_tready[3]``, enters
  its last gate (an AO32) at A1, with 90.3 ps of setup, and the longest at A2.

The hold budgets at SS counted from the fast corner's register, whose early
arrival at SS was 280.4 ps against about 297 ps for the slow corner's, so the
flow read the hold at SS of ends that input ports start about 17 ps worse than
the sign-off.

r98: a hold cell on the shortest path's own branch
--------------------------------------------------

Commit b5eb4a4 lets the ECO stage, where every cell in front of an end breaks
the setup floor, try the input pins of the end's shortest path from the end
backwards. On r97's 1.5 GHz route database the stage's first pass printed::

    eco hold branch: HB2xp67_ASAP7_75t_L before _093763_/A1, hold at g_lane[3].u_lane.out_valid$_SDFFE_PP0P_/D -8.5 to 10.3 ps, setup through the pin 53.4 ps

and the second pass ended with setup +4.7 ps and hold +4.7 ps in the flow.

r99: the 1.35 GHz grade at da8d4f1
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of da8d4f1 ended
SIGNOFF PASS (29 checks; not applicable: frozen, antenna, rebuilt, levels,
record): setup +9.753 ps, hold +4.967 ps, 92.72 mW, cell area 13,870.0 um²,
80,962 placed cells, 1,905 hold buffers, IR drop 1.25%, 69,689 markers in rules
not judged, 595 of 56,079 rtl compare points on random cycles. Of the project
scripts, those up to the timing correlation passed, and the correlation failed
the other way from r94::

    timing correlation: FAIL: 5 classes beyond 3.0 ps
      stage func setup input port: -5.4 to +0.1 ps, largest at u_dispatch.g_track[1].u_track.held[2]$_DFFE_PP_/SI
      stage func setup clock-gate enable: -5.3 to +0.3 ps, largest at clockgate$_209/ENA
      eco func setup input port: -5.7 to +0.1 ps, largest at u_dispatch.g_track[1].u_track.held[2]$_DFFE_PP_/SI
      eco func setup clock-gate enable: -5.6 to +0.3 ps, largest at clockgate$_209/ENA
      eco shift setup scan shift: -5.7 to +0.2 ps, largest at u_dispatch.g_track[1].u_track.held[2]$_DFFE_PP_/SI

The flow took ``g_lane[2].u_lane.u_project.z12_pipe[5][9]`` for setup, with a
mean arrival of 305.67 ps at SS by its measure against a mean of 305.68 ps, and
the sign-off ``u_depth_in.beat_data[8]``, 305.67 ps by the flow's measure too.
Their late arrivals at SS differ by about 5.5 ps (332.5 ps for the flow's; the
clock gate in front of it widens its early-to-late spread). Among 17,323
registers several lie within hundredths of a ps of the mean, and their late
arrivals spread over several ps, so two timers that measure the mean arrival a
little differently pick registers ps apart. A pick at each corner in the flow
moved the difference (r94: +3.3 ps, r96: -2.4 ps, r99: -5.7 ps) but did not
remove it, so 821a7e8 takes the constraints back to release 2.4's.

r101 ran every step of ``make check`` at da8d4f1 in 1,701 s. r100 was stopped
by hand once r99's correlation had failed; its sign-off had passed 24 checks and failed none by then.

r102: the sign-off's own picks
------------------------------

On r99's layout a session of the sign-off's timer (``openroad``) for each corner
and mode, reading the routed DEF, the flow's final SPEF and the functional or
shift constraints as the sign-off does, picked for the functional mode
``u_depth_in.beat_data[8]`` (``clk``, SS), ``g_lane[2].u_lane.half_line[0][25]``
(``clk``, FF), ``u_apb.cfg_words[237]`` and ``u_apb.cfg_words[50]`` (``pclk``),
the registers in r99's sign-off constraints as read, in 1 min 7 s for the four
sessions side by side. The shift mode's registers differ from the functional
mode's. Taking these registers into the flow's readings on extracted wires is
the mend that these runs point to. A first try, which read them from a file in
the correlation's sessions, gave classes up to 55 ps apart, internal registers
too, which a port budget cannot move, and was not followed up before the stop.

r103 ran every step of ``make check`` at 821a7e8 in 1,727 s. Its 1.35 GHz
layout ended the ECO stage as r93's did (setup +9.5 ps and hold +4.4 ps in the
flow, 81,500 cells, no end refused), so the branch hold cell left it as it was.
