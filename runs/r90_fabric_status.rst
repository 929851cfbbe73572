r90 and r91: the in-order fabrics and the status snapshot at a core reset
=========================================================================

Both runs are short simulations of the RTL, made to show the two faults of
release 2.4 (commit d7255e7) and their repairs (commits bbd30b2 and 6a751b4 for
the reads, 40c0172 for the status handshake).
Release 2.4's runs used a work tree of d7255e7 with the locked bench's new
fabric copied in.

r90: fabrics that keep a lane's order
-------------------------------------

Release 2.4 requested a brick's read when the dispatcher assigned it, while a
lane writes brick n + 2 into its buffer only behind brick n's read-out, which
waits for ``m_brick``. A fabric that takes a lane's write-back only after the
reads it accepted before (``+ordered_fabric``), or that holds a write-back while
a read is outstanding (``+read_priority_fabric``), therefore returned brick
n + 2 first and waited for brick n's write-back, which never came. Now a read is
requested only once the write-back of the brick two before it in the lane has
begun on ``m_brick``.

=========================  ============================================  ==================
bench run                  release 2.4                                   6a751b4
=========================  ============================================  ==================
twelve default runs        pass                                          pass
repeat, ordered            FAIL cycle 34384: no stream moved for 20000   pass
                           cycles while waiting for a model window
stale, ordered             FAIL cycle 27129, the same                    pass
hash, ordered              FAIL cycle 28198, the same                    pass
stalls, ordered            FAIL cycle 34149, the same                    pass
workload, ordered          FAIL cycle 32238, the same                    513 cycles a brick
repeat, read priority      FAIL cycle 34384, the same                    pass
stale, read priority       FAIL cycle 27129, the same                    pass
hash, read priority        FAIL cycle 28198, the same                    pass
stalls, read priority      FAIL cycle 33129, the same                    pass
workload, read priority    FAIL cycle 32238, the same                    513 cycles a brick
=========================  ============================================  ==================

At two and three lanes the repaired RTL passes repeat, stale, hash and stalls
with both fabrics, and the workload keeps 512 on the default fabric. The
workload's figure is defined for a fabric that never stalls, so it stays on the
default fabric in every run list.

The price is the read latency that a lane hides. ``scripts/read_latency.sh``
builds a copy of the bench whose fabric returns a read's first beat N cycles
after it accepts the request (the locked fabric uses 1) and runs the workload
(lane_brick_cycles and pass_gap_cycles):

========  =====================  ===========================
N         release 2.4            6a751b4
========  =====================  ===========================
1 to 4    512, 259 (1 only)      512, 259
5         -                      513, 259
8         512, 259               513, 259
16        -                      514, 259
32        -                      517, 259
64        512, 259               521, 259
128       -                      531, 259
256       512, 259               548, 259
384       512, 259               -
512       512, 259               -
========  =====================  ===========================

With write-backs taken at once, the read of brick n + 2 now goes out while brick
n streams out, and its stream-in follows that read-out word by word, so only
the few cycles between the two are hidden. Hiding more without the deadlock
would need a third buffer a lane, which is beyond this repair.

The rule took three forms. The first scanned a lane's slots for the oldest due
read and hid 4 cycles, but the scan and the index mux in front of the request
slice left 1.1 ps of setup at 1.5 GHz in the flow. The second (bbd30b2) held
the request and its index in a register a lane, hid 3 cycles and closed timing,
but its layout missed the 1.35 GHz cell-area goal (run r92). The third
(6a751b4) decides a lane's bricks in order at one pointer with a credit of two,
hides 4 cycles and meets both grades' goals in the flow: 13,964.9 um² of cells
at 1.35 GHz (goal 13,969.3) and 14,467.0 um² at 1.5 GHz (goal 14,530).

r91: the status snapshot through resets
---------------------------------------

``make status-check`` (tests/status) resets the core at each of the first 64
``clk`` edges after a rise of the status request, in eight sweeps with ``pclk``
moved by 1.3 ns, then 32 APB resets and 16 of both, and checks that
``status_data`` stays still while the APB side may capture it and from the
request's rise to the acknowledge. ``tests/faults/status_release24.sh`` runs the
same testbench with release 2.4's ``tsdf_frame_ctrl.sv`` and
``tsdf_apb_regs.sv``.

=========================================  ==================  ==================
result                                     40c0172             release 2.4
=========================================  ==================  ==================
core resets in the capture window          107 of 512          108 of 512
core resets by phase (request,             260, 49, 178, 25    144, 68, 236, 64
acknowledge, release, idle)
capture window violations                  none                409, after 195
                                                               resets
held request violations                    none                172, after 172
                                                               resets
restart, readback and interrupt            none                none
longest restart after a reset              40.0 ns             35.7 ns
run time in Verilator                      5.9 to 7.0 s        7.4 s
run time in the four-state simulator       21.7 to 31.7 s      22.1 s
=========================================  ==================  ==================

On release 2.4, at 179 resets the snapshot took its reset values inside the
capture window within 20 ns of ``rst_n`` falling. A scratch copy of the
testbench with one more monitor (not kept) showed a second effect: after 216 of
560 resets the APB side's window opened while the core's request was low, which
a four-phase round never allows, and the commit and the end of the hash clear
then changed the snapshot inside the window up to 1,536 ns after the reset. The
first failure printed::

    STATUS FAIL capture window: status_data went from 000000000000 to 400000000000 while the APB side could capture it at 4999.157 ns, reset 3

The four-state simulator gave the same counts for both versions. The restart,
readback, interrupt and sweep rules were each seen to fail on a scratch copy of
the RTL or the testbench (a request that never rises again, PASS_COUNT bit 0
inverted, a drop event at every capture, a sweep of 8 cycles). The run times
were taken beside layout runs.
