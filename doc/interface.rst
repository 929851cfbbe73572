Cinclodes-TSDF interface
========================

Every port is synchronous to ``clk`` except the APB port, which is synchronous to
``pclk``. Every port with a budget is registered next to its pin. The tables are
written for ``LANES`` = 4; the brick streams have one entry a lane.

Ports
-----

===================  ====  =====  =========================================
port                 dir   bits   meaning
===================  ====  =====  =========================================
clk                  in    1      core clock
rst_n                in    1      core reset, active low
pclk                 in    1      APB clock
presetn              in    1      APB reset, active low
s_depth_tvalid       in    1      depth window beat valid
s_depth_tready       out   1      depth window beat accepted
s_depth_tdata        in    64     four pixels; pixel 4b+m of beat b in bits 16m+15:16m
s_depth_tlast        in    1      last beat; not checked
s_depth_tuser        in    32     first beat: u0 in bits 15:0, v0 in 31:16
m_model_tvalid       out   1      model window beat valid
m_model_tready       in    1      model window beat accepted
m_model_tdata        out   64     four model pixels, same layout as the depth window
m_model_tlast        out   1      beat 255 of the window
s_vis_tvalid         in    1      visible-brick entry valid
s_vis_tready         out   1      entry accepted
s_vis_tdata          in    64     bx 8:0, by 17:9, bz 26:18 (signed), brick 32; other bits ignored
s_vis_tlast          in    1      last entry of the pass
apb_psel ..          -     -      APB slave (AMBA APB), see Registers
apb_irq              out   1      level interrupt, see IRQ_STATUS
m_breq_valid         out   1      read request valid
m_breq_ready         in    1      read request accepted
m_breq_lane          out   2      lane whose ``s_brick`` stream returns the brick
m_breq_index         out   12     brick index
m_breq_flush         out   1      core reset: cancel reads, drop open write-backs
s_brick_tvalid       in    4      brick beat valid, one a lane
s_brick_tready       out   4      brick beat accepted
s_brick_tdata        in    512    lane l in bits 128l+127:128l; voxel 4b+m of beat b in bits 32m+31:32m
s_brick_tlast        in    4      beat 127; not checked
m_brick_tvalid       out   4      write-back beat valid
m_brick_tready       in    4      write-back beat accepted
m_brick_tdata        out   512    same layout as ``s_brick_tdata``
m_brick_tlast        out   4      beat 127 of the brick
m_brick_tuser        out   48     brick index of lane l in bits 12l+11:12l, for every beat
scan_en              in    1      scan shift enable (shift mode only)
test_mode            in    1      test mode: clock gates open, scan
scan_in              in    17     chain inputs; chain 16 is in ``pclk``
scan_out             out   17     chain outputs
===================  ====  =====  =========================================

A pixel is unsigned 16 bits in units of 2^-12 m (0 = no measurement) on
``s_depth``, and in the same units on ``m_model`` with 65535 for far. A voxel
word holds D in bits 15:0 (signed), W in 23:16 and 8 spare bits in 31:24.

Streams follow AXI4-Stream: a beat moves in a cycle where valid and ready are
both high, and a sender keeps valid and its data until then.

Transfers that can meet
-----------------------

==========================================  ==================================
case                                        outcome
==========================================  ==================================
The same block twice in one list            The second entry sees the first's
                                            allocation and is fused after the
                                            first's write-back ends, from the
                                            written data.
A block whose brick is still in a lane      The entry waits in the dispatcher
                                            until that write-back's last beat
                                            is accepted.
Two z-tests on one pixel or word            Both apply, in any order; the
                                            pixel ends at the minimum.
Commit during a pass                        Taken after the pass, its merge and
                                            any window already loaded or
                                            loading have been fused.
A window on ``s_depth`` during a pass       Not accepted until the pass ends,
                                            then loads during the merge.
A window while a commit is pending          Its first beat waits until the
                                            commit has been applied. A first
                                            beat can still be taken up to the
                                            fifth ``clk`` edge after the
                                            ``pclk`` edge that completes the
                                            COMMIT write, and its window is
                                            then fused with the earlier
                                            configuration.
APB access while the core is in reset       Served; a commit waits for the core.
Configuration write while a commit is       Refused with ``apb_pslverr``; the
pending                                     word keeps its value.
Reads for one lane                          Returned in request order, one whole
                                            brick after another.
Lanes' write-backs                          Each lane in its own order; the
                                            order between lanes is free.
==========================================  ==================================

No stream accepts a beat while the logic behind it is in reset. The APB port
drives ``apb_pready`` low from the third ``pclk`` edge after ``presetn`` falls
to the third edge after it rises, so a transfer completes at the fourth edge
after the release at the earliest.

Registers
---------

Registers are 32 bits at word addresses on ``apb_paddr``. Access takes no wait
state. An access to an address that is not listed, a write to a read-only
register, or a configuration write while a commit is pending completes with
``apb_pslverr`` high and changes nothing. Bits that the table does not name
read 0.

======  ============  ====  ===========================================
addr    name          acc   fields
======  ============  ====  ===========================================
0x000   ID            RO    0x54534446
0x004   CTRL          RW    bit 0 COMMIT: write 1 to request a commit; reads 1
                            while the commit is pending, until the handshake
                            is back to idle; a write that completes while it
                            is pending has no effect and no ``apb_pslverr``
0x008   STATUS        RO    bit 0 commit pending (request or acknowledge high);
                            bit 1 configured (the core holds an applied
                            configuration); bit 2 hash clear done;
                            bit 3 pass running
0x00C   IRQ_STATUS    W1C   bit 0 commit applied; bit 1 pass done (the
                            model window has been sent); bit 2 entry dropped;
                            an event in the cycle of a clear sets its bit
0x010   IRQ_ENABLE    RW    bits 2:0, enable of the IRQ_STATUS bits
0x014   DROP_COUNT    RO    entries dropped since the core reset, saturating
                            at 65535, in bits 15:0
0x018   ALLOC_COUNT   RO    ``next_free``, the number of allocated bricks, in
                            bits 11:0
0x01C   PASS_COUNT    RO    passes completed since the core reset, bits 15:0
0x040   R00           RW    FP32; rotation row 0 column 0
0x044   R01           RW    FP32
0x048   R02           RW    FP32
0x04C   R10           RW    FP32
0x050   R11           RW    FP32
0x054   R12           RW    FP32
0x058   R20           RW    FP32
0x05C   R21           RW    FP32
0x060   R22           RW    FP32
0x064   T0            RW    FP32; translation x in metres
0x068   T1            RW    FP32
0x06C   T2            RW    FP32
0x070   FX            RW    FP32; pixels
0x074   FY            RW    FP32
0x078   CX            RW    FP32
0x07C   CY            RW    FP32
0x080   VOXEL         RW    FP32; voxel edge in metres
0x084   MU            RW    FP32; truncation distance in metres
0x088   ZNEAR         RW    FP32; near limit in metres
======  ============  ====  ===========================================

The configuration words R00 to ZNEAR have no reset value: they keep their
contents through an APB reset and are unknown after power-up until written.
``apb_irq`` is a register and follows the enabled IRQ_STATUS bits one ``pclk``
cycle later, high while any of them is set. The counters and STATUS bits 1 to 3
come from the core as a snapshot, a few ``pclk`` cycles old, and reset to 0
with either domain. A core reset can lose the pass-done interrupt of a model
window whose last beat was accepted less than 34.4 ns (6 ``pclk`` and 6 ``clk``
periods) before ``rst_n`` falls, and the drop interrupt of an entry dropped in
that time. The core samples its counts for the APB side once a handshake round,
and the reset clears a count that no sample has taken.
