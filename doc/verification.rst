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
0x03    COMMIT          write CTRL = 1 and go on
0x04    WAIT_COMMIT     poll CTRL until bit 0 reads 0
0x10    WINDOW          queue window number B of depth.hex with origin C
                        (u0 in bits 15:0, v0 in 31:16) for the depth driver
0x11    LIST            queue C entries of vis.hex from entry B for the
                        visible-brick driver, TLAST on the last
0x20    WAIT_PASSES     wait until B model windows have been received
0x21    WAIT_IDLE       wait until every write-back has ended and no read is
                        outstanding
0x22    WAIT_CYCLES     wait B ``clk`` cycles
0x30    RESET_CORE      assert ``rst_n`` for B cycles; the depth and
                        visible-brick drivers drop what they have queued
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

Runs
----

The bench has one run for each line. Every run also checks the stream and APB
protocols, that no read is requested for index 4095 and that no brick is read
while a lane still holds it, and the lane's assertions check that no SRAM gets
two accesses in a cycle.

============  ===================================================  ============
run           what it does                                        findings
============  ===================================================  ============
workload      sustained passes with a fabric that never stalls;    DR-01, DR-04
              prints ``FIGURE lane_brick_cycles`` and
              ``FIGURE pass_gap_cycles``
hash          collisions in one bucket chain, a full chain,         DR-09
              the full index pool
repeat        the same block twice in a row and within a list,
              a brick still in a lane, an empty list
stale         stale pool, ``rst_n`` alone in mid-traffic, new       DR-03
              bricks afterwards, ``m_breq_flush``
walls         a wall normal to each brick axis; prints cycles a     DR-02
              brick; z-test repeats in one word
geometry      windows that cut bricks, several window origins,      DR-08, DR-13
              bricks across z = 0 and near z_near
stalls        random stalls on every stream, fabric latency that
              varies between requests
core_reset    ``rst_n`` alone after one and after two commits,      DR-06
              an access in the first cycle after the reset
apb_reset     ``presetn`` alone in mid-pass, an access in the       DR-06
              first cycle after it, writes refused while a
              commit is pending
commit        a commit while every lane is mid-brick, and one       DR-05
              while a window is already loaded
idle_reset    reset with every lane idle, then traffic; the         DR-07
              four-state run of the same case
============  ===================================================  ============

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
and the counters are a snapshot, so their reads are retried for up to 400
accesses before they fail. WINDOW and LIST only queue work for the depth driver
and the visible-brick driver, which send their beats as the design takes them.
RESET_CORE and RESET_APB hold the reset for B cycles of its clock, at least
four, and the player goes on when it ends. RESET_CORE also empties both drivers'
queues and ends any beat in progress. WAIT_PASSES counts the model windows
compared since the start of the case. WAIT_IDLE waits until the fabric has been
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
leave random gaps between beats, and each read waits 1 to 400 cycles. In every
other run the fabric never stalls and a brick's first beat follows its request
by one cycle.

Model windows are compared in order with model.hex. A window that a core reset
cuts is dropped, and every complete window is compared with the next window of
model.hex, so a case lists exactly the passes that complete.

In the first cycle after ``rst_n`` rises the bench offers an ``s_vis`` entry
with the brick bit at 0 and no TLAST. It changes nothing, and the design may
take it only once a pass has started. In the first ``pclk`` cycle after
``presetn`` rises the bench starts a read of ID, which has to wait out the
synchronizer.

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
                   an entry only while a loaded window waits for its list
interrupt          ``apb_irq`` low while IRQ_ENABLE has been 0 for two cycles,
                   and high when a read of IRQ_STATUS shows an enabled bit
known outputs      no valid, ready or TLAST output, ``m_breq_flush``,
                   ``apb_pready``, ``apb_pslverr`` or ``apb_irq`` unknown once
                   the reset has acted
counts and pool    EXPECT_COUNTS, EXPECT_READS and the pool at END
watchdog           20,000 cycles without a beat while the player waits, or more
                   cycles than the run's limit
=================  ==============================================================

The rule that no SRAM takes two accesses in a cycle cannot be seen at the
ports, so it is checked by assertions in the lane, which fail any run in which
two requesters meet on one SRAM.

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

Netlist checks
--------------

``make scan-sim`` simulates the placed netlist in Icarus Verilog with the kit's
cell models and small models of the scan flop and the clock gate
(``tests/scan/``). A trace of the netlist first holds every chain to
``scan_chains.txt``: order, inversion parity, clock and scan enable. With
``test_mode`` and ``scan_en`` high and both clocks at 10 ns, every chain then
shifts alternating bits, a walking one, a walking zero and random data, and each
bit must leave ``scan_out`` after exactly the chain's length with the expected
inversion. The shift-exit case (DR-07) shifts random data, leaves shift mode,
holds both resets for four edges and checks that every control output is known
and at its reset value. A chain cut or shortened by one flop in a copy of the
netlist, and a lane's clock gate enable tied low, each made it fail.

``make equivalence`` proves the synthesized and the routed netlists equal to
the RTL, with ``scan_en`` and ``test_mode`` held at 0. It leaves the crossings
between the clocks, the test logic and the inside of the SRAMs unproven; the
bench and the scan simulation cover those.
