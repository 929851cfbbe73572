r44: the flow after the router's commands moved into tools/
===========================================================

Commits 06851ce and b08aaef move the router's own commands and options out of
the layout scripts into ``tools/layout_hooks.tcl``: the wiring check, the
check-only route, extraction for timing, the tree builder's skew bound, net
routing layers, the extraction rules and the port-buffer setting. The scripts
call them under names of the project's own. The change was found after release
2.1 had been signed off, by comparing the commands of ``flow/`` and
``scripts/`` with OpenROAD's own help. That comparison covered command names
and the options of the commands it was run for, not every option of every
command.

The flow of commit b08aaef, rerun from the floorplan on, gave release 2.1's
``final.def`` byte for byte (sha256 5ce5f9f0c6911ad5...), and the clock check,
the hold-buffer check, the route check and the target check passed on it::

    eco: routed with 0 router violations, 0 antenna violations, extracted, setup 9.4 ps (slow), hold 4.9 ps (fast), 79689 cells
    clock check: PASS
    hold buffers: 1996 against at most 2600: PASS
    route check: pass, 0 router violations, 0 antenna violations, setup 9.4 ps, hold 4.9 ps, 79689 cells
    targets: PASS

A CI trial of commit 523d7ec (the hook commits and a README line) in a clean
clone with an empty ``HOME`` passed all 23 steps of ``make check`` in 1,272 s of
steps, and its flow gave the same ``final.def`` again. No sign-off was run on
these commits, because their layout is release 2.1's.
