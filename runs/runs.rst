Runs
====

Each run that decided something has a record beside this table. WNS and TNS
are setup slack at the slow corner and hold the worst hold slack, in ps;
"ideal" means with ideal clocks, before the tree. Area is the synthesized cell
area without SRAMs, in um².

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 3c320a8
     - synthesis at 4, 3 and 2 lanes
     - -14 (estimate)
     - -
     - -
     - -
     - -
     - 19,815 / 15,767 / 11,174
     - r01_sizing.rst
   * - r02
     - b6149ee
     - placement
     - -2.2 (ideal)
     - -2.2
     - +3.7 (ideal, SS)
     - -
     - -
     - 11,383
     - r02_first_placement.rst
   * - r03
     - bf5a0fa
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - r03_function.rst
   * - r04
     - 4e9cfab
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - r03_function.rst
   * - r05
     - e690f83
     - detailed routing (first placement)
     - +18.4
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - -
     - r05_first_route.rst
   * - r06
     - 1299f31
     - detailed routing, GDS, views
     - +13.5
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 11,383
     - r06_route.rst
   * - r07
     - 1299f31
     - whole sign-off run
     - +15.2
     - 0
     - +6.9 (FF)
     - 0
     - 9,616 (deck)
     - 13,782 placed
     - r07_signoff.rst
   * - r08
     - 27c7d97
     - sign-off structure and crossings, passed
     - -
     - -
     - -
     - -
     - -
     - -
     - r07_signoff.rst
   * - r09
     - 76f51de without the lane regions and scan order
     - placement (grid with M7 straps, back channel without rows)
     - -204.9 (ideal)
     - -485.3
     - -
     - -
     - -
     - 11,383
     - r09_layout.rst
   * - r10
     - 76f51de without the scan order
     - placement (lane regions)
     - +1.5 (ideal)
     - 0
     - -
     - -
     - -
     - 11,383
     - r09_layout.rst
   * - r11
     - 76f51de
     - detailed routing, GDS
     - +14.9
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 11,383
     - r09_layout.rst
   * - r12
     - ba74841
     - sign-off of r11: DRC deck (default draw), layout and timing checks;
       clock slew failed
     - +22.0 (sign-off)
     - 0
     - +6.5 (FF)
     - -
     - 0 (deck)
     - 13,677 placed
     - r09_layout.rst
   * - r13
     - b8a7f46
     - detailed routing, GDS, views (lane regions dropped after placement)
     - +21.0
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,383
     - r09_layout.rst
   * - r14
     - bb604c6
     - whole sign-off run with ``--record`` on r13; faults check misconfigured
     - +26.5 (sign-off)
     - 0
     - +8.7 (FF)
     - -
     - 0 (deck)
     - 13,626 placed
     - r14_signoff.rst
   * - r16
     - 0e683bc
     - DRC deck on r13, draws of seeds 2 and 3
     - -
     - -
     - -
     - -
     - 0 (deck)
     - -
     - r14_signoff.rst
   * - r15
     - 0e683bc
     - ``make signoff`` from a clean clone: flow, whole sign-off run and the
       project's scripts; SIGNOFF PASS
     - +26.5 (sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (deck)
     - 13,626 placed
     - r15_signoff.rst
   * - r17
     - 0e683bc
     - ``signoff run --release`` in the clean clone of r15; SIGNOFF PASS,
       tagged v1.0
     - +26.5 (sign-off)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (deck)
     - 13,626 placed
     - r17_release.rst
   * - r18
     - 1bf645c
     - the lane synthesized alone, flat and by module, before release 1.1
     - -
     - -
     - -
     - -
     - -
     - lane 29,238 cells
     - r18_lane_breakdown.rst
   * - r19
     - 8591c3f
     - detailed routing with inferred clock gates (release 1.0 RTL)
     - +18.0
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 10,028
     - r19_clock_gating.rst
   * - r20
     - 4f5bf6c
     - detailed routing: five-stage projection, paired z-test, one frame copy
     - +13.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 7,271
     - r20_recovery.rst
   * - r21
     - 3c25cb4
     - detailed routing, GDS, views: release 1.1 RTL before review
     - +23.1
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 6,116
     - r20_recovery.rst
   * - r22
     - c417997
     - synthesis at 2, 3 and 4 lanes, floorplans at 3 and 4
     - -
     - -
     - -
     - -
     - -
     - 6,116 / 8,399 / 10,622
     - r20_recovery.rst
   * - r23
     - 9df042b
     - rebuild on a new machine, GDS, views, whole sign-off run (record
       failed against release 1.0's figures)
     - +19.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,116
     - r23_rebuild.rst
   * - r24
     - 9cb7581
     - whole sign-off run with ``--record``: SIGNOFF PASS
     - +19.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,116
     - r24_signoff.rst
   * - r25
     - 86cd5d8
     - ``make signoff`` from a clean clone: the planted fault
       ``sram_off_column`` lacked the lane count (SIGNOFF FAIL)
     - +19.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,116
     - r25_clean_clone.rst
   * - r26
     - 6f0ffc5
     - ``make signoff`` from a clean clone: SIGNOFF PASS, every project script
       passed (release 1.1)
     - +19.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,116
     - r26_signoff.rst
   * - r27
     - 6f0ffc5
     - ``signoff run --release`` in r26's clone: SIGNOFF PASS (release 1.1)
     - +19.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 6,116
     - r27_release.rst
   * - r28
     - fc1f750
     - routed at four lanes; 7,636 hold buffers, rows in the back channel
     - +14.3
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,916
     - r28_four_lanes.rst
   * - r29
     - fc1f750
     - routed, trial with the kit's delay cells in hold repair (4,758 hold
       buffers)
     - +14.1
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 10,916
     - r28_four_lanes.rst
   * - r30
     - fc93ed6
     - routed with delay cells in hold repair and the back channel cut
       (5,059 hold buffers)
     - +11.8
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 10,916
     - r28_four_lanes.rst
   * - r31
     - dbce3ec
     - routed with the lane built once and placed brick pins; skew 58.0 ps
       at SS with the tree builder's 40 ps bound
     - +16.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 11,026
     - r31_lane_once.rst
   * - r32
     - dbce3ec
     - routed with the tree builder's bound at 25 ps; skew 34.7 ps at SS
     - +17.3
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,026
     - r31_lane_once.rst
   * - r33
     - 3646b31
     - routed at the release 2.0 RTL freeze
     - +15.8
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 11,084
     - r31_lane_once.rst
   * - r34
     - d12827d
     - whole sign-off run on r33's layout: every check but ``record``, whose
       figures were release 1.1's (SIGNOFF FAIL)
     - +20.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,084
     - r34_signoff.rst
   * - r35
     - 619e3fa
     - recorded sign-off run on r33's layout: SIGNOFF PASS, every project
       script passed
     - +20.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,084
     - r35_signoff.rst
   * - r36
     - c02c89b
     - ``make signoff`` from a clean clone: SIGNOFF PASS, every project script
       passed (release 2.0)
     - +20.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,084
     - r36_signoff.rst
   * - r37
     - c02c89b
     - ``signoff run --release`` in r36's clone: SIGNOFF PASS (release 2.0)
     - +20.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,084
     - r37_release.rst
   * - r38
     - 804e745
     - power and hold breakdown of release 2.0, read from r36's sign-off
       tables and routed database; hold margin measured at 4.4 ps
     - +20.7
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 11,084
     - r38_power_breakdown.rst
   * - r39
     - 3176d9d
     - six layouts of the gated SRAM clocks: where the flow repairs hold
     - +9.4
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 11,048
     - r39_hold_repair.rst
   * - r40
     - 3176d9d
     - ``make signoff``: every check but one ``record`` item (power, 92.5 mW
       against 122.7 recorded), every project script passed
     - +11.5
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 11,048
     - r40_signoff.rst
   * - r41
     - 402916e
     - recorded whole sign-off run on the layout of release 2.1: SIGNOFF PASS,
       every project script passed, power 92.5 mW, 1,996 hold buffers
     - +11.1
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 11,048
     - r41_signoff.rst
   * - r42
     - 3455ce1
     - ``make signoff`` from a clean clone: SIGNOFF PASS, every project script
       passed (release 2.1)
     - +11.1
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 11,048
     - r42_signoff.rst
   * - r43
     - 3455ce1
     - ``signoff run --release`` in r42's clone: SIGNOFF PASS (release 2.1)
     - +11.1
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 11,048
     - r43_release.rst
   * - r44
     - b08aaef
     - the flow after the router's commands moved into ``tools/``: release
       2.1's layout byte for byte
     - +9.4 (flow)
     - 0
     - +4.9 (FF, flow)
     - 0
     - 0
     - 11,048
     - r44_hooks.rst
   * - r45
     - working tree before 2ab39b5
     - spare mix; first layout with 81 spare groups: clock check and sign-off
       parasitics fail on the spares, hold -4.9 ps at sign-off
     - +8.0 (flow)
     - 0
     - -4.9 (FF)
     - 0
     - 0
     - 11,048
     - r45_spares.rst
   * - r46
     - 211de3c
     - 82 spare groups, tie nets renamed, wire loop routed again: sign-off
       timing passes with hold +0.2 ps
     - +11.5
     - 0
     - +0.2 (FF)
     - 0
     - 0
     - 11,048
     - r45_spares.rst
   * - r47
     - b2306b3
     - hold repaired to 8 ps in the ECO stage: sign-off timing passes
     - +10.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 11,048
     - r45_spares.rst
   * - r48
     - 7f048a9
     - whole ``signoff run --record`` on r47's layout: SIGNOFF PASS
     - +10.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 11,048
     - r48_signoff.rst
   * - r49
     - 211de3c
     - sign-off of the lane trial on r46's layout, reference the trial's own
       synthesis: equiv leaves two registers undecided, the rest that was run
       passes
     - +11.5
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 11,048
     - r49_trials.rst
   * - r50
     - 5f0b30c
     - lane trial on the release layout: stage 16 s, 24 nets rerouted; sign-off
       of the logic, timing, layout and decks checks but power and IR: every
       one run passes
     - +10.9
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 11,048
     - r49_trials.rst
   * - r51
     - 5f0b30c
     - APB trial on the release layout: stage 14 s, 5 nets rerouted; the
       same sign-off checks pass
     - +10.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 11,048
     - r49_trials.rst
   * - r52
     - c3330dc
     - ``make signoff`` from a clean clone: SIGNOFF PASS, every project script
       passes (release 2.2)
     - +10.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 11,048
     - r52_signoff.rst
   * - r53
     - c3330dc
     - ``signoff run --release`` in r52's clone: SIGNOFF PASS (release 2.2)
     - +10.9
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 11,048
     - r53_release.rst
   * - r54
     - 0ecdb87
     - rtl check of the APB trial again, for its unproved points: none in
       ``u_apb``
     - -
     - -
     - -
     - -
     - -
     - 11,048
     - r49_trials.rst
   * - r55
     - 47f08f6
     - 1.5 GHz grade placed, path classes
     - -61.4 (ideal)
     - -4,309.8
     - -
     - -
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r56
     - 47f08f6
     - 1.5 GHz grade routed, unchanged flow
     - -0.1
     - -
     - +6.9
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r57
     - 5409f92 with repair's price of area 10 and SLVT flops (not committed)
     - 1.5 GHz grade routed; sign-off timing checks (``--only``)
     - +9.0 (sign-off +11.1)
     - -
     - +7.1 (sign-off +3.0)
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r58
     - 0163852
     - 1.5 GHz grade routed, SLVT flops, 82 spare groups
     - +8.6
     - -
     - -7.2
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r59
     - 7d9c049 with the pin pattern of 8089c23
     - 1.5 GHz grade routed with the 1.35 GHz pins
     - +9.5
     - -
     - +6.4
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r60
     - 70c56a6 (8089c23 with a setup margin of 6 ps)
     - 1.5 GHz grade routed, the grade's layout
     - +3.0
     - -
     - +5.2
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r61
     - 8089c23 with the 1.35 GHz synthesis (not committed)
     - 1.5 GHz grade, first ECO pass (stopped)
     - -17.2
     - -
     - -
     - 0
     - -
     - 11,048
     - r55_grade_1p5ghz.rst
   * - r62
     - 8089c23 with synthesis aimed at 1.03 periods (not committed)
     - 1.5 GHz grade routed
     - +9.9
     - -
     - -11.0
     - 0
     - -
     - 11,406
     - r55_grade_1p5ghz.rst
   * - r63
     - 70c56a6 (r60's layout)
     - 1.5 GHz grade, whole sign-off with ``--record``: FAIL, hold at input ports
     - +7.5 (sign-off)
     - -
     - -2.4 (sign-off)
     - 0
     - 0
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r64
     - e690dbc
     - 1.5 GHz grade routed, input ends 20 ps, upsizing
     - -30.7
     - -
     - -5.1
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r65
     - eefa0aa
     - 1.5 GHz grade (spare counts lost, stopped)
     - -
     - -
     - -
     - -
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r66
     - 30ee5ba
     - 1.5 GHz grade routed, input 14 ps, outputs -18.5 ps
     - +3.2
     - -
     - -5.2
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r67
     - 901f5c8
     - 1.5 GHz grade routed
     - +3.1
     - -
     - -1.3
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r68
     - 51bcc7c
     - 1.5 GHz grade routed
     - +3.1
     - -
     - -1.2
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r69
     - acf63a1
     - 1.5 GHz grade routed
     - -3.6
     - -
     - -1.1
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r70
     - fd5589a
     - 1.5 GHz grade routed
     - +1.8
     - -
     - -1.2
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r71
     - fd5589a with the input floor at -25 ps (in 67e5afa)
     - 1.5 GHz grade routed; sign-off timing checks
     - -18.2 (sign-off -1.5)
     - -
     - -1.2 (sign-off +3.7)
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r72
     - 67e5afa (the same flow as ba98271)
     - 1.5 GHz grade routed, the grade's layout; sign-off timing checks
     - -14.2 (sign-off +0.4)
     - -
     - -1.1 (sign-off +2.6)
     - 0
     - -
     - 11,585
     - r55_grade_1p5ghz.rst
   * - r73
     - f533d54
     - clean clone, ``make signoff``, 1.35 GHz: SIGNOFF PASS
     - +10.9 (sign-off)
     - -
     - +3.5 (sign-off)
     - 0
     - 0
     - 11,048
     - r73_release.rst
   * - r74
     - f533d54
     - clean clone, ``make signoff GRADE=1p5ghz`` with ``--record``: SIGNOFF FAIL (faults)
     - +0.4 (sign-off)
     - -
     - +2.6 (sign-off)
     - 0
     - 0
     - 11,585
     - r73_release.rst
   * - r77
     - d5ad99a
     - clean clone, ``make signoff GRADE=1p5ghz`` with ``--record``: SIGNOFF PASS
     - +0.4 (sign-off)
     - -
     - +2.6 (sign-off)
     - 0
     - 0
     - 11,585
     - r73_release.rst
   * - r78
     - d5ad99a
     - ``signoff run --release``, 1.35 GHz: SIGNOFF PASS
     - +10.9 (sign-off)
     - -
     - +3.5 (sign-off)
     - 0
     - 0
     - 11,048
     - r73_release.rst
   * - r79
     - d5ad99a
     - ``signoff run --release``, 1.5 GHz: SIGNOFF PASS
     - +0.4 (sign-off)
     - -
     - +2.6 (sign-off)
     - 0
     - 0
     - 11,585
     - r73_release.rst
   * - r80
     - a199fdd
     - timing correlation of release 2.3's layouts (r73, r77) against their sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - r80_correlation.rst
   * - r81
     - 2a315f7
     - 1.35 GHz laid out again with the correlated flow, ``signoff run --only slack``
     - +8.2 (sign-off)
     - -
     - +3.9 (sign-off)
     - 0
     - 0
     - 11,048
     - r80_correlation.rst
   * - r81
     - 2a315f7
     - 1.5 GHz laid out again with the correlated flow, ``signoff run --only slack``
     - +5.8 (sign-off)
     - -
     - +0.4 (sign-off)
     - 0
     - 0
     - 11,585
     - r80_correlation.rst
   * - r82
     - 0930c9a
     - 1.35 GHz on SDFHx1 spares, correlated flow, ``--only slack,power``
     - +9.4 (sign-off)
     - -
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,048
     - r82_scan_spares.rst
   * - r82
     - 0930c9a
     - 1.5 GHz on SDFHx1 spares, correlated flow, ``--only slack,power``
     - +4.1 (sign-off)
     - -
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,585
     - r82_scan_spares.rst
   * - r83
     - b06924b
     - 1.5 GHz lane and APB trials, each signed off with ``--only`` (20 checks): 20 passed
     - +4.6, +3.3 (sign-off)
     - -
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,585
     - r83_trials_1p5ghz.rst
   * - r84
     - b06924b
     - clean clone, ``make signoff`` with ``--record``, 1.35 GHz: SIGNOFF FAIL (faults: the clock check's copy lacked the SPEF, fixed in a7f7a5e)
     - +9.4 (sign-off)
     - -
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,048
     - r83_trials_1p5ghz.rst
   * - r85
     - d7255e7
     - clean clone, ``make signoff`` with ``--record``, 1.35 GHz: SIGNOFF PASS, every project script passing
     - +9.4 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,048
     - r85_release24.rst
   * - r86
     - d7255e7
     - clean clone, ``make GRADE=1p5ghz signoff`` with ``--record``: SIGNOFF PASS, every project script passing (first sign-off attempt stopped by the out-of-memory killer)
     - +4.1 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,585
     - r85_release24.rst
   * - r87
     - d7255e7
     - ``signoff run signoff/cinclodes_tsdf.toml --release`` on r85's build: SIGNOFF PASS
     - +9.4 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,048
     - r85_release24.rst
   * - r88
     - d7255e7
     - ``signoff run signoff/cinclodes_tsdf_1p5ghz.toml --release`` on r86's build: SIGNOFF PASS
     - +4.1 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,585
     - r85_release24.rst
   * - r89
     - d7255e7
     - lane and APB trials of both grades on r85's and r86's layouts, signed off with ``--only`` (20 checks each, all passed), and the ECO stage's scan and reset tests
     - +9.4 / +4.6 (sign-off, 1.35 / 1.5 GHz lane)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - -
     - r85_release24.rst
   * - r90
     - bbd30b2
     - bench with the ordered and read-priority fabrics on release 2.4 (every run that reads bricks stops) and after the repair (all pass), and the workload at fixed read latencies
     - -
     - -
     - -
     - -
     - -
     - -
     - r90_fabric_status.rst
   * - r91
     - 40c0172
     - status check through 512 core resets: passes, and fails on release 2.4's status handshake (capture window)
     - -
     - -
     - -
     - -
     - -
     - -
     - r90_fabric_status.rst
   * - r92
     - 1b336b2
     - ``signoff run`` on the 1.35 GHz layout of the first repaired RTL: SIGNOFF FAIL, cell area 14,029 um² over the goal of 13,969.3 (and the record of release 2.4's figures)
     - +9.6 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - -
     - r92_area.rst
   * - r93
     - 0acdc4e
     - clean clone, ``make signoff`` with ``--record``, 1.35 GHz, repaired RTL and release 2.4's pins: SIGNOFF PASS, every project script passing
     - +9.6 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - -
     - r93_repaired_layouts.rst
   * - r94
     - 0acdc4e
     - clean clone, ``make GRADE=1p5ghz signoff`` with ``--record``: SIGNOFF PASS; the timing correlation fails (input budgets, 3.3 ps)
     - +2.7 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - -
     - r93_repaired_layouts.rst
   * - r95
     - 0acdc4e
     - CI trial, ``.ci/run`` with an empty ``HOME``: 34 of 34 steps passed in 1,945 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r93_repaired_layouts.rst
   * - r96
     - scratch
     - constraints of e2a941f read on r94's layout: correlation sessions within -2.4 to +0.3 ps, ``signoff run --only timing`` passes
     - +2.7 (sign-off)
     - 0
     - +3.4 (sign-off)
     - -
     - -
     - -
     - r96_reference_registers.rst
   * - r97
     - e2a941f
     - clean clones, layout stages of both grades: tree stage reads hold -224.5 ps; one 1.5 GHz end refused by the ECO stage
     - +5.4 (flow, 1.5 GHz)
     - -
     - -8.4 (flow, 1.5 GHz)
     - 0
     - 0
     - -
     - r96_reference_registers.rst
   * - r98
     - scratch
     - r97's 1.5 GHz ECO stage with b5eb4a4's branch hold cell
     - +4.7 (flow)
     - -
     - +4.7 (flow)
     - 0
     - 0
     - -
     - r96_reference_registers.rst
   * - r99
     - da8d4f1
     - clean clone, ``make signoff`` with ``--record``, 1.35 GHz: SIGNOFF PASS; the timing correlation fails (input budgets, -5.7 ps)
     - +9.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - -
     - r96_reference_registers.rst
   * - r100
     - da8d4f1
     - clean clone, ``make GRADE=1p5ghz signoff``: stopped by hand after 24 passed checks
     - -
     - -
     - -
     - -
     - -
     - -
     - r96_reference_registers.rst
   * - r101
     - da8d4f1
     - CI trial, ``.ci/run`` with an empty ``HOME``: 34 of 34 steps passed in 1,701 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r96_reference_registers.rst
   * - r102
     - scratch
     - the sign-off's timer picks the reference registers on r99's layout, one session a corner and mode: the sign-off's registers
     - -
     - -
     - -
     - -
     - -
     - -
     - r96_reference_registers.rst
   * - r103
     - 821a7e8
     - CI trial, ``.ci/run`` with an empty ``HOME``: 34 of 34 steps passed in 1,727 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r96_reference_registers.rst
   * - r104
     - bc6938d
     - read latency bench (``scripts/read_latency.sh``) with the fabric's request and first-beat edges printed: 512 cycles a brick up to 3 cycles, 513 at 4 to 8, 521 at 63
     - -
     - -
     - -
     - -
     - -
     - -
     - r104_read_latency.rst
   * - r105
     - bc6938d
     - both grades laid out, ``signoff run --only timing`` on each, and the correlation with the sign-off's reference registers (6284412): every class but the outputs within 0.4 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - r105_release25.rst
   * - r106
     - 39b1294
     - clean clone, ``make signoff`` with ``--record``, 1.35 GHz: SIGNOFF PASS, every project script passing
     - +10.0 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - -
     - r105_release25.rst
   * - r107
     - 39b1294
     - clean clone, ``make GRADE=1p5ghz signoff`` with ``--record``: SIGNOFF FAIL on gatesim (a power-up commit request taken by the core); every project script passing
     - +4.7 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - -
     - r105_release25.rst
   * - r108
     - 39b1294
     - CI trial, ``.ci/run`` with an empty ``HOME``: 34 of 34 steps passed in 2,216 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r105_release25.rst
   * - r109
     - b77114f
     - power-up check (``make powerup-check``) and its fault on release 2.4's RTL: passes; release 2.4 takes 7 commits without a request
     - -
     - -
     - -
     - -
     - -
     - -
     - r105_release25.rst
   * - r110
     - b77114f
     - release 2.5, clean clone, ``make signoff`` with ``--record``, 1.35 GHz: SIGNOFF PASS, every project script passing
     - +9.6 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - -
     - r105_release25.rst
   * - r111
     - b77114f
     - release 2.5, clean clone, ``make GRADE=1p5ghz signoff`` with ``--record``: SIGNOFF PASS, every project script passing
     - +5.2 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - -
     - r105_release25.rst
   * - r112
     - b77114f
     - CI trial, ``.ci/run`` with an empty ``HOME``: 36 of 36 steps passed in 2,389 s
     - -
     - -
     - -
     - -
     - -
     - -
     - r105_release25.rst
   * - r113
     - b77114f
     - release 2.5, ``signoff run signoff/cinclodes_tsdf.toml --release`` on r110's build: SIGNOFF PASS
     - +9.6 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - -
     - r105_release25.rst
