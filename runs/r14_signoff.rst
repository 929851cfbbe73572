r14: whole sign-off run on the r13 layout
=========================================

``signoff run signoff/cinclodes_tsdf.toml -j 6 --record`` ran at commit bb604c6
on the layout of r13 (``final.def`` and ``final.gds`` of the flow at commit
b8a7f46) in 66 minutes. It passed 28 checks and wrote ``runs/signoff.csv``. The
verdict was SIGNOFF FAIL, for one check that could not run::

    ERROR faults       4 of 7 items passed, 57 s
        error sram_off_column: the command fails without the fault: FileNotFoundError: [Errno 2] No such file or directory: 'build/cinclodes_tsdf/floorplan.def'; ...
        error slow_lane_clock_tap: the command fails without the fault: make: *** [flow/flow.mk:218: clock-check] Error 1; ...
        error open_supply_pin: the command fails without the fault: [ERROR ORD-0007] build/cinclodes_tsdf/final.odb does not exist.; ...
        note: the project is over 3 GB, so its copies lack 403 built files of over 1 MB; a fault's needs = [paths] adds some

The faults check copies the project and its build for each fault, and from a
build of over 3 GB it copies a large file only where the run reads it or a
fault names it. The three entries now name the floorplan, placement and
database files that their commands read, and the faults check then passed
alone (``--only faults``, 7 of 7, 68 s).

Figures
-------

========================  ==================================================
check                     figure
========================  ==================================================
slack                     setup +26.5 ps (func, SS), hold +8.7 ps (FF),
                          shift +6.62 ns; worst setup path
                          ``u_project.v_sum_high[0]`` to ``v_scaled[31]``
                          in lane 0, worst hold a scan shift path at FF
clocks                    latency 251.7 ps at SS, skew 22.3 ps, clock slew
                          24.1 ps at TT, port skew 14.6 ps (limit 37.0)
ir                        1.13% on VDD, 1.26% (8.8 mV) on VSS
power                     94.7 mW at TT on the workload (49.7 mW in the
                          SRAMs, 11.5 mW in the clock, 1.4 mW leakage)
drc                       0 markers in judged rules (258 rules ran on 83 of
                          414 windows, default draw)
lvs, routing, grid        pass, 0 router violations, 555,432 um of wire
coverage                  99.9% of lines, 99.2% of branches
mutants                   29 of 30, and 19 of 20 in control logic
gatesim, equiv, rtl       pass
placement                 85,179 placed cells, 13,626 um² of cells
goals                     ``bench_lane_brick_cycles`` 512, ``die_area_um2``
                          39,470 (at most 39,500)
========================  ==================================================

The mutant survivors are 18 (lane 1's clock gate held open, which changes no
output while the lane is idle) and 108 (the APB decode in the half cycle after
a read completes, where APB leaves ``apb_prdata`` undefined). The verification
notes give the argument for each. Power and IR drop are estimates, because the
SRAMs have typical views only and their power is what their Liberty states.

Rules that stock blocks also break
----------------------------------

The deck's markers in the 14 rules that stock blocks also break are not judged
by the command, and they are not clean. In this draw they were:

=================  =======
rule               markers
=================  =======
V4.M5.AUX.2        10,568
V5.M6.AUX.2        7,917
M1.S.2             7,272
LIG.S.4-5          7,236
V7.M8.AUX.2        5,200
V2.M3.AUX.2        4,780
V6.M7.AUX.2        3,490
M4.S.5             1,762
M5.S.5             319
LIG.LISD.S.7       52
M4.S.3             37
GATE.S.1           22
M4.S.4             15
V0.S.1             14
total              48,684
=================  =======

The command checks 83 of the die's 414 windows of 10 um, drawn by its seed;
this run took the default draw. The command does not print which windows it
drew, so they are recorded here by seed only.

r16: two more draws
-------------------

``signoff run --only drc --seed 2`` and ``--seed 3`` (``-j 3`` each) ran on the
same layout while r15 ran, 45 and 44 minutes. Both passed with no marker in a
judged rule::

    PASS  drc          3 of 3 items passed, 2695 s
        note: 48190 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2633 s
        note: 46799 markers lie in 13 rules that stock blocks break too, and are not judged

=================  =======  =======  =======
rule               default  seed 2   seed 3
=================  =======  =======  =======
V4.M5.AUX.2        10,568   10,728   11,072
V5.M6.AUX.2        7,917    7,648    7,286
M1.S.2             7,272    7,376    7,212
LIG.S.4-5          7,236    7,348    7,143
V7.M8.AUX.2        5,200    4,446    3,907
V2.M3.AUX.2        4,780    4,919    4,879
V6.M7.AUX.2        3,490    3,620    3,298
M4.S.5             1,762    1,663    1,574
M5.S.5             319      275      272
LIG.LISD.S.7       52       86       80
M4.S.3             37       29       37
GATE.S.1           22       11       0
M4.S.4             15       17       19
V0.S.1             14       24       20
total              48,684   48,190   46,799
=================  =======  =======  =======

Three draws of 83 windows cover at most 249 of the 414 windows, so parts of the
die were never checked by the deck.
