Verification plan
=================

The C model in ``model/`` follows :doc:`plan` bit for bit. Its generator writes
each test case into ``tests/cases/NAME/``, and the self-checking testbench in
``tb/`` plays the case against the RTL and compares every output with the
model's. The bench was written from the specification and this plan, not from
the RTL.

Case files
----------

All files are read with ``$readmemh``, one word a line, with no comments.

==============  ======  =====================================================
file            width   contents
==============  ======  =====================================================
ops.hex         128     the script, one operation a line (below)
depth.hex       64      depth windows, 256 beats each, in the order sent
vis.hex         64      visible-brick entries, lists one after another
model.hex       64      expected ``m_model`` beats, 256 a pass, in pass order
bricks.hex      128     expected pool after the case: 128 beats a brick, for
                        the indices of index.hex in that order
index.hex       16      brick indices that bricks.hex holds, ending with FFFF
==============  ======  =====================================================

An operation line has the opcode in bits 127:120 and arguments A (119:96),
B (95:64), C (63:32) and D (31:0).

======  ==============  ====================================================
opcode  name            action
======  ==============  ====================================================
0x00    END             the case is complete; check index.hex and bricks.hex
                        against the fabric memory, then print BENCH PASS
0x01    APB_WRITE       write C to address B; D bit 0 is the expected
                        ``apb_pslverr``
0x02    APB_READ        read address B; expect C under mask D
0x03    COMMIT          write CTRL = 1 and go on; A asks for the checks of
                        a commit among bricks in flight (below)
0x04    WAIT_COMMIT     poll CTRL until bit 0 reads 0
0x10    WINDOW          queue window number B of depth.hex with origin C
                        (u0 in bits 15:0, v0 in 31:16) for the depth driver
0x11    LIST            queue C entries of vis.hex from entry B for the
                        visible-brick driver, TLAST on the last
0x20    WAIT_PASSES     wait until B model windows have been received
0x21    WAIT_IDLE       wait until every write-back has ended and no read is
                        outstanding
0x22    WAIT_CYCLES     wait B ``clk`` cycles
0x23    WAIT_ENTRY      wait until entry B of vis.hex has been accepted
0x30    RESET_CORE      assert ``rst_n`` for B cycles; the depth and
                        visible-brick drivers drop what they have queued;
                        when C is not 0, offer window C - 1 of depth.hex with
                        origin D from the first cycle after the reset; A asks
                        for the checks of a reset among bricks in flight
0x31    RESET_APB       assert ``presetn`` for B ``pclk`` cycles
0x40    EXPECT_COUNTS   read DROP_COUNT, ALLOC_COUNT and PASS_COUNT and
                        expect B, C and D
0x41    EXPECT_READS    expect B read requests since the start or the last
                        core reset
0x50    POOL_STALE      fill the fabric memory of every index with the stale
                        pattern below
======  ==============  ====================================================

The fabric memory starts all zero. The stale pattern of voxel n of index x is
``0x7F000000 | ((((x << 9) | n) * 2654435761) mod 2^32 >> 8)``, which gives a
high weight and an arbitrary distance. Model windows received after a core
reset are compared from the first pass that starts after it; windows and bricks
of a pass cut by a core reset are not compared.

Argument A of RESET_CORE and COMMIT is 0 for an ordinary reset or commit. Its
bits ask for checks at a reset or commit that the case places among bricks in
flight (see "Resets and commits among bricks in flight" below).

===  ==============  =========================================================
bit  name            check
===  ==============  =========================================================
0    CHECK_OPEN      when ``rst_n`` falls, or when the CTRL write completes, a
                     pass is running (its list has begun and its model window
                     has not) and some lane has a write-back open; the bench
                     checks this at the ports
1    CHECK_LANES     at the first cycle of the core reset, or when the commit
                     request reaches the core, every lane has issued some but
                     not all voxel pairs of its brick; the bound assertions
                     check this
===  ==============  =========================================================

Runs
----

The bench has one run for each line. Every run also checks the stream and APB
protocols, both clock-crossing handshakes as far as the ports show them, that no
read is requested for index 4095 and that no brick is read while a lane still
holds it, and the lane's assertions check that no SRAM gets two accesses in a
cycle. ``make bench`` runs them in Verilator, and ``make bench-xsim`` runs every
one of them again in the four-state simulator.

============  ====================================================  ============
run           what it does                                          findings
============  ====================================================  ============
workload      sustained passes with a fabric that never stalls;     DR-01, DR-04
              prints ``FIGURE lane_brick_cycles`` and
              ``FIGURE pass_gap_cycles``
hash          collisions in one bucket chain, a full chain,         DR-09
              the full index pool
repeat        the same block twice in a row and within a list,      DR-14
              a brick still in a lane, an empty list, one block
              alone in four passes, once on each lane
stale         stale pool, ``rst_n`` alone in the middle of every    DR-03
              lane's second brick, new bricks afterwards,
              ``m_breq_flush``
walls         a wall normal to each brick axis; prints cycles a     DR-02
              brick; z-test repeats in one word
geometry      windows that cut bricks, several window origins,      DR-08, DR-13
              bricks across z = 0 and near z_near, near voxels of
              bricks in different lanes on one pixel
stalls        random stalls on every stream, stalls of 16 to 64
              cycles on ``m_model`` and each ``m_brick``, fabric
              latency that varies between requests
core_reset    ``rst_n`` alone after one commit in the middle of     DR-06
              every lane's second brick, and after two commits
              with the lanes idle, ``s_depth`` and ``s_vis``
              offered in the first cycle after the reset; run
              twice, the second time with ``+stalls +seed=1``
apb_reset     ``presetn`` alone in mid-pass, an access in the       DR-06
              first cycle after it, writes refused while a
              commit is pending
commit        a commit request that reaches the core in the         DR-05
              middle of every lane's second brick, one while the
              next window loads and one after it has loaded
idle_reset    reset with every lane idle, then traffic              DR-07
============  ====================================================  ============

The fabric serves a lane's reads and write-backs independently in these runs.
Four more runs repeat ``repeat`` and ``stale`` with each fabric that keeps a
lane's order: ``+ordered_fabric`` takes a write-back's first beat only once the
lane's reads accepted before that beat was offered have been returned whole, and
``+read_priority_fabric`` holds the first beat while any read of the lane is
outstanding. On release 2.4, which requested a read when the brick was
assigned, both fabrics stopped every stream of these cases, and of ``workload``,
``hash`` and ``stalls`` too, with ``no stream moved for 20000 cycles`` (run r90).
The sign-off's bench takes twelve runs at most, so these four stand in
``[[extra_bench]]`` of the sign-off configuration, where they count for coverage
and mutants but not at a release. ``make bench`` and ``make bench-xsim`` run all
sixteen. ``workload`` stays on the default fabric, because ``lane_brick_cycles``
is defined for a fabric that never stalls.

Testbench
---------

The testbench ``cinclodes_tsdf_tb`` works on the design's ports alone. A run
reads the case named by ``+test`` and takes the ``clk`` period from
``+period_ns``. ``pclk`` runs at 5 ns with a phase unrelated to ``clk``, and
both resets are held for at least four edges of their clocks at the start. The
bench changes inputs on the falling edge of their clock and samples every output
a quarter period before the rising edge, so it sees the same beats as the design
on RTL and on netlists.

The player works through ``ops.hex`` in order. An APB master serves the APB
operations and checks ``apb_pslverr`` on every access, and a read expects the
error exactly when its address is not in the register table. STATUS, IRQ_STATUS
and the counters are a snapshot, so a read that a case asks for is retried for
up to 400 accesses before it fails. EXPECT_COUNTS allows no retry once the
snapshot has had time to settle (see "Handshakes at the ports" below). WINDOW
and LIST only queue work for the depth driver and the visible-brick driver,
which send their beats as the design takes them. RESET_CORE and RESET_APB hold
the reset for B cycles of its clock, at least four, and the player goes on when
it ends. RESET_CORE also empties both drivers' queues and ends any beat in
progress. WAIT_PASSES counts the model windows compared since the start of the
case. WAIT_IDLE waits until the fabric has been
at rest for 256 cycles, with no read outstanding, no brick held and no
write-back open. END does the same, checks that no queued work and no expected
model window is left, compares the pool with index.hex and bricks.hex, and
prints the figures and BENCH PASS.

The fabric model holds the 4,096 bricks of 512 voxel words. It returns each
lane's reads on that lane's ``s_brick`` stream in request order, and writes a
brick into the pool when the last beat of its write-back is accepted. While
``m_breq_flush`` is high it cancels every outstanding read, drops the
write-backs that have not ended and keeps ``s_brick_tvalid`` low. In the stalls
run every ready that the bench drives is random, the drivers and the fabric
leave random gaps between beats, and each read waits 1 to 400 cycles. Now and
then ``m_model_tready`` and each ``m_brick_tready`` also stay low for 16 to 64
cycles, which fills the merge buffer and the lanes' output registers. The
plusarg ``+stalls`` gives any run the same stalls, and the second core_reset run
uses it with ``+seed=1``. In every other run the fabric never stalls and a brick's first beat
follows its request by one cycle.

Model windows are compared in order with model.hex. A window that a core reset
cuts is dropped, and every complete window is compared with the next window of
model.hex, so a case lists exactly the passes that complete.

In the first cycle after ``rst_n`` rises the bench offers an ``s_vis`` entry
with the brick bit at 0 and no TLAST. It changes nothing, and the design may
take it only once a pass has started. A RESET_CORE can also offer the first
beat of a window in that cycle (the first reset of the core_reset run does). The
design must then keep ``s_depth_tready`` low until the commit that follows has
been applied. In the first ``pclk`` cycle after ``presetn`` rises the bench
starts a read of ID, which has to wait out the synchronizer.

The bench cannot see when a brick is given to a lane, so it tracks an index as
held from the acceptance of its read request, or from the first beat of its
write-back for a brick that is not read, until the last beat of that write-back
is accepted. Bricks allocated after a core reset start empty and are never read,
so a read of an index without a complete write-back since the last core reset
is an error as well.

=================  ==============================================================
check              rule
=================  ==============================================================
streams            ``m_model``, ``m_breq`` and each ``m_brick`` keep valid and
                   data until the beat is taken
model windows      256 beats with TLAST on beat 255 alone, equal to model.hex
write-backs        128 beats with TLAST on beat 127 alone, ``m_brick_tuser``
                   constant within the packet, never index 4095
reads              never index 4095, never a held index, never an index without
                   a write-back since the core reset, at most four held bricks
                   a lane
core reset         every valid and ready low from the fourth cycle of ``rst_n``
                   low to the second cycle after it rises, ``m_breq_flush``
                   high from the fourth cycle of ``rst_n`` low,
                   ``s_brick_tready`` low while ``m_breq_flush`` is high,
                   ``s_vis_tready`` low for 2,048 cycles after the reset
APB reset          ``apb_pready`` low from the fourth cycle of ``presetn`` low to
                   the second cycle after it rises, and no wait state later
acceptance         a window's first beat only after a commit since the core
                   reset and after the list of every earlier window has ended,
                   an entry only while a loaded window waits for its list,
                   ``s_depth_tready`` low until a commit since the core reset
depth after reset  the first window after a core reset no earlier than two
                   ``pclk`` periods after the commit write completed, the
                   least time in which the acknowledge can cross back and the
                   request fall
busy reset         with CHECK_OPEN, a pass running and a write-back open
                   (a first beat offered or a packet begun and not ended) when
                   ``rst_n`` falls
busy commit        with CHECK_OPEN, the same when the CTRL write completes
interrupt          ``apb_irq`` low while IRQ_ENABLE has been 0 for two cycles,
                   and high when a read of IRQ_STATUS shows an enabled bit
known outputs      no valid, ready or TLAST output, ``m_breq_flush``,
                   ``apb_pready``, ``apb_pslverr`` or ``apb_irq`` unknown once
                   the reset has acted
counts and pool    EXPECT_COUNTS, EXPECT_READS and the pool at END
commit handshake   CTRL.COMMIT, IRQ_STATUS and STATUS around each commit (below)
status snapshot    the age of PASS_COUNT, STATUS and the pass and drop
                   interrupts (below)
watchdog           20,000 cycles without a beat while the player waits, or more
                   cycles than the run's limit
=================  ==============================================================

The rule that no SRAM takes two accesses in a cycle cannot be seen at the
ports, so it is checked by assertions in the lane, which fail any run in which
two requesters meet on one SRAM.

Handshakes at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The commit request and the status snapshot cross between ``pclk`` and ``clk``
by four-phase handshakes (:doc:`plan`, "Clocks, resets and modes"). Their
request, acknowledge and synchronizers are inside the design, and the bench may
not reach in, so it checks the order and the age that the registers show.

Each crossing is two synchronizer flops and the register that acts on their
output, so a level change is acted on at most three periods of the receiving
clock later. The core samples a new snapshot only when request and acknowledge
are both low. A change just after a sample therefore waits one whole round of
four crossings (6 ``pclk`` and 6 ``clk`` periods), and the new sample needs one
more request crossing (3 ``pclk`` periods) to reach the APB side. The counters
move up to 3 ``clk`` cycles after the port event that causes them (the accepted
last beat of a model window, or ``rst_n`` falling). The oldest snapshot that a
read may show is thus

    9 x 5 ns + 9 x 0.7407 ns = 51.7 ns

before the read is decoded. For example, when the last beat of a model window
is accepted at 10,000 ns, a read of PASS_COUNT decoded at 10,052 ns must already
count that pass. With an instrumented copy of the RTL, the longest time from a
counter change in the core to its capture on the APB side was 42 ns over all
eleven runs.

=====================  ========================================================
check                  rule
=====================  ========================================================
commit request         the access right after a CTRL.COMMIT write, decoded one
                       ``pclk`` cycle later, reads CTRL.COMMIT as 1
commit applied         when CTRL.COMMIT first reads 0 again, IRQ_STATUS bit 0
                       is already set, unless it was cleared since the write
commit idle            51.7 ns after that read, STATUS reads configured and
                       no commit pending
pass count age         every read of PASS_COUNT shows a count that the core
                       held within 51.7 ns before the read was decoded; the
                       bench counts the complete model windows since the last
                       core reset
pass done              51.7 ns after each WAIT_PASSES has seen its last window,
                       PASS_COUNT is read, and when no window or list is left
                       queued, STATUS reads no pass running, hash clear done and
                       configured, and IRQ_STATUS bit 1 is set unless cleared
                       since the pass ended
settled counts         when no window or list is left queued and 51.7 ns have
                       passed since the last pass ended, the first read of the
                       three counters at EXPECT_COUNTS must match, with no retry
drop interrupt         when DROP_COUNT has risen since the last settled count,
                       with no clear of IRQ_STATUS bit 2 in between, that bit
                       is set
=====================  ========================================================

After an APB reset the snapshot reads 0 and an event may be lost, so the bench
accepts 0 and expects no interrupt until 51.7 ns and three ``pclk`` cycles after
``presetn`` rises. A commit that an APB reset withdrew is not checked.

Because the bench may not reach inside the design, an assertion of the
four-phase order on ``status_req`` and ``status_ack`` that runs with the bench
would have to be written in the RTL. Such an assertion cannot catch a mutant
there, because the mutants check applies each mutant to the RTL as Yosys reads
it, without assertions. The status check below is a separate testbench that
does reach in, and the mutants check does not run it. The port checks above are
therefore the only form of this rule that the mutants check can see.

The status check (``make status-check``) checks that ``status_data`` does not
change from the rise of the core's ``status_req`` until the core has seen the
acknowledge, and in particular not while the APB side's synchronized request is
high and its acknowledge low, when it may capture. This must hold through a core
reset too. Its testbench ``status_tb`` (``tests/status/``) instantiates the
whole block with every stream idle, drives only APB and the resets, and reads
the handshake inside ``u_frame`` and ``u_apb``. Before each reset a commit has
been applied and the hash clear has finished, so the snapshot differs from its
reset value. We then
assert ``rst_n`` alone, for 4 to 7 edges, on one of the first 64 falling edges
of ``clk`` after a rise of ``status_req``, a later one at each reset. That covers
more than one round of the handshake (at most 34.4 ns, or 47 cycles). The sweep
is made eight times, with ``pclk`` shifted by 1.3 ns between sweeps. It is
followed by 32 APB resets (``presetn`` alone, for 4 to 6 edges) on every second
of those edges and by 16 resets of both domains on every fourth. The rules are
sampled just before every edge of either clock.

================  ===========================================================
rule              check
================  ===========================================================
capture window    ``status_data`` stays unchanged while ``u_apb`` sees its
                  synchronized request high and its acknowledge low
held request      ``status_data`` stays unchanged from each rise of
                  ``u_frame.status_req`` until ``u_frame`` sees the
                  acknowledge high, through a core reset too
restart           once both synchronized resets are low, ``status_req`` rises
                  and ``u_apb`` captures within 98.9 ns
readback          STATUS, PASS_COUNT, DROP_COUNT and ALLOC_COUNT, read after
                  the restart, each show the snapshot held before the reset
                  or the reset values
interrupt         IRQ_STATUS bits 1 and 2 never set, since no pass runs and
                  nothing is dropped
sweep             core resets fell in each of the four phases of the handshake
                  and in the capture window
================  ===========================================================

A reset can end anywhere in a round, so the next rise comes within one round
and its capture within three ``pclk`` periods more (49.4 ns). The restart bound
is twice that. The phase of a reset is taken from the core's request and the
APB side's acknowledge at the first edge at which the reset reaches the logic
of its own side. The four phases are request (request high, acknowledge low),
acknowledge (both high), release (request low, acknowledge high) and idle (both
low). The restart, readback, interrupt and sweep rules were each seen to fail
once on a scratch copy of the RTL or the testbench: a core request that never
rises again after a reset of a configured core, a snapshot with PASS_COUNT
bit 0 inverted, a drop event at every capture, and a sweep of 8 cycles.

``tests/faults/status_release24.sh`` copies the RTL to
``build/status_release24/``, applies the release 2.4 versions of
``tsdf_frame_ctrl.sv`` and ``tsdf_apb_regs.sv`` from a patch, and runs the same
testbench on the copy. It passes only when the run fails on the capture window
rule, so a build error or a time-out fails it. Both run in the landing checks,
and ``make status-check-xsim`` runs the testbench again in the four-state
simulator. On the release 2.4 RTL the check fails on the capture window rule,
in both simulators (run r91).

The power-up check (``make powerup-check``, ``tests/status/powerup_tb.sv``)
holds both resets, gives the APB side's commit request flop the value 1 that it
may hold at power-up, releases ``rst_n`` after 4 to 18 ``clk`` cycles and
``presetn`` 6 ``pclk`` cycles later, as the bench's start-up does, in 8 rounds,
and fails if the core takes a commit (``commit_take``) that software never asked
for; a last commit through CTRL must be taken once.
``tests/faults/powerup_release24.sh`` runs it on the top level without the
core's synchronizer of ``presetn`` and passes only when the check fails on a
commit without a request. Both run in the landing checks and in ``make
signoff``. On release 2.4's RTL and on that top level the core takes 7 commits
without a request (run r109).

Figures
~~~~~~~

=================  ==============================================================
figure             definition
=================  ==============================================================
lane_brick_cycles  For each lane and pass, the ends of the lane's write-backs
                   (the last ``m_brick`` beat accepted) between the first entry
                   the pass accepts and the first beat of its model window are
                   taken, the first two are left out because they may belong to
                   the previous pass or to the filling pipeline, and the
                   intervals between the others are averaged over every lane and
                   pass of the workload run, rounded to a cycle.
pass_gap_cycles    Cycles from the first beat of a pass's model window, the first
                   sign at the ports that its fusion has ended, to the first
                   entry that the next pass accepts. The workload run prints the
                   largest gap over the passes whose next window and list were
                   queued before that beat.
wall_i_cycles      lane_brick_cycles of the first pass of the walls run, whose
                   wall is normal to i. wall_j_cycles and wall_k_cycles are the
                   second and third passes, normal to j and k.
=================  ==============================================================

Every figure must rest on steady intervals of every lane. A lane's intervals in
a pass start at its third write-back end, so a lane needs four bricks of the
pass before one interval counts. The bench fails a figure for which any lane
measures fewer than four intervals (``LANE_INTERVALS``) in any of its passes,
and the log gives each lane's count, for example::

    lane_brick_cycles is the mean of 110 intervals, by lane 27 28 29 26, at least 5 a lane in each pass

At four lanes the release 1.1 cases left the walls short. A wall listed 26
bricks in random order, six or seven a lane, and a lane's last write-back ends
after the model window has begun, so each lane measured two or three intervals a
wall, and the shuffled list left it to chance whether they ended at bricks of
the wall's near layer. With the check above, the release 1.1 walls case fails (``wall_i_cycles: lane 0 has 2 steady intervals in pass 0,
fewer than 4``). The generator was changed in two places, and the cases were
written again with ``make cases-update``:

- Each wall lists 40 bricks: 12 without near voxels, then the 16 bricks that
  hold the wall's near layer, then 12 more without. Lanes take bricks in turn,
  so the 12 lead bricks fill the first three places of the four lanes, and each
  lane's four near bricks end measured intervals.
- Each workload pass lists nine bricks of the truncation band instead of three,
  44, 45, 40 and 37 bricks in the four passes, so every lane gets nine or more
  in each pass. Eight was tried first, and a chain filled up and dropped an
  entry in the last pass, so nine was kept.

Steady intervals that each lane measures at four lanes:

=================  ============================  ============================
figure             release 1.1 cases             these cases
=================  ============================  ============================
lane_brick_cycles  4 to 7 a lane and pass,       5 to 9 a lane and pass,
                   20, 22, 23, 23 in all (88)    27, 28, 29, 26 in all (110)
wall_i_cycles      2 or 3 a lane (11)            6 a lane (24)
wall_j_cycles      2 or 3 a lane (10)            6 a lane (24)
wall_k_cycles      2 or 3 a lane (11)            6 a lane (24)
=================  ============================  ============================

To see the check fail on the present cases, lower the wall list in
``case_walls`` to ``wall_blocks(&best, 8, 8, 2, ...)``, which gives 26 bricks a
wall, and run ``make cases-update bench``. The walls run then stops with
``BENCH FAIL wall_i_cycles: lane 0 has 2 steady intervals in pass 0, fewer
than 4``. Restore the line and write the cases again.

Workload at four lanes
~~~~~~~~~~~~~~~~~~~~~~

With the longer workload the release RTL misses the figure: ``lane_brick_cycles``
is 517 at four lanes, 523 at two and 520 at three. The run stays in and fails
until the lane is fixed. One lane in one pass shows a single interval of 1,026
cycles among intervals of 512, because its read-out ran one slot late. In the
slot table (:doc:`plan`, section "Brick buffers and the SRAM schedule") the
read-out of brick k - 2 ends in cycles 0 and 2 of brick k's issue, and the fuse
reads of brick k take every even slot of that buffer from cycle 4 on. The
read-out thus has no slack at its end. When the read-out of a brick starts one
slot early, it meets the last fuse read of its own brick, which the read-out
must give way to, and then waits one more slot for the port register, so it
ends one slot late. Its last word then waits behind every fuse read of brick
k + 2, and the write-back of the brick between them is held for a whole brick.
The release 1.1 workload did not line the bricks up this way, at two lanes or
at four.

A copy of the RTL in which a brick's first issue also waits until the read-out
of brick k - 2 has reached word 254 passes every run at two, three and four
lanes with every figure at 512. In the workload at four lanes two intervals then
take 516 cycles, the mean is 512.07, and the lanes measure 27, 29, 29 and 28
intervals (6 to 9 a lane and pass).

Close-range k-plane
~~~~~~~~~~~~~~~~~~~

The z-test pops one request every other cycle, or two when the one behind the
head lies on another pixel of the same model word (:doc:`plan`, section
"Reservation and queue depth"). A plane normal to k sends the 64 near voxels of
a brick in a row, one a cycle, and when no request shares a word with the one
before it the queue fills and holds the issue. A plane seen so close that a
voxel covers four pixels of a row does this, but a brick is then as wide as the
window, and a window holds at most four bricks whose whole layer falls in it.
A figure needs four measured intervals from every lane in each pass.

The kplane case gives the same requests at one voxel a pixel. The camera faces
a plane normal to k from 4 m, as in the walls run, but turned a quarter, so
that i runs down the image columns and the eight voxels of a row of the layer
fall on eight image rows and so in eight words. Every window then holds 16
bricks whose 64 requests change word at every step, which the generator checks.
Four windows of one frame are queued back to back. Each lists bricks without
near voxels first (12 in the first pass, 8 in the later ones, where the last
brick of the pass before takes the first place), then the 16 full layers and 4
more bricks without, so that every interval that the bench measures ends at a
near brick. The walls run keeps 512 because its k wall has i along the image
rows, so the requests pair.

``make bench-kplane`` writes the case into ``build/model/kplane/`` and plays it
twice from that folder on the bench of ``make bench``. The first run, named
kplane, must pass every check of the bench. The second names the case workload,
the one run for which the bench prints ``lane_brick_cycles``, and in that run
the bench also fails a figure above 512. The target accepts that one failure,
after the FIGURE line, and prints the figure, so it passes whenever the first
run passes. Both runs take about a second, and the target is a step of the
landing checks.

=================  ===========================================  ============
figure             kplane, RTL of release 2.0                   cycle model
=================  ===========================================  ============
lane_brick_cycles  550, from 64 intervals (4 a lane and pass)   about 550
=================  ===========================================  ============

A scratch copy of the bench that logged every write-back end and every brick's
issue showed each of the 64 intervals at 550 cycles, and each brick with a full
layer issued in 548 cycles against 510 for a brick without near voxels.

Core reset with stalls
~~~~~~~~~~~~~~~~~~~~~~

Run with ``+stalls``, the release 1.1 core_reset case failed at END: index 25
held zeros, and the model expected the fused brick. The second core reset of the
case follows the commit that comes after the pass of the second window. A pass
is done once its model window has been sent, and its last write-backs may run on
during and after the merge (:doc:`plan`, section "Frames, passes and windows").
A commit does not wait for them, and a core reset makes the fabric drop every
write-back whose last beat it has not seen (:doc:`plan`, section "Clocks, resets
and modes"). With stalls, lane 3 had sent 43 beats of index 25 when the reset
came, and the fabric dropped the packet as it must. The design was right, and
the case expected a write-back that its script never waited for. The generator
now waits for the fabric to rest (WAIT_IDLE) after that pass and before the
second commit, so the expected pool holds with or without stalls and the time
from the commit to the reset is unchanged. The case is run twice, the second
time with ``+stalls +seed=1``, and it passed with seeds 1 to 10. Its first core
reset now cuts a pass in the middle of every lane's second brick (below), so the
stalls run also resets the core with write-backs open, in a pass that reads
every brick.
With the checks of that reset the case passed with seeds 1 to 16.

Resets and commits among bricks in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes the release 1.1 cases no longer placed their resets and commits
where the runs table says. A probe bound into each lane's schedule in a scratch
build logged the voxel pairs issued of the brick at the issue when the core
reset began and when a commit request reached the core.

===========================  ==============================  ==============================
event                        release 1.1 cases               these cases
===========================  ==============================  ==============================
stale, core reset            0 pairs in every lane, the      113, 148, 136 and 125 pairs,
                             bricks still streaming in; no   write-backs open
                             write-back open
commit, first request        0 in every lane, the hash       108, 143, 131 and 120 pairs
                             clear still running
core_reset, first reset      256 in every lane, after the    124, 113, 147 and 136 pairs
                             pass
the same with stalls         256 in every lane               12, 95, 121 and 109 pairs
===========================  ==============================  ==============================

The stale case reset the core 700 cycles after its list was queued, and the
window takes 256 of them to load. A brick's first issue waits for 248 of its
words, one every other cycle, so no lane had started. The commit case wrote
CTRL right after its list, while the hash clear after reset still held
``s_vis``. No run offered ``s_depth`` in the first cycle after ``rst_n``, and
no run reset the core with a write-back open under stalls.

The generator now places these resets and the first commit from the lane
count and the lane's timing. It waits (WAIT_ENTRY) until the first entry of the
list has been accepted, and then for

    531 + 512 + 256 + 3 x 23 / 2 = 1,333 cycles

The first term is the first issue of lane 0's brick, 2 x (256 - 8) cycles of
stream-in and about 35 of lookup, origin and first beat. The dispatcher hands
lane n its first brick 23n cycles after lane 0's, and a lane then issues a brick
every 512 cycles, so the wait falls in the middle of every lane's second brick,
with the first brick's write-back open. The commit is written 17 cycles earlier,
which is the time its write and synchronizer take. The generator checks that the
same wait leaves at least a quarter brick (128 cycles) either way for every lane
at two, three and four lanes, and it stops when a list has fewer than two bricks
a lane. The stale, commit and both core_reset runs also passed with the bench
built at two and three lanes, which ``make bench-lanes`` does not play.

The reset and the commit each ask for both checks in argument A. CHECK_OPEN is
checked by the bench at the ports, so it also runs in the sign-off bench.
CHECK_LANES needs the lane's issue count, so the bound assertions
``reset_mid_brick`` and ``commit_mid_brick`` check it (see "Bound assertions").
Each new check was seen to fail on an altered copy of the cases, played from a
scratch folder with the bench of ``make bench``, or on an altered copy of the
RTL or of the bound assertions.

====================  ============================================  ==============================================
check                 bad input                                     first failure
====================  ============================================  ==============================================
busy reset            stale, the WAIT_ENTRY and its wait replaced   ``the core reset came with no write-back
                      by WAIT_CYCLES 700 (the release placement)    open`` (cycle 10,361)
busy reset            stale, the reset right after the list         ``the core reset came with no pass running``
reset_mid_brick       stale with the release placement, A = 2       ``the core reset found 0 of 256 voxel pairs
                                                                    issued (brick at the issue 1)``, each lane,
                                                                    in both simulators
reset_mid_brick       the reset input of the bind tied to 0         ``no core reset reached the lane while the
                                                                    check was due``
busy commit           commit, the commit right after the list,      ``the commit came with no pass running``
                      A = 1
busy commit           commit, 300 cycles after the first entry,     ``the commit came with no write-back open``
                      A = 1
commit_mid_brick      commit, the commit right after the list,      ``the commit request found 0 of 256 voxel
                      A = 2                                         pairs issued (brick at the issue 0)``, each
                                                                    lane, in both simulators
commit_mid_brick      a plain commit, then the checked one 100      ``no commit request reached the core while
                      cycles later while the first is pending       the check was due``
``s_depth_tready``    RTL with ``configured`` dropped from          ``s_depth_tready is high with no commit since
                      ``depth_allow_first``                         the core reset`` (cycle 22, every run)
depth after reset     RTL that lets a window in on the commit       ``s_depth took a window 3.6 ns after the
                      request, before the handshake has ended       commit was written, too early to be applied``
                                                                    (core_reset)
====================  ============================================  ==============================================

With the release 1.1 cases, whose windows were all queued after the commit
had been applied, the last RTL copy failed core_reset only at the watchdog
(cycle 31,619, waiting for a commit) and the commit run on a model window.

Mutant 4 of the first four-lane draw holds lane 3's ``fusing`` at 0, and the
lane reports idle while its brick waits for its stream-in. A pass can then end
before that brick is fused, but only if it is the pass's last brick and every
other lane is idle. The repeat run now ends with four passes that each list one
block, the one with the most near voxels in the window (53). Each entry waits
for the write-back of the pass before, is then read on the next lane in round
robin with every other lane idle, and waits about 500 cycles for its stream-in.
A copy of the RTL with ``fusing`` held at 0 in one lane (built outside
``rtl/``) fails the repeat run for each lane, with every near voxel of the
block missing from the model window.

====  ==============================  ===========================================
lane  runs that fail, release 1.1     runs that fail, these cases
====  ==============================  ===========================================
0     none                            repeat (model window 7)
1     core_reset with stalls          repeat (model window 4), core_reset with
                                      stalls
2     core_reset with stalls          repeat (model window 5)
3     core_reset with stalls (model   repeat (model window 6, 53 pixels),
      window 2, 26 pixels)            core_reset with stalls
====  ==============================  ===========================================

In the sign-off mutants check the same mutant is now caught by the repeat run.

The catch rests on the round-robin lane choice of :doc:`plan` (section "Lanes
and the in-flight rule"). A design that gave each of these entries to the same
lane would still pass, and the four passes would then test only that lane.

The changes add about 9,700 simulated cycles: 6,000 to repeat, 900 to stale
and 1,600 to core_reset (1,250 with stalls). The commit run keeps its length.
``make bench`` then took 7.5 s and the sign-off bench 7.3 s of simulation.
``make bench-xsim`` took 35.9 s against 34.3 s before, and 41.3 s on a more
heavily loaded machine, most of it in compiling each run.

Lane counts
~~~~~~~~~~~

``make bench-lanes`` builds the block and the bench at two and three lanes and
plays the workload at each. The bench may not override the design's parameters
(sign-off's design check refuses it), so each build takes a copy of the package
with its own ``LANES``, which sets the block and the testbench alike.
``scripts/bench_lanes.sh`` fails a lane count whose run fails, or whose interval
line does not show exactly that many lanes. Both builds and runs take about
25 s. With ``BENCH_PLUSARGS=+cycle_limit=5000`` both runs stop at the watchdog
and the target fails.

Bound assertions
----------------

Some rules that the design relies on hold between its units and never show at
the ports. ``tb/tsdf_tb_assertions.sv`` binds a small checker into each unit
that holds one, and a bind covers every instance, so all four lanes are
checked. ``make bench`` and ``make bench-xsim`` compile the file with the
testbench, and a failed assertion fails the run in both simulators. The
sign-off bench is built from the bench files of ``design.json``, which leave
the file out, because the sign-off rules count a ``bind`` as reaching inside
the design. The mutants check does not see these assertions either.

The equivalence check takes the reference's unknown value at a read past the
end of an array as don't care. Four reads in the RTL have an index with more
codes than the array has entries: the head of the lane's assignment queue (3
entries, 2-bit pointer), the two banks of the z-test queue (10 rows each, 4-bit
row) and the configuration words on the APB side (19 words, 5-bit index). No
other read in the RTL can pass the end of its array. The indices that can pass
the end of an array elsewhere are write addresses (the transform's result index
into its 19 words, and ``acc_axis`` into ``ku_high`` and ``kv_high``), and a
write past the end is dropped. The first four assertions hold each of the four
reads in range whenever its result is used, the next five hold couplings
between units that no check covered before, and the last two check that a case
placed its reset or commit among bricks in flight.

==================  ==============================================================
assertion           rule
==================  ==============================================================
lane_queue_index    the assignment queue's read pointer is below 3 while
                    ``head_valid`` is high
ztest_bank0_index   the row of bank 0 is below 10 when a pop reads it (bank 0
                    at the head, or two entries queued that may pair)
ztest_bank1_index   the same for bank 1
apb_cfg_index       the configuration index is below 19 when a read decoded to
                    a configuration word is answered
ztest_exit_delay    ``voxel_exit`` is high in exactly the cycles ``EXIT_DELAY``
                    and ``EXIT_DELAY`` + 1 after an ``issue_pair``
merge_read_order    every merge read in a lane is for the word after the
                    previous read, starting from word 0 after reset
origin_frame_valid  the brick origin unit accepts and works on a brick only from
                    ``cfg_load`` to the next ``commit_take``
lane_frame_steady   ``cfg_load`` reaches a lane only while the lane holds no
                    brick: none queued, none fusing, no voxel between its issue
                    and the end of its z-test, no fused word being written
lane_frame_loaded   a lane starts a brick only after a ``cfg_load`` since reset
reset_mid_brick     with CHECK_LANES, every lane has issued 1 to 255 voxel pairs
                    of the brick at its issue in the first cycle of the core
                    reset
commit_mid_brick    with CHECK_LANES, the same when the commit request reaches
                    the core
==================  ==============================================================

The last two are bound into every lane's schedule and read the bench's due
flags by their hierarchical names, because the bench itself may only use the
ports. They run on the ungated core clock, since a lane's clock may be off when
the request arrives. The bench raises a flag just before the reset or the CTRL
write and lowers it once the reset has ended or CTRL.COMMIT reads 0 again, and
at END. A lane that saw no reset or no request while its flag was high fails
when the flag falls, so a check that could not run never passes.

The z-test reserves queue room for a voxel pair at its issue and counts the
entries queued at that time as popped before the pair can push. That count
comes from ``EXIT_DELAY``, which is the projection's 5 cycles, the lane's 3
depth read cycles and the update's 7. The even voxel of a pair thus leaves the
update 15 cycles after the issue and the odd one 16. An earlier exit could push
into a full queue, and a later one only wastes room, but the assertion asks for
the exact cycles so that a change on either side shows.

A lane's sweep of its model window to far starts when the merge reads word
255, and a word at or above the sweep pointer then reads as far (:doc:`plan`,
"Far values after the merge"). That is right only when the merge has read
every other word before word 255, so ``merge_read_order`` checks each read's
address against the read before it.

The transform's word registers drive the frame and the brick origin unit. They
hold the frame from ``cfg_load`` until the next ``commit_take`` loads new
words. The origin unit reads its steps and offsets there for every brick, and
the lanes copy the frame at ``cfg_load`` and fuse with their copies, so a lane
must take the copy while it is idle and must have one before its first brick.

Each assertion has a planted fault, one ``sed`` substitution on a copy of
``rtl/``. ``tests/faults/bench_assertions.sh`` builds the bench from the copy,
plays one run in both simulators, and counts the fault as caught only when the
first failure that each simulator prints is the named assertion. The nine
faults take 2 to 3 minutes, and the script is a step of the landing checks.
``reset_mid_brick`` and ``commit_mid_brick`` check the cases rather than the
design, so this script plants no fault for them, and their bad inputs are
altered cases (below).

==================  ==========================================================  ==========
assertion           planted fault                                               run
==================  ==========================================================  ==========
lane_queue_index    the read pointer wraps after entry 3 instead of entry 2     workload
ztest_bank0_index   ``read_row0`` counts on past row 9                          workload
ztest_bank1_index   ``read_row1`` counts on past row 9                          workload
apb_cfg_index       a read takes the index one lower, so word 0 reads 31        apb_reset
ztest_exit_delay    ``update_in_valid`` takes ``depth_valid``, one depth        workload
                    cycle early
merge_read_order    the merge reads from word 255 down                          workload
origin_frame_valid  a commit is taken while a pass runs                         apb_reset
lane_frame_steady   ``cfg_load`` also pulses after every brick assignment       workload
lane_frame_loaded   ``head_valid`` is tied high                                 idle_reset
==================  ==========================================================  ==========

``tests/faults/mid_brick_cases.sh`` copies the core_reset, stale and commit
cases into ``build/mid_brick_cases/`` and moves the checked reset or commit to
the cycle in which the list's first entry has been accepted, by setting the
wait before it to 0. No lane has begun a brick of the list by then. Argument A
keeps CHECK_LANES alone, because the bench's CHECK_OPEN would otherwise fail
first on a reset that finds no write-back open. Each copy is played on the
bench of ``make bench`` from a folder of its own, since the bench reads
``tests/cases/NAME`` under its working folder, and the fault counts as caught
only when the first failure is the named assertion. The three take about 2 s
once the bench is built. They run in Verilator only, and the script is a step
of the landing checks.

================  ============  ================================================
assertion         altered case  first failure (lane 0)
================  ============  ================================================
reset_mid_brick   core_reset    ``the core reset found 256 of 256 voxel pairs
                                issued (brick at the issue 0)``
reset_mid_brick   stale         the same
commit_mid_brick  commit        ``the commit request found 0 of 256 voxel pairs
                                issued (brick at the issue 0)``
================  ============  ================================================

With the wait and argument A left as they are, every copy passes and the
script fails all three. With the wait at 0 and CHECK_OPEN kept, the two resets
fail first on ``the core reset came with no write-back open``.

Mutants
-------

The mutants check applies one mutant at a time to the RTL and counts it as
caught when some run fails or hangs. Four survivors of earlier draws were
studied with mutated copies of the RTL, built and run outside the repository.
For each, every output was compared with the clean RTL in every ``clk`` cycle of
the eleven runs, data outputs only where their valid is high and ``apb_prdata``
only while a read's access phase is on the bus.

In release 2.4's RTL, ``status_ack`` held at 0 in the set term of the core's
status request made the
request rise again one cycle after it fell. The APB side mostly misses the short
low, keeps its acknowledge high and leaves the snapshot stale, in the
instrumented copy for up to 724 ns.
The commit idle check fails in every run (STATUS reads 0000 67.5 ns after
CTRL.COMMIT reads 0), and with that check removed the pass count age fails in
seven of the eleven runs.

``pair_valid`` held at 1 as the write condition of the merge buffer writes a
slot in cycles without a result. That slot is free unless the buffer is full,
and when it is full it is the oldest waiting word, so the mutant needs a model
stream that stalls for more than 16 cycles. The long ``m_model`` stalls of the
stalls run now make it fail with seeds 1 to 5.

On the RTL of release 2.1, with the SRAM clock gates, the mutants check caught
30 of 30 and 19 of 20, mutant 97 surviving again, and set aside mutants 19 and
23 by rule (run r41). A gate held open changes no data and only the power, so no bench run
can catch it; the sign-off's power goal would.

At four lanes the mutants check needs every run to pass, and with the release
RTL the workload run fails (see "Workload at four lanes" above), so it was run
on a copy with that fix. It caught all 30 mutants drawn over all modules and 19
of the 20 in control logic, 23 more having been set aside by rule and redrawn.
The first draw on these cases left three survivors:

- Mutant 3 inverts bit 10 of lane 3's pixel 0 where the merge compares lanes 2
  and 3. Lanes 2 and 3 exist only at four lanes, and in no run did two lanes
  z-test one pixel at different depths, so the comparison never chose anything.
  A pass was added to the geometry run: a tilted wall four metres away, seen
  obliquely with voxels of 4 mm (about half a pixel), with all 98 of its near
  bricks listed. Near voxels of neighbouring bricks then meet on 370 pixels at
  different depths, and the run fails on the mutant (model window 7 differs in
  2 pixels).
- Mutant 4 holds lane 3's ``fusing`` at 0, so that lane reports idle while its
  last brick still waits for its stream-in, and a pass can end before that brick
  is fused. The core_reset case with stalls fails on it with 15 of the seeds 1
  to 16, but not with the default seed, so that run was given ``+seed=1``. The
  repeat run now fails on it without stalls, and on the same mutant in any
  other lane (see "Resets and commits among bricks in flight").
- Mutant 97 is mutant 94 of release 1.1 in lane 1, ``compare_take0`` loaded in
  cycles without ``data_valid``. ``make formal-mutant94`` still proves it
  equivalent (49 s).

On the release 1.1 RTL the mutants check caught all 30 mutants drawn over all
modules and 19 of the 20 in control logic (run r23). The draw follows the RTL,
so it differs from release 1.0's. The one survivor is mutant 94, which inverts
the condition under which the z-test's ``compare_take0`` is loaded, so that it
is loaded in every cycle without ``data_valid`` and held in the data slot.
Requests are popped only in odd cycles, so the read registers hold each request
for two cycles, and in the cycle before the data slot ``read_take0`` already
holds the value that the design loads in the data slot. ``compare_take0`` is
read only in the compare slot, which follows the data slot. The mutant therefore
loads the same value a cycle early, and no test can tell it from the design.
``make formal-mutant94`` proves it equivalent (see below the survivors of
release 1.0).

With the release 1.0 RTL the mutants check caught 29 of the 30 mutants drawn over
all modules and 19 of the 20 in control logic. Two survivors remained, and no
port test that the specification supports could tell them from the design:

- ``test_mode`` inverted at the test enable of lane 1's clock gate holds that
  gate open. Outputs do differ. The lane's slot phase toggles in every cycle in
  which the lane is clocked, so with the gate open lane 1 starts its first
  write-back one cycle earlier (in the workload run, at 2,302 ns instead of
  2,303 ns) and its later beats shift against lane 0's. Ten runs differ, the
  stalls run does not. The specification gives a lane's slot schedule relative
  to its own slots and a rate of one brick in 512 cycles, not a latency at the
  ports, and the design's own latency depends on how many cycles the gate was
  closed, so no fixed latency can be checked. Otherwise the mutant costs
  power. The activity of lane 1's gated clock in the power check, or a probe on
  that clock in a netlist simulation, would see it.
- The access term dropped from the APB decode (``apb_penable & apb_pready``
  held at 0) decodes a transfer again at its completing edge. An APB master
  keeps the address, direction and write data stable through the access phase,
  so the second decode gives the same response, and it reaches the response
  registers only at the edge at which the master has already sampled them. The
  write enables that it sets act only together with the access, which has ended
  by the next cycle. The only difference at the ports is ``apb_prdata`` in the
  half cycle after a read completes (a CTRL read whose pending bit falls during
  the access shows 0 there instead of 1), which APB leaves undefined. Four runs
  show such a difference.

``make formal-mutant94`` proves survivor 94 of release 1.1 equivalent. It
builds the mutant from ``tsdf_lane_ztest.sv`` and proves by k-induction in
SymbiYosys that every output of the two copies is equal in every cycle. The
proof assumes that both copies power up in the same state (including the
undefined word that a bank returns for a row above 9), that reset is
asserted in the first cycle (it may come again at any time) and that
``phase_odd`` toggles at every edge without reset. The queue, reservation and
merge inputs are free, so the lane's issue and push rules are not assumed, and
the z-test's own assertions, which need those rules, are left out. One free
read-data input serves both copies, because their SRAM control outputs are
asserted equal in every cycle. The induction closes at a depth of 8 cycles with
invariants that equate every other register of the two copies and tie
``read_valid`` and ``data_valid`` to the slot phase. Three runs of the proof
took 45 to 55 s.

The same target fails on a mutant that loads the inverted ``read_take0`` under
``data_valid``
(``make formal-mutant94 ZTEST_TAKE0_IF=data_valid ZTEST_TAKE0_VALUE='!read_take0'``).
Its counterexample is five cycles long (reset, push, pop, read, data) and was
found in 9 s. It ends at an invariant, because a wrong ``compare_take0`` reaches
the ports only through ``ram_wdata``, which reads all ones until the sweep after
reset has written all 256 words. With that invariant removed, the equality of
``compare_take0`` in the compare slot fails one cycle later. A bounded search
for the difference at the ports, with the invariants removed, had reached 20
cycles when it was stopped after 20 minutes.

Unit tests
----------

``make unit`` runs single RTL units in Verilator under a C++ harness. The
arithmetic pipelines and the transform are compared with the C model
(:doc:`model`), and ``make unit-merge`` tests the model window merge.

The merge test runs ``tsdf_merge`` alone, built with two lanes and with four.
The harness plays the lanes, answering every model read three cycles later from
a random window per lane, and clocks the unit only when its clock gate would
open. ``m_model_tready`` either never stalls, stalls at random in 30% or 80%
of cycles, or is mostly high with two stalls of 100 to 300 cycles. A complete
window must be 256 beats in word order, each the per-pixel minimum over the
lanes, with TLAST on beat 255 alone, and with no stalls it must send one beat a
cycle. A core reset cuts about 30% of the windows (2,410 of 8,000 in the
two-lane run of ``make unit``) after a random number of beats from 0 to 255,
often with ``m_model_tready`` low and the buffer full. The reset lasts three
cycles, because ``rst_n`` held over four edges can lose the first one in the
synchronizer. From the first reset edge until the next ``merge_start``,
``m_model_tvalid``, ``m_model_tlast``, ``mrg_read`` and ``merge_busy`` must stay
low, and the window after the reset must be complete. The merge has no
assertions of its own. Runs with seeds 1 to 8 and 10,000 windows passed with
both lane counts. The test was also built against a copy of ``tsdf_merge.sv``
whose beat counter ``pop_count`` is not reset, and it fails with both lane
counts. When every register starts at zero (two lanes, seed 1), the first
failure is in the window after the first cut, which ends with TLAST on beat 169.

Netlist checks
--------------

``make scan-sim`` simulates the placed netlist in the four-state simulator,
with the kit's cell models and their specify blocks off, and every flop starts
unknown. A trace of the netlist first holds every chain to
``scan_chains.txt``: order, inversion parity, clock and scan enable. With
``test_mode`` and ``scan_en`` high and both clocks at 10 ns, every chain then
shifts alternating bits, a walking one, a walking zero and random data, and each
bit must leave ``scan_out`` after exactly the chain's length with the expected
inversion. The shift-exit case (DR-07) shifts random data, leaves shift mode,
holds both resets for four edges and checks that every control output is known
and at its reset value. A copy of the netlist with chain 5 cut after 100 flops
fails both the trace and the simulation, one with lane 1's clock gate enable tied
low fails the shift exit, and a chain list with two neighbouring flops of chain
3 swapped fails the trace. The simulation reads only the chains' lengths and
parities, so the trace alone checks the order.

Between the shift and the shift exit the bench captures once. With the chains
loaded, ``scan_en`` falls for one edge of each clock while ``test_mode`` holds
every clock gate open, and the bench reads every flop's D pin just before its
clock's edge. The chains are then shifted out, and each flop's bit must leave
``scan_out`` as its D inverted, and inverted once more for every flop it passes.
A flop whose D was unknown, such as one behind an SRAM output, is counted apart,
and the capture fails unless nine in ten flops were checked. The spare
flip-flops whose every input is on their group's tie net are outside the chains
and counted apart, and a spare flip-flop in a chain is traced like any flop.

``make scan-sim-eco ECO_NAME=NAME`` runs the same trace and simulation on the
routed netlist of a metal-only ECO with the chain list that the stage wrote, and
each trial runs it (``scripts/trial_eco.sh``). The clock's chains may then
differ in length by one flop more for each spare flip-flop in them.
``tests/faults/scan_faults.sh`` plants two faults in a copy of an ECO's netlist
and expects both to fail: a link that skips the first spare flip-flop of the
chain list (the trace and the shift fail), and a chain whose scan enables are
tied high (the trace and the capture fail). It also runs the ECO's netlist with
the base layout's chain list, as a tester that kept the base list would, and
expects the trace and the shift to fail. CI runs it on the lane trial. Neither
trial claims a flip-flop in ``pclk``, so ``tests/faults/scan_pclk.sh`` takes a
change file of its own through the stage and the simulation, with a copy of
``snap_valid`` stitched into chain 16.

The views stage traces the chain list against the routed netlist before it
hands the list off (``run_scan.py --trace-only``), because the list is written
at placement.

``make equivalence`` proves the synthesized and the routed netlists equal to
the RTL, with ``scan_en`` and ``test_mode`` held at 0. It leaves the crossings
between the clocks, the test logic and the inside of the SRAMs unproven; the
bench and the scan simulation cover those.
