r17: release 1.0
================

In the clean clone of commit 0e683bc in which r15 had run ``make signoff``,
``signoff run signoff/cinclodes_tsdf.toml --release -j 8`` ran the release bars
in 42 minutes and gave SIGNOFF PASS::

    PASS  drc          3 of 3 items passed, 2383 s
    PASS  mutants      2 of 2 items passed, 2480 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 38 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=94.725 period_ns=0.7407 setup_slack_ns=0.026517 hold_slack_ns=0.008745 ...
    SIGNOFF PASS cinclodes_tsdf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal those of r14 and r15. The open items held only the
project's own ``aspect_ratio`` row, which the release bars accepted. Commit
0e683bc is tagged ``v1.0``. The commits after it add this record, r15's
and r16's, the README's release section, the sign-off IR drop in the
integration notes and two mended tables of the specification, and change no
source, script or constraint.

Notes of the run that say what it did not check, in its own words::

    note: the deck ran on 83 of the die's 414 windows; --seed draws others
    note: 48684 markers lie in 14 rules that stock blocks break too, and are not judged
    note: paths that touch fakeram7_2048x39, fakeram_256x64 are estimates: the timing views are typical only
    note: the power of fakeram_256x64, fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    note: not a full proof: 562 of 60087 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.newton_high[10], ...)
    note: compared only with scan_en = 0, test_mode = 0
    note: survivor 18 (all): rtl/tsdf_clock_gate.sv:9: u_gate_lane[0].test_mode inverted at pin SE of u_gate_lane[1].u_icg
    note: survivor 108 (control): rtl/tsdf_apb_regs.sv:111: 'apb_penable & apb_pready' stuck at 0, in the logic of u_apb.decode
