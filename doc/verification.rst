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
protocols, that no read is requested for index 4095, that no brick is read while
a lane still holds it, and that no SRAM gets two accesses in a cycle.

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
