r49 to r51: the trial changes of the metal-only ECO stage
=========================================================

Two deliberate trial changes to the RTL, which are never released, tried the
metal-only ECO stage (``tests/cases/eco_trial_lane`` and ``eco_trial_apb``).
``scripts/trial_eco.sh TRIAL --signoff`` patches a scratch copy of the checkout,
synthesizes it, applies the change file to the block's routed layout, runs the
spare report and the clock check on the result, and signs the trial's
configuration off in the copy (``signoff/cinclodes_tsdf_eco_TRIAL.toml``, with a
``[frozen]`` table on the base layout's DEF). The function group is not run on
a trial, because the locked bench judges the unpatched design, and neither are
the power and IR checks, which run that bench's workload on the netlist: on the
lane trial both stopped with the workload failing, as the trial means it to.

The lane trial delays ``merge_valid`` by a cycle in a new register and XORs it
into the next state of the z-test's ``word_cleared``, in every lane. The APB
trial XORs ``snap_valid`` into the next state of bit 0 of ``apb_prdata``.

Reference of the equivalence check (r49)
----------------------------------------

The first sign-off of the lane trial (on the layout of run r46, commit 211de3c,
over the whole of the four groups) took the trial RTL's own synthesis as ``files.synth``. That synthesis is 812
cells smaller than the base one (67,797 against 68,609), because the synthesis
maps the whole block again, and the equivalence check then ended undecided on
two registers of lane 0's projection::

    ERROR equiv        5 of 6 items passed, 2328 s
            error registers: 2 of 18007 registers' next states are undecided: g_lane[0].u_lane.u_project.v_scaled[33], g_lane[0].u_lane.u_project.v_scaled[36]

Every other check that was run passed, the rtl check against the trial's RTL
among them (490 of 55,974 points on random cycles). The reference is now the
base synthesis with the change file applied (``scripts/patch_netlist.py``,
each claimed spare a new cell named ``eco_HANDLE``), which is what the layout
was built from plus the change, and the rtl check still holds the layout to the
trial's RTL.

Lane trial (r50)
----------------

On the release layout (run r47, commit 5f0b30c) the stage took 16 s. Each lane
used its own group 00, which lies nearest its ``word_cleared`` register::

    metal eco: late0 is spare_lane0_00_dff_1 (DFFHQNx1_ASAP7_75t_L) at 19.980 9.990 um, MX, claimed on line 6
    metal eco:   late0/CLK driven by clkbuf_leaf_116__004026_/Y, 4.962 um away
    metal eco:   late0/D driven by g_lane[0].u_lane.u_ztest.merge_valid$_SDFF_PP0_/QN, 31.669 um away
    metal eco: flip0 is spare_lane0_00_xor2_0 (XOR2x1_ASAP7_75t_L) at 21.060 9.720 um, R0, claimed on line 7
    metal eco:   flip0/A driven by _117603_/Y, 30.214 um away
    metal eco:   flip0/Y drives g_lane[0].u_lane.u_ztest.word_cleared$_DFF_P_/D, 3.681 um away
    metal eco: 0 added, 0 removed, 0 resized, 0 moved, 24 nets rerouted
    metal eco: base layers unchanged: 148394 cells and the special nets as in the input
    metal eco: slack before: slow setup 9.5, slow hold 19.3, fast setup 151.5, fast hold 7.4 (ps)
    metal eco: slack after: slow setup 9.5, slow hold 19.3, fast setup 151.4, fast hold 7.4 (ps)

=====================  =========  =========  =========  =========
lane                   0          1          2          3
=====================  =========  =========  =========  =========
flip-flop, XOR2        group 00   group 00   group 00   group 00
clock leaf distance    5.0 um     12.2 um    11.3 um    16.0 um
``merge_valid`` to D   31.7 um    31.7 um    31.7 um    31.7 um
D logic to XOR2        30.2 um    28.2 um    29.4 um    29.0 um
setup at D (ps)        329.8      330.3      322.6      316.2
  after                285.6      289.4      275.1      275.1
hold at D (ps)         44.5       38.0       36.2       42.2
  after                25.4       25.5       25.2       25.0
=====================  =========  =========  =========  =========

The 24 rerouted nets are the four lanes' D nets, ``merge_valid`` outputs, new
nets and tie nets, and the four clock leaf nets that gained a sink. The clock
check of the changed layout, run by hand in the copy before the script gained
that step, counted 17,288 ``clk`` sinks (four more) with the same insertion and
skew as the base layout and passed. The spare report found the 8 spares in use
and passed.

The sign-off ran the logic, timing, layout and decks groups without power and
IR::

    PASS  equiv        6 of 6 items passed, 229 s
    PASS  frozen       4 of 4 items passed, 253 s
    PASS  rtl          7 of 7 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1064 s
    SIGNOFF PARTIAL cinclodes_tsdf-eco-lane (not signed off): 20 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

Frozen kept ``base_layers``, ``pins``, ``pin_order`` and ``outline`` with 0
changes, and gave cells_added, cells_removed, cells_resized and cells_moved 0
and nets_rerouted 24. The clock tree is not kept, because the four spare
flip-flops joined it. Equivalence proved all 18,007 registers against the
patched synthesis, and the rtl check rests 490 of 55,974 points on random
cycles, as the base design does. Setup at SS is +10.9 ps and hold at FF +3.0 ps;
the routing, slack, clocks, electrical, structure, crossings and LVS checks
passed.

APB trial (r51)
---------------

On the same layout the stage took 14 s and used the APB block's group 00, next
to both registers::

    metal eco: turn is spare_apb_00_inv_0 (INVx2_ASAP7_75t_L) at 151.200 31.050 um, MX, claimed on line 4
    metal eco:   turn/A driven by u_apb.snap_valid$_DFFE_PP_/QN, 1.297 um away
    metal eco: flip is spare_apb_00_xor2_0 (XOR2x1_ASAP7_75t_L) at 149.580 30.780 um, R0, claimed on line 5
    metal eco:   flip/A driven by _076313_/Y, 3.587 um away
    metal eco:   flip/Y drives u_apb.apb_prdata[0]$_DFFE_PP_/D, 4.042 um away
    metal eco: 0 added, 0 removed, 0 resized, 0 moved, 5 nets rerouted
    metal eco: slack before: slow setup 9.5, slow hold 19.3, fast setup 151.5, fast hold 7.4 (ps)
    metal eco: slack after: slow setup 9.5, slow hold 19.3, fast setup 151.5, fast hold 7.4 (ps)
    metal eco:   u_apb.apb_prdata[0]$_DFFE_PP_/D setup 2173.1 to 2129.5, hold 43.6 to 31.2 (ps, worse corner)

No clock net was touched, and the clock check of the changed layout gave the
base layout's figures. The sign-off::

    PASS  equiv        6 of 6 items passed, 227 s
    PASS  frozen       5 of 5 items passed, 257 s
    PASS  rtl          7 of 7 items passed, 978 s
    PASS  drc          3 of 3 items passed, 1080 s
    SIGNOFF PARTIAL cinclodes_tsdf-eco-apb (not signed off): 20 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

Frozen kept the clock tree as well, with 0 changes in all five, cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 5. The rtl
check rests 593 of 55,962 points on random cycles. Setup at SS is +10.9 ps and
hold at FF +3.5 ps, as in the base layout.

After both sign-off runs, the scan simulation ran by hand on the lane trial's
routed netlist (written from its database) with the base layout's chain list,
and shifted all 17 chains through (``scan simulation: pass``), so the ECO left
the chains intact; its four new registers are outside them (design review
DR-33). Both trials' report folders lay inside their scratch copies, and the
next copy of each trial, made to try the stage's later refusal rule, removed
them; the lines above were copied from the runs' console output before that.
The script now writes the report into the checkout's own build folder.

Neither trial failed a check that was run, so the spare plan is unchanged. The
checks not run on a trial (the bench and its simulations, power and IR) are
listed above with the reason, and the fix's own register in the lane trial is
not scanned.

Unproved points of the rtl check (r54)
--------------------------------------

The design review of the spare plan (DR-32) asked whether a trial's change
rests on the rtl check's random cycles. In the lane trial's check of run r49
none of ``word_cleared``, ``merge_valid`` or the spare flip-flops is among the
490 unproved points. The APB trial's report folder was gone (see above), so
its rtl check ran again on the same layout (commit 0ecdb87, ``--only rtl``, 12
minutes)::

    PASS  rtl          7 of 7 items passed, 700 s
            note: not a full proof: 593 of 55962 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.excess[0], ...)

None of the 593 points lies in ``u_apb``, so ``apb_prdata[0]`` and
``snap_valid`` are proved against the trial's RTL.
