RTL freeze
==========

The RTL is frozen at commit 1299f31. From here on an RTL change needs a reason
from a report, a review or a failing test, and is recorded here.

At freeze, every bench run passes, with ``lane_brick_cycles`` at 512 and a
pass gap of 259 cycles, coverage of lines and branches is above 90% and in CI,
and the mutants check catches 28 of 30 mutants over all modules and 17 of 20 in
control logic (r04). The synthesized netlist and the routed netlist are proved
equal to the RTL with scan held off.

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells (slow corner, LANES = 2)  77,186 standard cells and 10 SRAMs
synthesized cell area                       11,202.6 um² (Liberty), 11,383.0 um²
                                            (cell outlines)
SRAM area                                   12,391.9 um² (8 x fakeram_256x64 and
                                            2 x fakeram7_2048x39)
outline at 63% and 1.4:1                    229.9 x 164.2 um, lower than a lane's
                                            SRAM column (171.24 um)
outline used                                core 219.89 x 171.72 um (1.28:1, 62.96%),
                                            die 224.21 x 176.04 um
==========================================  ==========================================

The outline keeps the 63% starting utilization and lets the aspect ratio fall
to 1.28:1, because the column of four SRAMs sets the height at two lanes (see
the specification, section "Floorplan").

Release 1.1
-----------

Release 1.1 changed the RTL to recover the lane's area (runs r18 to r22). Its
RTL is frozen at commit 0905af0, the last commit that changed ``rtl/``, and the
die-area goal of ``signoff/cinclodes_tsdf.toml`` holds the new outline from
commit 9df042b on. The design review of the changed lane found faults of the
plan only (DR-20 and DR-21 in the design review), and no RTL change followed.
The figures are those of the rebuild r23 at commit 9df042b.

==========================================  ==========================================
figure                                      value
==========================================  ==========================================
synthesized cells (slow corner, LANES = 2)  38,292 standard cells and 10 SRAMs
synthesized cell area                       6,116.3 um² (Liberty), 6,296.7 um² (cell
                                            outlines)
SRAM area                                   12,391.9 um², as in release 1.0
outline at 63% and 1.4:1                    203.8 x 145.6 um, far lower than a lane's
                                            SRAM column (171.24 um)
outline used                                core 173.23 x 171.72 um (1.01:1, 62.8%),
                                            die 177.552 x 176.040 um (31,256.3 um²)
goal                                        ``die_area_um2`` at most 31,300
==========================================  ==========================================

At the release 1.0 goal of 39,500 um² the new die would also pass, so the new
goal is the tighter one, 44 um² above the die.

Release 2.0
-----------

Release 2.0 sets ``LANES`` to 4 in the package and keeps the lane of release
1.1, with one change to the lane's slot schedule: a brick's first issue waits
until the read-out of the brick before it in the same buffer has passed word
249, because a longer workload showed a lane losing a whole brick time when
that read-out started one slot early (``lane_brick_cycles`` 517). Its RTL is
frozen at commit 3646b31, and the die-area goal of
``signoff/cinclodes_tsdf.toml`` holds the four-lane outline from commit d12827d
on. The design review of release 2.0 found faults of the plan and the bench
(DR-22 to DR-27) and none of the RTL.

==========================================  ==========================================
figure (run r33)                            value
==========================================  ==========================================
synthesized cells (slow corner, LANES = 4)  69,047 standard cells, 17,981 of them
                                            registers, and 18 SRAMs
synthesized cell area                       11,083.5 um² (cell outlines)
SRAM area                                   18,009.8 um² (16 x fakeram_256x64 and
                                            2 x fakeram7_2048x39)
outline at 63% and 1.4:1                    254.3 x 181.6 um, taller than a lane's
                                            SRAM column (171.24 um)
outline used                                core 252.72 x 183.06 um (1.38:1, 62.89%),
                                            die 257.04 x 187.38 um
==========================================  ==========================================


Release 2.1
-----------

Release 2.1 keeps the function, the lane count and the outline of release 2.0.
Its one RTL change, at commit c53b85b, gates each SRAM's clock with its chip
enable in the SRAM wrapper, and the design review of that change (DR-28 to
DR-31) found faults of the plan and none of the RTL. The outline is no longer
derived from the netlist: ``flow/settings.tcl`` fixes the core at release 2.0's.

==========================================  ==========================================
figure (run r41)                            value
==========================================  ==========================================
synthesized cells (slow corner, LANES = 4)  68,627 standard cells, 17,981 of them
                                            registers, and 18 SRAMs
synthesized cell area                       11,048.3 um² (cell outlines)
outline used                                core 252.72 x 183.06 um (1.38:1, 62.81%),
                                            die 257.04 x 187.38 um
==========================================  ==========================================
