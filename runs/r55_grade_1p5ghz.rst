r55 to r62: the 1.5 GHz grade
=============================

These runs took release 2.2's RTL, floorplan and flow to a core clock of 666.6
ps with 20.0 ps of setup uncertainty (``make GRADE=1p5ghz``), in the grade's own
build folder. Each ran at four threads. Slacks are the flow's own unless a line
says sign-off. ``make GRADE=1p5ghz path-classes`` wrote the class tables.

Measurement at placement (r55)
------------------------------

Synthesis at 666.6 ps gave 73,454 cells (release 2.2: 68,609) and 11,584.6 um²
at the floorplan against 11,048.3, mostly because the adders of the projection
and update were built of XOR and majority cells instead of full adders. The
placed design, with ideal clocks, had WNS -61.4 ps and TNS -4,309.8 ps. Of the
worst 1,000 setup ends 268 failed:

============================================  ====  =====  =====  =====  ====  ====
start -> end                                  ends  worst  depth  cell   wire  SLVT
                                                    (ps)   max    %      %     %
============================================  ====  =====  =====  =====  ====  ====
dispatch ``state`` -> ``last_lane``           2     -61.4  12     80     20    58
projection ``fraction`` -> ``excess``         36    -59.8  22     99     1     84
projection ``recip`` -> ``v_scaled``          126   -38.3  24     99     1     70
schedule ``issue_filled`` -> ``fill_go``      3     -31.2  14     99     1     0
projection ``lead_pipe`` -> ``out_inside``    4     -28.0  21     99     1     48
projection ``recip`` -> ``u_scaled``          121   -26.1  23     98     2     69
stepper ``running`` -> ``v_scaled``           4     -15.9  17     98     2     59
projection ``excess`` -> ``recip``            53    -15.4  19     99     1     50
update ``sample_low`` -> ``state_3``          12    -10.5  21     100    0     43
============================================  ====  =====  =====  =====  ====  ====

By unit the projection held 361 of the ends (worst -59.8 ps), the update 304
(-10.5 ps), the stepper 180, the merge 78, the transform 33 and the dispatcher
9. Across all 1,000 ends the cells made 98% of the delay and the wires 2%, the
mean depth was 17.2 cells, and 54% of the cells on the paths were SLVT. No class
started at the transform's pose increments, so their fan-out to the four lanes
did not bind, and with wires at 1 to 2% neither did placement.

The two fixed loops, by the same tables:

* Hash read cycle: 666.6 - 20.0 - 239.8 - 30.5 = 376.3 ps are left for the
  compare and its wires. The worst path from a hash SRAM's ``rd_out`` to
  ``u_probe.hit_index`` used 296.3 ps after the SRAM's 239.8 ps, with 86.8 ps of
  slack (release 2.2's first placement used 323.7 ps).
* Model word read-modify-write: ``compare_word`` to ``write_word`` used 465.8
  ps after its flop with 92.7 ps of slack, and the forward path from
  ``write_word`` back into ``write_word`` 355.0 ps with 141.5 ps.

The port paths with the least slack were the brick streams: ``s_brick_tvalid``
22.9 ps, ``m_brick_tready`` 41.6 ps (78.3 ps at 1.35 GHz, so about 6 ps was
expected), ``m_breq_flush`` out 50.9 ps and ``m_brick_tvalid`` out 79.6 ps.

The unchanged flow (r56)
------------------------

The tree stage's repair took the design from -113.6 to +5.1 ps, the global route
read -1.5 ps and the extracted route -0.1 ps, and the ECO stage ended at -0.1 ps
with hold at +6.9 ps. One end failed, ``u_project.v_scaled[38]`` of lane 1 from
``recip``. The repair stopped each time because further steps cost more area
than its price of area for period allowed (RSZ-9933, with 10,700 um² of the
core free). The worst five ends ran through 67 cells of which only the six
flops were LVT: scan flops are barred from repair, so the flops at both ends of
the late paths kept their LVT threshold.

Attempts
--------

==========  =============================================  ========  ========  ===========  ==========
run         change                                         setup     hold      cell area    hold
                                                              (ps)      (ps)      (um²)        buffers
==========  =============================================  ========  ========  ===========  ==========
r56         none                                              -0.1      +6.9      -            -
r57         repair's price of area 10; flops of late       +9.0      +7.1      14,584.4     2,304
            paths SLVT (sign-off: +11.1, +3.0)
r58         flops of late paths SLVT, the price as stock;  +8.6      -7.2      -            -
            release 2.2's 82 spare groups
r59         r58 with the pins of the 1.35 GHz floorplan    +9.5      +6.4      14,544.9     2,563
r60         r59 with a setup margin of 6 ps                +3.0      +5.2      14,477.2     2,596
r61         r59 with the 1.35 GHz grade's synthesis        -17.2     -         -            -
r62         r59 with synthesis aimed at 1.03 periods       +9.9      -11.0     14,222.9     2,598
==========  =============================================  ========  ========  ===========  ==========

The area goal is 14,530 um² with spares, release 2.2's 13,838.1 um² plus 5%.

* r57 gave the repair a price of 10 (set_opt_config ``-area_per_period``, through
  the router hook of ``tools/``), and swapped the flops of paths under the
  setup margin to their SLVT twins. Setup was met at every stage (tree +10.0,
  route +7.1). The sign-off's timing checks passed on this layout (``--only``
  with slack, clocks, electrical, sdc, constrained, exceptions, corners and
  parasitics): setup +11.1 ps at SS, hold +3.0 ps at FF. But the cell area
  was 14,584.4 um², with 90 spare groups from the share rule on the larger
  netlist, and 246 pins stood elsewhere than in the 1.35 GHz grade, because
  the pin placer follows the netlist.
* r58 kept the flop swaps (28 flops at the tree, 75 in the ECO stage) without
  the price, and fixed the spare groups at release 2.2's counts. The tree stage
  reached +9.0 ps with 1,200 fewer cells than r57. One input end,
  ``u_breq_slice.skid_valid`` from ``m_breq_ready``, kept -7.2 ps of hold,
  because a delay cell there took its setup slack under the margin.
* r59 took every pin from the 1.35 GHz floorplan. Setup and hold were met
  (one-corner reading: hold +6.4 ps at FF), but the cell area was 14.9 um² over
  the goal, with 259 more hold buffers than r57 at SRAM inputs and functional
  ends.
* r60 lowered the flow's setup margin from 10 to 6 ps. The repair then resized
  less (logic cells 12,333.5 um² against 12,393.3) and inserted fewer buffers
  (rebuffers 517 um² against 528), and the one-corner readings were setup +3.8
  ps at SS and hold +5.2 ps at FF. Its sign-off (r63, below) failed hold at
  input ports.
* r61 and r62 tested whether synthesis could spend less area and layout repair
  the rest. With the 1.35 GHz grade's netlist the repair stopped at -32.1 ps
  after the tree and the first ECO pass at -17.2 ps (stopped there). Aimed at
  1.03 periods (the estimate figure ``aim``, a trial change of the synthesis
  script that was not kept), synthesis gave 11,111.5 um² against 11,290.0 um²
  and the layout 14,222.9 um² with setup +9.9 ps, but five input-port ends
  kept up to -11.0 ps of hold: their logic was slower, so a delay cell took
  their setup under the margin.

Hold at the ports (r63 to r72)
------------------------------

The recorded whole sign-off run r63 on r60's layout failed one check: hold at
FF was -2.4 ps, on 19 ends that input ports start (``m_brick_tready[3]`` to
lane 3's ``m_brick_tlast`` the worst), where the flow had read 5.2 to 11.3 ps.
Every other check passed: setup +7.5 ps at SS, power 101.5 mW on the workload,
IR drop 1.37%, cell area 14,477.2 um², DRC clean in judged rules, the faults
and the goals. Its project scripts ran on a later layout (the checkout had moved
on under the run), so they are not counted. ``make GRADE=1p5ghz hold-slack``
against its table showed why:

* At input-port ends the flow read hold 7.5 to 12.3 ps better than the
  sign-off. The port budgets count from the register whose clock arrives
  nearest the mean, and the two timers pick different registers (the flow
  ``u_transform.kind[0]`` at 192.3 ps early, the sign-off a lane 1 z-test
  register at 185.2 ps), and the sign-off reads the capture clock about 4 ps
  later.
* At the output ports of ``clk`` the flow read hold 26.5 to 34.9 ps worse, so
  344 hold buffers stood at outputs where the sign-off had 37 ps or more to
  spare. At the APB outputs it read 4.0 to 8.2 ps worse.
* Internal ends agreed within about 1 ps (median 0.5 ps).

The ECO stage now takes a margin for input ends and one for output ports
(``input_hold_margin``, ``output_hold_margin``), and a floor of setup for hold
buffers (``hold_setup_floor``, with ``input_hold_setup_floor`` for input ends in
the second pass), all left unset in the 1.35 GHz grade:

==========  ===============================================  =========  ======  ==========
run         change                                           setup      hold    hold
                                                             (ps)       (ps)    buffers
==========  ===============================================  =========  ======  ==========
r64         input ends 20 ps, a hold buffer in place         -30.7      -5.1    -
            upsized first
r65         (the grade file had lost its spare counts;       -          -       -
            stopped)
r66         input ends 14 ps, outputs -18.5 ps               +3.2       -5.2    -
r67         r66 with hold buffers down to 0 ps of setup      +3.1       -1.3    2,477
r68         r67 with a BUFx2 where a delay cell is refused   +3.1       -1.2    -
r69         r68 with input ends down to -10 ps of setup      -3.6       -1.1    2,475
r70         r69 with that floor in the second pass alone     +1.8       -1.2    -
r71         r70 with the floor at -25 ps                     -18.2      -1.2    2,479
r72         r71 with input ends at 12.5 ps                   -14.2      -1.1    2,384
==========  ===============================================  =========  ======  ==========

The flow's figures above are the ECO stage's, from a session of both corners.

* r64: the upsized buffers left setup at -30.7 ps. The stage's timing after an
  in-place swap did not hold, so upsizing was dropped.
* r66 to r68: twelve, then four, then three input ends kept their hold short,
  because a delay cell took their setup under the floor. The smallest delay
  cell costs about three times its fast-corner delay at SS; a BUFx2 costs about
  the same for the hold it gives.
* The stage's session of both corners takes yet another reference register. It
  read lane 3's ``m_brick_tlast`` at 16.7 ps of setup where a slow-corner
  session read 34.9 ps and the sign-off 32.4 ps, and with a hold buffer in place
  -10 to -15 ps. r69 let such buffers take setup to -10 ps in both passes, and
  the second pass's setup repair chased that reading into the lanes (-3.6 ps).
  In the second pass alone (r70) the floor still refused them, and at -25 ps
  (r71) every end was repaired.
* r71's sign-off timing checks (``--only slack``): hold +3.7 ps, and setup
  -1.5 ps at lane 1's ``s_brick_tready``, whose hold buffer had been added for
  1.2 ps and cost 19 ps of setup. At 12.5 ps that end keeps its hold without a
  buffer (the sign-off read it 9.9 ps below the flow in r63).
* r72 is the grade's layout. The stage's own reading ends at -14.2 ps of setup,
  at lane 3's ``m_brick_tlast``, which a slow-corner session reads at +3.9 ps.
  The sign-off's timing checks (``--only slack``) passed: setup +0.4 ps at SS
  at that end, hold +2.6 ps at FF. Cell area 14,465.4 um² with spares, 2,384
  hold buffers, SLVT 14.4%.

After the fixes (r72)
---------------------

The worst 1,000 ends at SS on the extracted layout had none failing, the worst
at +3.9 ps (lane 3's ``m_brick_tlast`` from ``m_brick_tready``) and the 1,000th
at +19.8 ps. The projection's ``recip`` to
``v_scaled`` and ``u_scaled`` cones stay the deepest (24 to 26 cells) with
about 65% of their cells SLVT, and the whole block has 14.8% SLVT cells. No
class needed an RTL change.

What was not tried: sizing or buffering of high-fanout enables beyond the
repair's own, placement regions and new clock tree targets, because no class
pointed at them.
