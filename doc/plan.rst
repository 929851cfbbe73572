Cinclodes-TSDF specification
============================

Cinclodes-TSDF fuses 32x32 depth windows into a volume of truncated signed
distances kept in system memory, and renders a model depth window for the head
tracker. The volume is a pool of up to 4,095 bricks of 8x8x8 voxels, found
through a hash table of block coordinates that the block keeps itself. It is one
flat hard macro on ASAP7 with the top module ``cinclodes_tsdf``. The core clock
``clk`` runs at 1.35 GHz (740.7 ps) and the APB clock ``pclk`` at 200 MHz,
asynchronous to it. ``LANES`` sets the number of fusion lanes, planned at 4 and
accepted from 2 to 4. The ports and registers are in :doc:`interface`, and this
document gives the behaviour behind them, the arithmetic and the physical plan.

Operation
---------

Software writes the frame's configuration (pose, intrinsics, voxel size,
truncation distance mu and near limit) over APB as 19 FP32 words and sets the
commit bit. The core takes the commit at the next pass boundary, copies all 19
words into core registers in one cycle, converts them to fixed point and derives
the per-frame constants, loads every lane's copy of them, and then acknowledges.
After a core reset nothing is accepted on ``s_vis`` or ``s_depth`` until the
first commit has been applied.

A pass fuses one depth window. The window comes on ``s_depth`` as 256 beats and
is written into every lane's depth SRAM at once. The visible bricks of the pass
then come on ``s_vis``, one entry a beat, with TLAST on the last. For each entry
the dispatcher finds or allocates the brick's index and gives the brick to a
lane with a free slot. For a brick that was found, it issues a read on
``m_breq`` and the memory fabric returns the brick on that lane's ``s_brick``
stream. A newly allocated brick is not read; the lane fills its buffer with
empty voxels instead. The lane fuses the 512 voxels and writes the brick back,
with its index, on its ``m_brick`` stream. Once every brick of the pass has been
fused, the four model windows are merged by minimum and sent on ``m_model``.

Frames, passes and windows
--------------------------

The core keeps one depth window, in one of four states.

=========  ==============================================================
state      meaning
=========  ==============================================================
EMPTY      no window; ``s_depth`` may start a new one
LOADING    some of its 256 beats have been written
LOADED     complete, waiting for its pass
IN USE     its pass is running
=========  ==============================================================

Rules, in the order the core applies them:

1. A window's first beat is accepted only when the window is EMPTY, the core
   holds an applied configuration and no commit is pending. The next 255 beats
   follow as the fabric sends them. The window ends with its 256th beat; TLAST
   is not checked. The window origin (u0, v0) is taken from ``s_depth_tuser`` of
   the first beat.
2. A pass starts when the window is LOADED and the merge of the previous pass
   has finished. The window is then IN USE and ``s_vis`` entries are accepted.
3. The pass ends when its TLAST entry has been handled by the dispatcher and
   every brick of the pass has been fused, including its z-tests. The window is
   then EMPTY, so the next one may load while the merge runs. Write-backs of the
   last bricks go on during and after the merge.
4. A pending commit is taken only when no pass is running, the merge has
   finished and the window is EMPTY (not loading or loaded). A window loaded
   before the commit is therefore always fused with the configuration that was
   in force when it arrived, and a commit applies from the next window that
   ``s_depth`` starts after it.

A pass is ended by an entry with TLAST, whether or not that entry holds a brick.
An entry whose ``brick`` bit (``s_vis_tdata[32]``) is 0 causes no lookup, no
allocation and no read, so a window with no visible bricks is sent as one such
entry with TLAST.

Configuration and its conversion
--------------------------------

The 19 configuration words are IEEE-754 single precision. The datapath works in
fixed point and converts at the interface, as *Area, and Power Performance
Analysis of a Floating-point based Application on FPGAs* (section "Analysis of
the Floating-point units") advises: normalization is the costly and slow part of
a floating-point unit, so it is done once per frame and never per voxel. Each
word is converted by ``cvt(x, F)``: x times 2^F, truncated toward zero, saturated to a
signed 32-bit integer. NaN converts to 0, infinities saturate, and denormals
give 0.

==========  =======  ============================  ==========================================
word        symbol   conversion                    meaning
==========  =======  ============================  ==========================================
R00 .. R22  r[i][j]  cvt(R[i][j], 30)              rotation, row i, column j, world to camera
T0 .. T2    t[i]     cvt(t[i], 20)                 translation in metres
FX, FY      fx, fy   cvt(., 12)                    focal lengths in pixels
CX, CY      cx, cy   cvt(., 12)                    principal point in pixels
VOXEL       s        cvt(s, 28)                    voxel edge in metres
MU          MU       clamp(cvt(mu, 12), 1, 32767)  truncation distance in metres
ZNEAR       ZNEAR    cvt(z_near, 20)               near limit in metres
==========  =======  ============================  ==========================================

A camera-space point is (X, Y, Z) = R p + t for a world point p. A voxel with
global indices (gx, gy, gz) lies at p = s (gx, gy, gz). Pixel coordinates are
u = (fx X + cx Z) / Z and v = (fy Y + cy Z) / Z, so only three linear forms of
the voxel indices are needed: Z and the numerators NU = fx X + cx Z and
NV = fy Y + cy Z. The transform unit derives their coefficients once per frame.
In the formulas below ``>>`` is an arithmetic shift right (a floor), products are
exact, and "wrap" keeps the low 32 bits as a signed number.

=============  ==================================================  ==========
constant       formula                                              fraction
=============  ==================================================  ==========
KZ[c]          r[2][c]                                              30 bits
KU[c]          (fx r[0][c] + cx r[2][c]) >> 30                      12 bits
KV[c]          (fy r[1][c] + cy r[2][c]) >> 30                      12 bits
CZ[c]          wrap((s KZ[c]) >> 38)                                20 bits
CU[c]          wrap((s KU[c]) >> 28)                                12 bits
CV[c]          wrap((s KV[c]) >> 28)                                12 bits
TZ             t[2]                                                 20 bits
TU             wrap((fx t[0] + cx t[2]) >> 20)                      12 bits
TV             wrap((fy t[1] + cy t[2]) >> 20)                      12 bits
INV            floor(2^18 / MU)                                     
BAND           clamp(((s >> 16) INV) >> 5, 0, 65535)                
=============  ==================================================  ==========

c runs over the three axes x, y, z. CZ, CU and CV are the steps of Z, NU and NV
for one voxel along each axis. BAND is half a voxel in the units of the stored
distance (2^14 = mu), so the near-surface band is one voxel thick.

The transform keeps one set of 19 word registers. In the cycle of the commit it
copies the words, then rotates them once through the two-stage FP32 converter
(21 cycles, word 0 out and its result in as word 18) and derives the constants
with one multiplier of 35 by 4 bits, one pass a nibble of the second factor, and
a serial divider for INV. Every result overwrites a word that no later pass
reads.

=========  =====================  ==============================================
result     written over           width
=========  =====================  ==============================================
KU[c]      r[0][c]                35 bits, the top 3 in a register of their own
KV[c]      r[1][c]                35 bits, likewise
TU, TV     t[0], t[1]             32 bits
CZ[c]      r[2][c]                32 bits
CU[c]      KU[c]                  32 bits
CV[c]      KV[c]                  32 bits
BAND       FX                     16 bits
=========  =====================  ==============================================

KU and KV need 35 bits because fx r[0][c] and cx r[2][c] are each at most 2^62 in
magnitude, so their sum shifted by 30 lies in [-2^33, 2^33]. Element c of a row
of R is dead once the pass of axis c has read it, since the passes run U for the
three axes, then V, T, CZ, CU, CV and BAND.

When the last result is written, the words hold the frame (CZ, CU, CV, TZ, TU,
TV, ZNEAR, MU and, with the divider's quotient, INV and BAND). The frame port and
the brick origin unit read them directly, and ``cfg_load`` rises 237 cycles after
``commit_take``. No second copy is kept, because every lane copies the frame on
``cfg_load`` and a commit is only taken when no pass runs and no brick is in
flight, so the words never change while the brick origin unit uses them. The
frame port is valid from ``cfg_load`` until the next ``commit_take``.

Brick origin
------------

An entry names a block by signed 9-bit coordinates (bx, by, bz). Its voxel
(i, j, k) has global indices g = 8 b + (i, j, k), and its three forms are

    Z  = wrap(TZ + CZ[0] gx + CZ[1] gy + CZ[2] gz)

and likewise NU with TU and CU, and NV with TV and CV. The transform unit
computes the three forms at the brick's origin (i = j = k = 0) for each brick it
hands to a lane. The lane steps through the voxels in raster order, voxel
n = i + 8 j + 64 k, adding CZ, CU and CV (and the wrap steps of the slower axes).
All sums wrap at 32 bits, so stepping gives exactly the formula above.

Each lane's stepper keeps its own copy of the nine steps. In the four cycles
after a configuration load it turns the y and z steps in place into the wrap
steps CZ[1] - 7 CZ[0] and CZ[2] - 7 CZ[1] - 7 CZ[0] (likewise for CU and CV), so
every voxel costs a single add. One 32-bit adder a quantity serves both this
preparation and the voxel stepping, because no voxel issues while the steps are
prepared. An assertion checks that no voxel is issued or in flight during a
configuration load or the preparation.

Z is stepped at the voxel's issue, because the projection needs it in its first
stage. NU and NV are needed only when the projection multiplies them, three
cycles after issue (PROJECT_LATENCY - 2), so the stepper repeats their loads and
steps three cycles late rather than the projection carrying them. It holds the
brick's NU and NV origins from the load until that late load. The next load
comes at least 512 cycles later, after the brick's last issue, and an assertion
checks that no load overwrites an origin still waiting.

Voxel arithmetic
----------------

Each voxel goes through these steps. A voxel that is skipped is written back
unchanged.

1. Near limit. Skip when Z < ZNEAR or Z <= 0.
2. Reciprocal. L is the position of Z's leading one (0 to 30). The mantissa
   m = Z >> (L - 15) when L >= 15, else Z << (15 - L), so 2^15 <= m < 2^16.
   The seed r0 = SEED[(m >> 9) & 63], with
   SEED[i] = (floor(2^20 / (129 + 2 i)) + 1) >> 1, which lies between 2056 and 4064.
   One Newton step gives p = (m r0) >> 12, e = 2^16 - p and r1 = (r0 e) >> 12.
   Over all 32,768 mantissas p lies between 32,512 and 33,019 and r1 between
   16,384 and 32,766. Hardware therefore keeps only bits 20 to 12 of m r0, read
   as the signed offset s = p - 2^15 (-256 to 251), and forms r1 from
   r0 e = r0 (2^15 + 1) + r0 ~s, a 12 by 9 product. The top bit of r1 is always
   one and is not stored.
3. Projection. PU = (NU r1) >> (7 + L) and PV = (NV r1) >> (7 + L), the pixel
   column and row, rounded down.
4. Window test. du = PU - u0 and dv = PV - v0. The voxel is inside when
   0 <= du <= 31 and 0 <= dv <= 31; otherwise it is skipped and waits for a
   later pass. The test is exact. Because u0 <= 65535, only 0 <= PU < 2^17 can
   be inside, and hardware may flag any other PU as outside (likewise PV). Since
   r1 >= 2^14, a negative NU gives PU < 0 and NU >= 2^(10 + L) gives PU >= 2^17,
   so both are flagged from NU and L alone. For the rest NU < 2^31 and
   NU r1 < 2^(25 + L), so the product of NU's low 31 bits and r1 (46 bits) holds
   PU exactly in its bits 24 + L to 7 + L. PU is then below 2^18, and its bit 17
   set makes the voxel outside.
5. Depth. pix = 32 dv + du, and DEP is that pixel of the window. Skip when
   DEP = 0 (no measurement).

   The projection takes steps 1 to 4 and pix in five pipeline stages
   (PROJECT_LATENCY = 5) and accepts a voxel every cycle. Every stage carries the
   valid bit, the tag and Z12 (Z bits 30 to 8); L goes on to stage 4 and the near
   limit to stage 3. NU and NV come from the stepper into stage 4. The registers at
   the end of each stage are

   =====  ==========================================  ==============================
   stage  work                                        registers (bits)
   =====  ==========================================  ==============================
   1      near limit, leading one, normalization      m less its top bit (15), L (5)
   2      seed table, bits 20 to 12 of m r0           r0 (12), s (9)
   3      r1 = (r0 e) >> 12                           r1 less its top bit (14)
   4      NU r1 and NV r1, range flags                bits 45 to 7 of each (2 x 39),
                                                      flags (2)
   5      shift by L, du and dv, window test          inside (1), pix (10)
   =====  ==========================================  ==============================

6. Signed distance. Z12 = Z >> 8 and SDF = DEP - Z12. Skip when SDF < -MU.
   Hardware may hold Z12 at 2^17 - 1 first, which gives the same result,
   because a larger Z12 lies behind every sample (DEP <= 65535 and MU <= 32767)
   and its ZM is 65535 either way.
7. Sample. d = (min(SDF, MU) INV) >> 4, which lies in [-2^14, 2^14].
8. Update. The voxel word holds D (signed 16 bits, bits 15:0), W (unsigned 8
   bits, bits 23:16) and 8 spare bits (31:24), which are kept. With
   N = W D + d, D' is N / (W + 1) rounded to the nearest integer, ties to even,
   and W' = min(W + 1, 255). Hardware computes q = floor(N / (W + 1)) and the
   remainder r = N - q (W + 1), then adds one when 2 r > W + 1, or when
   2 r = W + 1 and q is odd. Any stored D and W are accepted, so a brick of
   arbitrary content is fused without overflow.
9. Near surface. When \|D'\| < BAND, the voxel sends ZM = min(Z12, 65535) to the
   z-test of pixel pix.

The update divides only M = d - D, because N = (W + 1) D + M gives
floor(N / (W + 1)) = D + floor(M / (W + 1)) with the same remainder. With
INV = floor(2^18 / MU), d lies in [-2^14, 2^14], so M lies in -49151 to 49152
for every stored D. A negative M is divided as ~M = -M - 1, which is below 2^16
like a positive M. Its quotient q and remainder r give floor(M / (W + 1)) = ~q
and the remainder W - r. The division is a restoring one of 16 steps, one
quotient bit each, whose partial remainder stays below W + 1 <= 256 and fits in
8 bits. A voxel that is skipped goes through the same steps with M = 0, so it
leaves with its own D, and it keeps its W because the new weight is only taken
for a fused voxel. For example W = 3, D = 100 and d = 205 give M = 105,
floor(105 / 4) = 26 with remainder 1, so D' = 126 (N = 505 and 505 / 4 =
126.25), and W' = 4.

Distances are stored in units of mu / 2^14, so D = 16384 is the truncation
limit and an empty voxel is the all-zero word (D = 0, W = 0).

Z-test and model window
-----------------------

Each lane keeps a model window of 32x32 16-bit depths (Z12 units, 65535 far) in
its model SRAM. A z-test sets the pixel to min(pixel, ZM). The result of a pass
is the per-pixel minimum over every near-surface voxel that the pass fused, in
any lane and any order. The merge sends, for each pixel, the minimum of the four
lane windows, and leaves every lane window far for the next pass. Bricks fused
twice in one pass (an entry listed twice) contribute both times.

A near-surface voxel leaves the update with its request, the pixel (10 bits) and
ZM (16 bits), and the request waits in a queue of 20 entries, held in two banks
of 10 so that the head and the entry behind it can be read in the same cycle.
In every odd cycle in which the queue is not empty the z-test pops the head. When
the entry behind it lies in the same model word on a different pixel, it is
popped too, and the two are served by one read and one write. The word is read
in the next (even) cycle, each pixel of a request takes its minimum, and the
word is written back three cycles after the read, in an odd cycle. A request in
the same word as the one just before it takes that request's result by
forwarding, because its read comes before that write. For a request popped in
cycle P the stages are:

=======  =====  =========================================  ==============================
stage    cycle  registers (bits)                           work
=======  =====  =========================================  ==============================
read     P+1    ``read_word`` (8), ``read_request0`` and   model read of the word
                ``read_request1`` (18 each: ZM and the
                pixel in the word), ``read_take0/1``
data     P+2    read registers still hold, ``write_addr``  forwarding choice, read data
                (8) loaded                                 into ``compare_word`` (64)
compare  P+3    ``compare_request0/1`` (18 each),          minimum of each pixel
                ``compare_take0/1``, ``compare_forward``
write    P+4    ``write_word`` (64)                        model write of the word
=======  =====  =========================================  ==============================

Pops come at most every second cycle, so the read registers hold for two cycles
and need no copy in the data stage. One register takes the model read data for
the z-test and for the merge, which never run at the same time. ``read_word``,
``read_request0/1``, ``compare_word`` and ``write_word`` hold the complement of
their values, because a flip-flop of the kit has only an inverted output.

Reservation and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The voxel pipeline cannot stall, so room for a request is settled when its
voxel is issued. A counter ``reserved`` goes up by two in the cycle of each pair
issue, and down by one for every voxel that leaves the update without a request
and for every request that is popped. It is therefore the queued requests plus
the voxels in flight. The schedule decides each pair issue in an odd cycle d and
issues it in cycle d+1. The even voxel leaves the update EXIT_DELAY = 15 cycles
after its issue (5 of projection, 3 of depth read, 7 of update), so it pushes in
cycle d+16 and the odd voxel in d+17. At a decision in steady issue there are 16
voxels in flight.

The z-test pops in every odd cycle in which the queue is not empty, and there
are CREDIT = (EXIT_DELAY + 2) / 2 = 8 odd cycles from d to d+14. The decision in
cycle d compares the registered ``reserved``, which does not yet count the pop
of that cycle, with RESERVE_LIMIT = 20 + 8 - 2 = 26. The issue is allowed when
``reserved`` <= 26, and a push then always finds room:

- If the queue holds an entry in each of those 8 cycles, at least 8 entries are
  popped before d+16, so after both pushes it holds at most
  ``reserved`` - 8 + 2 <= 20 entries.
- Otherwise let s be the last of those cycles with the queue empty, and x the
  cycles from s to d+16 (2 to 16). At most x requests are pushed in that time,
  one a cycle, and x/2 - 1 are popped, so the queue holds at most x/2 + 1 <= 9
  entries at d+16 and 11 after both pushes.

The second case needs a depth of at least CREDIT + 3 = 11, which an assertion
checks against the 20 entries. The RTL derives EXIT_DELAY, CREDIT and the limit
from ``PROJECT_LATENCY`` and ``UPDATE_LATENCY``. ``reserved`` only rises with an
issue, which needs 26 or less, so it never exceeds 28, and the queue count never
exceeds ``reserved``. Both counters are therefore 5 bits wide. Assertions in
the z-test check that the queue never overflows and that its count stays within
``reserved``.

In steady issue the 16 voxels in flight leave room for 10 queued requests at a
decision, and every decision that finds more holds the issue for two cycles.
A run of requests in which consecutive ones share a word on different pixels is
served at one request a cycle, the rate at which they arrive, so it does not
stall. This covers a wall normal to any axis when a voxel covers at most two
pixels of a row, i runs along the image rows and the two voxels of each issue
pair fall in one model word, as in the bench's walls (one voxel a pixel), which
keep 512 cycles a brick. Other walls take 518 cycles a brick. For example, at
one voxel a pixel, a wall whose voxel i = 1 falls on the first pixel of a word
has the pairs (0, 1) and (4, 5) of each row in two words, which the z-test pops
one at a time. With
the camera turned a quarter, i runs down the image columns, and consecutive near
voxels of a plane normal to k fall in different words even at one voxel a pixel. Consecutive requests in different words, or on the same
pixel, are served at one every two cycles, so the queue grows by one every two
cycles. A run of them longer than about twenty holds the issue until the queue
drains, and the voxels behind them are issued at one pair every four cycles.

The worst case is a plane normal to k seen so close that every voxel covers a
word of its own (at least four pixels of a row). Such a brick gives 64 requests
in 64 cycles and takes about 550 cycles instead of 512, against 526 with 32
entries and 512 with 48 or more. ``make bench-kplane`` plays that request
stream on the RTL (a plane at one voxel a pixel, camera turned a quarter) and
measures 550 cycles a brick. The other figures come from a cycle model of the
queue, the z-test RTL driven by the schedule's issue rule with one such plane
of 64 voxels in every brick, averaged over bricks 10 to 30. The cost depends mainly on the
depth. A longer pipeline leaves room for fewer queued requests at a decision,
but its requests also reach the queue later, after as many more pops. In
Verilator runs of the bench, the geometry case takes 61 more cycles in all
(49,796) than the same RTL with a 64-entry queue, the workload case takes the
same 42,981, and every figure is unchanged. The largest queue in the workload
run was 13 entries.

Far values after the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge reads words 0 to 255 in order and does not write. Each lane then
writes 65535 into every word of its window itself, word by word from 0, in
cycles in which neither the merge nor the z-test uses the SRAM, which takes 256
cycles when nothing else runs. A 9-bit sweep pointer counts these writes, and a
word at or above it counts as far whatever the SRAM holds, so a merge that reads
during a sweep gets far values for the words not yet written. The sweep starts
when the merge has read word 255, and at reset, so the model SRAM needs no
initial content. From the merge's first read until the sweep is done no voxel is
issued, because a z-test in that time would read a stale word or lose its
result to the sweep. In normal operation this costs no time, because a lane's first
voxel issue of a pass waits for 248 stream-in writes, one every two cycles at
most, so it comes at least 494 cycles after the pass start, which follows the
merge.

The merge issues one read a cycle to all lanes. The lanes answer three cycles
after ``mrg_read``, the minimum over each pair of lanes is registered, and the
merged word waits in a buffer of eight entries (held inverted) ahead of the
``m_model`` slice. An entry is reserved from the read's issue until its word
enters the slice, which is the lanes' delay plus four cycles, seven in all, so
eight entries keep one beat a cycle and would still do so with a lane delay of
four. Reads stop while all eight are reserved, which is how a stalled port is
absorbed without stalling a lane. With two lanes the second pair is far, so its
register is left out.

Hash table
----------

An entry is 39 bits: the brick index in bits 11:0, bx in 20:12, by in 29:21 and
bz in 38:30. Index 4095 marks an empty way; after a core reset the dispatcher
writes 39'h7F_FFFF_FFFF to all 2,048 buckets of both ways (2,048 cycles) before
``s_vis_tready`` may rise. The bucket of a block, with the coordinates as
unsigned 9-bit fields, is

    h = (bx ^ (by << 3) ^ (bz << 6) ^ (by >> 8) ^ (bz >> 5)) & 2047

A lookup probes buckets h, h+1, h+2 and h+3 (modulo 2,048), reading both ways of
a bucket in one cycle, way 0 before way 1. The first way that holds the
coordinates gives a hit. Otherwise the block is allocated in the first empty way
in probe order with the index ``next_free``, which then counts up. Entries are
never removed, so a probe may stop at the first empty way with the same result.
When a block that misses finds the four buckets full, or ``next_free`` at 4,095,
the entry is dropped: it is counted in DROP_COUNT, raises the drop interrupt and
causes no read or fuse. A hit is served whatever ``next_free`` is. Index 4,095
is never handed out and no index is handed out twice.

The dispatcher handles one entry at a time, so an entry always sees the
allocations of the entries before it, including its own block listed twice in a
row.

Lanes and the in-flight rule
----------------------------

The dispatcher gives each brick to one lane and tracks its index from then until
the last beat of its write-back has been accepted on ``m_brick``. A lane holds
at most four bricks at a time (one streaming out, one fusing, one streaming in
and one waiting for its buffer), so the dispatcher keeps four indices a lane and
gives no brick to a lane that has four. It picks lanes round robin among those
with room; which lane gets a brick is not part of the interface.

The read of a brick that already existed is requested only once the brick two
before it in the same lane, which holds the buffer that it will use, has had the
first beat of its write-back accepted on ``m_brick``. A brick with at most one
brick ahead of it in the lane is requested at once. The lane can then take every beat of
the read while that write-back goes on, provided that the fabric, once it has
accepted the first beat of a write-back, takes the rest without waiting for a
read that the lane requested after that beat (integration notes, "Memory
fabric"). A fabric that serves a lane's reads and write-backs in request order,
or serves reads before write-backs that it has not begun, keeps that rule and
cannot stop the block. One that takes no write-back beat of a lane while a read
of that lane is outstanding breaks it, and the lane stops: the buffer of the
read is the one that the held write-back is leaving. A lane's reads
leave in its brick order, and the lowest lane goes first when several are due.
The dispatcher decides a lane's bricks in order with a credit that starts at
two, rises with each write-back begun and falls with each brick decided. With a
fabric that takes write-backs at once, the read of brick n + 2 comes while
brick n streams out, and its stream-in follows that read-out word by word. A
lane therefore keeps 512 cycles a brick only when the read latency, the cycles
from the clock edge that accepts a read request to the edge that accepts the
read's first beat, is at most 3 cycles. A longer latency costs throughput on
bricks that are read: the workload takes 513 cycles a brick at a latency of 4 to
8 cycles and 521 at 63 (``scripts/read_latency.sh``, run r104).

A brick whose index matches one that a lane still holds waits in the dispatcher
until that copy's write-back ends, and is then read again. The fabric must return
the written data for a read accepted after the last beat of that write-back. A
lane's reads are returned on its ``s_brick`` stream in the order they were
requested, one whole brick (128 beats) after another.

Brick buffers and the SRAM schedule
-----------------------------------

Each lane has two brick buffers (SRAMs A and B), and the bricks of a lane take
them in turn, so brick n of the lane since reset uses buffer n mod 2. Every SRAM
is single ported and takes at most one access a cycle. Slots alternate: even
cycles carry reads and odd cycles carry writes. A buffer sees four kinds of
access.

================  =====  ==========================================================
access            slot   when
================  =====  ==========================================================
fuse read         even   4 cycles after its voxel pair was issued, never delayed
fuse write        odd    L cycles after the issue, never delayed
stream-out read   even   once the word has been written and the brick before has
                         been read out, in a slot with no fuse read of that buffer,
                         and when the lane's output registers have room
stream-in write   odd    word w of brick n once word w of brick n - 2 has been read
                         out, in a slot with no fuse write of that buffer
================  =====  ==========================================================

The issue of a voxel pair waits until its word has been streamed in, and a brick
is issued whole before the next one starts. The fuse reads and writes of a brick
therefore come at fixed distances from the issue, and the two stream processes
fill the slots they leave. The read-out follows the brick order, so the write-back
stream on ``m_brick`` keeps it. A brick leaves the assignment queue once the
brick before it has been issued whole and the brick two before it, in the same
buffer, has begun its read-out, because the two share the buffer's entry for the
index that goes out on TUSER. The positions of the write and read-out processes are counted modulo 2,048
words from two bricks before the first, which keeps the comparison exact while
the writes run up to two bricks ahead of the read-out (the fabric may hold
``m_brick_tready`` low for a long time).

Each brick port has one beat register next to its pins. On ``s_brick`` the low
word of a beat is written first, and in that cycle the high word is kept aside
in a 64-bit register, so the beat register is free again and a ready that is
decided a cycle ahead still takes a beat every four cycles. On ``m_brick`` the
beat is assembled in ``out_data`` from the two reads and moves to the port
register when that one is empty or being taken. The read of a beat's low word
waits until the port register is empty, so the beat before has left
``out_data`` when the word arrives, and the read of its high word waits until
``out_data`` is free (``out_valid`` low). ``m_brick_tready`` therefore enables
only the port register, and TLAST and TUSER read 0 while TVALID is low.

With a fabric that never stalls, a brick is fused every 512 cycles per lane and
every slot is used. Assertions in the lane and the schedule check that no SRAM
gets two accesses in one cycle, that a fuse read never meets a stream-out read
of the same buffer, and that the assignment queue and the output register never
overflow.

Lane pipeline and slot table
----------------------------

A lane issues voxels in pairs that start in even cycles. The pair's word is read
from the fuse buffer FETCH_DELAY = 4 cycles after the issue, a cycle before the
even voxel leaves the projection. The read data is taken into ``word``, which
holds it for two cycles, in which the even and then the odd voxel take their
half of it (bits 31:0 and 63:32) into ``half_line[0]``. One more register,
``half_line[1]``, brings each half to the update's input in the cycle of its
voxel. The fused word is written back L = 17 cycles after the issue, in an odd
slot: 5 cycles of projection, 3 of depth read, 7 of update, 1 for the odd voxel,
which leaves the update a cycle after the even one, and 1 for the write register
(the pad). The even voxel's result waits in ``pair_low``, and the write takes
both results from ``write_data``.

In general the read comes FETCH_DELAY = PROJECT_LATENCY - (PROJECT_LATENCY mod 2)
cycles after the issue, so that it keeps the even slot, and the half word passes
CARRY = PROJECT_LATENCY - FETCH_DELAY registers behind ``half_line[0]``. L is
PROJECT_LATENCY + UPDATE_LATENCY + 4 + PAD, where PAD is 1 when
PROJECT_LATENCY + UPDATE_LATENCY is even and adds the write register, so that L
is always odd. Here PAD = 1 and CARRY = 1.

The write address is counted, not carried. Pairs leave the update in issue
order and every brick has 256 of them, so a count of fused pairs since reset
(``pairs_fused``, 9 bits) gives the word (bits 7:0) and the buffer (bit 8). The
odd voxel is told by the slot phase. Of each voxel's fields only these travel
down the pipeline, counted in cycles from the pair's issue.

======  ======================================  ==============================================
cycles  stage                                   registers loaded (bits)
======  ======================================  ==============================================
0-4     issue and projection stages 1 to 5      the projection's own, and the fetch flag
                                                (``fetch_line``, 1 a stage) in the schedule
4       fuse read of the pair's word            ``word_pending`` (1), ``word_buf`` (1)
5       depth address, Z12 held at 2^17 - 1     ``depth_inside`` (1), ``depth_pix`` (10),
                                                ``depth_z12`` (17), ``word`` (64)
6       depth read, even half split             ``pixel_inside`` (1), ``pixel_pix`` (10),
                                                ``pixel_z12`` (17), ``half_line[0]`` (32)
7       pixel select, odd half split            ``update_in_tag`` (10), ``update_in_fuse`` (1),
                                                ``update_in_dep`` (16), ``update_in_z12``
                                                (17), ``half_line[1]`` (32)
8-14    update stages 1 to 7                    see below
15      even voxel leaves the update            ``pair_low`` (32)
16      odd voxel leaves the update             ``write_data`` (64), ``write_word`` (8),
                                                ``write_buf`` (1)
17      fuse write of the pair                  none
======  ======================================  ==============================================

The update's stages, with the registers at the end of each:

=====  ===========================================  ================================================
stage  work                                         carried to the next stage (bits)
=====  ===========================================  ================================================
1      SDF, clamp, skip tests, ZM                   clamped distance 16, pix 10, ZM 16, fuse 1,
                                                    spare 8, W 8, D 16
2      clamped distance times INV, less 16 D        low product 22, high product 12, pix, ZM,
                                                    fuse, spare, W, D
3      M = d - D, W + 1, division steps 1 to 5      pix, ZM, fuse, spare, D, sign 1, W + 1 9,
                                                    remainder and dividend 24
4      division steps 6 to 9                        as stage 3
5      division steps 10 to 13                      as stage 3
6      steps 14 to 16, D + q, remainder of M        pix, ZM, fuse, spare, W + 1, floor 16, r 9
7      rounding, near test, new word                ``out_voxel`` 32, near 1, pix, ZM
=====  ===========================================  ================================================

The widths follow from the ranges above: Z12 is held at 2^17 - 1 (step 6 of the
voxel arithmetic), ZM is 16 bits by its definition, M takes 17 bits, the partial
remainder 8, and W + 1 takes 9 bits because W can be 255. The division state of
24 bits holds the partial remainder over the dividend bits still to come, into
which the quotient bits shift. The second stage keeps only the low 22 bits of
the sum, because 16 M plus the fraction of d lies within 2^20.

A brick's first issue waits until 256 - LATE = 248 of its words have been
streamed in, with LATE = (L - 1) / 2 = 8, so that the last 8 fit in the odd
slots before its first fuse write in cycle 2 LATE + 1 = 17. With a fabric that
never stalls, buffer A follows the table below from the first issue of brick k,
buffer B follows it 512 cycles later, and brick k + 2 is first issued in cycle
1024.

==========  =====  ===========  =============
cycles      slot   access       brick, words
==========  =====  ===========  =============
0-2         even   stream-out   k-2, 254-255
4-514       even   fuse read    k, 0-255
516-1022    even   stream-out   k, 0-253
1-15        odd    stream-in    k, 248-255
17-527      odd    fuse write   k, 0-255
529-1023    odd    stream-in    k+2, 0-247
==========  =====  ===========  =============

The table was checked against a trace of the ``workload`` bench run, made with a
copy of the lane RTL that logs every buffer access. Of the 142 bricks that the
two lanes issue, 109 follow it exactly. The others begin or end a lane's run of
bricks, so the brick two before or two after is missing, or come at or after
an issue that the z-test held for two cycles (three holds in the run).

Clocks, resets and modes
------------------------

============  ========  ==================================================
item          name      notes
============  ========  ==================================================
core clock    clk       740.7 ps; west edge, mid-height
APB clock     pclk      5.0 ns; south edge; asynchronous to clk
core reset    rst_n     active low; held for at least four clk edges
APB reset     presetn   active low; held for at least four pclk edges
modes         func      both clocks at their periods
              shift     scan_en = 1, test_mode = 1, both clocks at 10 ns
============  ========  ==================================================

Each reset is synchronized into its own domain by two flip-flops and then acts
synchronously. Flip-flops that hold control state are reset; datapath registers
are not, and their contents are qualified by reset valid bits. While a domain's
synchronized reset is asserted, every unit clock gate in it is enabled, so the
reset reaches gated units. The SRAMs' own gates follow their chip enables
instead, because no SRAM holds reset state. Synthesis also turns register enables into clock
gates of their own (about 430 in a lane). Such a gate opens exactly when its
registers load, so a register with a reset gets its clock while the reset is
asserted.

A core reset alone (``rst_n``) clears the hash table, the free index counter, the
lanes, the passes and the applied configuration. The window returns to EMPTY and
the model windows to far. ``s_vis_tready`` and ``s_depth_tready`` stay low until
the first commit after the reset has been applied; ``s_vis_tready`` also waits for
the hash clear. Bricks allocated after the reset get indices from 0 again and
are not read, so stale bricks in the pool never reach the volume. The core
raises ``m_breq_flush`` during the reset and holds it until every
``s_brick_tvalid`` has been low in one cycle. While it is high the fabric must
cancel this block's outstanding reads and drop any write-back packet that it
has not seen end. The brick streams stay not ready, and ``s_depth_tready`` low,
until ``m_breq_flush`` falls, so no window or entry is taken while the fabric
cancels.
The senders on ``s_depth`` and ``s_vis`` share the core's reset domain, so they
start a new window and a new list after it. A model window that is streaming out
on ``m_model`` when the reset comes is abandoned without TLAST, and the next
window after the reset is sent whole, 256 beats with TLAST on the last. The
receiver of ``m_model`` must therefore share the core's reset too and drop a
window that it has not seen end. The APB side is not affected, and a
commit pending on it is taken once the core is out of reset.

An APB reset alone (``presetn``) resets the APB registers except the 19
configuration words, and withdraws a pending commit request. The core keeps its
applied configuration and goes on. A commit that the core took in the few cycles
before the reset reached it is still applied, from the words software wrote,
because those words have no reset. Commit
request and acknowledge form a four-phase handshake whose idle state is both
sides' reset value, so a reset of either side never looks like a commit to the
other. The APB side's flops hold their power-up values until ``presetn`` has
passed the APB reset synchronizer, and the core may leave its own reset before
that. The core therefore takes no commit request while ``presetn`` is low,
which it sees through a two-flop synchronizer of its own
(``u_apb_reset_seen``), so that a power-up value of 1 in the APB side's
request flop is never taken as a commit of words that nobody wrote
(``make powerup-check``).

Configuration writes are refused (``apb_pslverr``) while a commit is pending,
that is while the request or the acknowledge is high, so the words cannot change
while the core copies them. Status and counters cross to ``pclk`` by the same
kind of handshake, as a snapshot. The core loads the snapshot only when its
request and the acknowledge that it sees are both low, so the snapshot holds
from the rise of the request until the acknowledge has been seen, and the APB
side captures it while its synchronized request is high. A core reset keeps an
outstanding status request and its snapshot until the acknowledge comes, and
raises no new request while it is asserted, so the status request has no reset
of its own, like the handshake synchronizers. The APB reset holds the
status acknowledge high, which ends any request, so the handshake starts from a
known state at power-up, when both resets are asserted.

Scan uses the kit's SDFH flip-flops, whose only output is QN, so chains invert.
There are 16 chains in ``clk`` and one in ``pclk``; no chain mixes clocks or ends
on a synchronizer's first stage. The test enable of every clock gate, the
inferred ones included, is ``test_mode``. From release 2.4's layout the
spare flip-flops are SDFH cells too, outside every chain until a metal-only ECO
uses one, which then joins a chain of its own clock (see Spare flip-flops and
scan).

Size and lane count
-------------------

The plan estimated 15,000 cells a lane and 78,000 for the block at four lanes.
The first synthesis of the complete RTL at the slow corner (run r01 in
``runs/``) gave about 29,700 cells a lane, most of it pipeline registers that
carried the projection numerators, Z and the voxel word past the reciprocal and
the update, and the 64-entry z-test queue with its cleared flags. Release 1.0
was therefore built at ``LANES`` = 2, the value within 2 to 4 that came nearest
80,000 placed cells.

Release 1.1 recovers the lane's area with the function, the ports and the
throughput of release 1.0. Synthesis turns register enables into clock gates,
the carried fields hold the complement on alternate stages (the kit's
flip-flops have only an inverted output), the projection takes five stages,
the brick word is read near the update, the update divides by restoring steps,
the z-test serves pairs of requests from 20 entries and sweeps far values into
the model window, and the brick ports have one register each. A lane
synthesized alone (``make lane-size``) went from 29,238 to 14,175 cells. The
block synthesized at each lane count (``make lane-count``, run r22):

======  ==================  ==========  ===========================
LANES   synthesized cells   registers   cell and SRAM area (um²)
======  ==================  ==========  ===========================
4       67,418              17,981      28,632
3       52,922              14,345      23,600
2       38,292              10,645      18,508
======  ==================  ==========  ===========================

A lane costs about 14,600 cells in the block, so the sizing rule gives four
lanes: 67,418 synthesized cells, which came nearest 80,000 placed. Release 2.0
is built at ``LANES`` = 4, set once in the package ``tsdf_pkg`` for the block and
the testbench. Synthesis now builds the lane once for all four (see "Register
slices"), which gives 69,047 cells, 17,981 of them registers, and the layout
of the RTL freeze (run r33) has 82,685 cells after routing, with 18 SRAMs. Release 1.1 (``LANES`` = 2, ten SRAMs) remains
buildable from its own commit.

Floorplan
---------

The block is one flat core. Each lane owns a vertical stripe and stands its four
SRAMs in a column at the stripe's east side, pins west towards the lane's logic,
from north to south ``u_buf_a``, ``u_buf_b``, ``u_depth`` and ``u_model``. Every
lane is lane 0 moved east by the lane pitch. East of the lanes a strip holds the
two hash SRAMs upright at full height, way 0 mirrored (MY) and way 1 upright
(R0), so that both pin edges face the channel between them, where the dispatcher
sits. The core was sized at the release 2.0 RTL freeze from the synthesized
area at 63% utilization (cells and SRAMs over the core) and 1.4 times as wide as
high, and the outline stays fixed from then on. The netlist of release 2.1
(68,627 cells, 11,048.3 um²) fills it to 62.8% at the floorplan.

The table gives the floorplan from the synthesized area at the slow corner, for
the chosen LANES = 4 at the RTL freeze (run r33) and, with the release 1.1 RTL
synthesized flat, for three and two lanes (runs r21 and r22). Areas are in um²,
lengths in um.

=====  =======  =========  =========  ===============  ======  ==========  ==========  ===========
LANES  cells    cell area  SRAM area  core             aspect  lane pitch  column gap  hash height
=====  =======  =========  =========  ===============  ======  ==========  ==========  ===========
4      69,047   11,084     18,010     252.72 x 183.06  1.38    48.384      5.04        91%
3      52,922   8,637      15,201     220.75 x 171.72  1.29    54.000      1.25        97%
2      38,292   6,297      12,392     173.23 x 171.72  1.01    57.456      1.25        97%
=====  =======  =========  =========  ===============  ======  ==========  ==========  ===========

At four lanes, 69,047 cells with outlines of 11,083.5 um² and 18 SRAMs of
18,009.8 um² (16 fakeram_256x64 of 702.24 um² and two fakeram7_2048x39 of
3,386.98 um²) make 29,093.3 um², so 63% asks for a core of 46,180 um². At 1.4:1
that is 254.3 by 181.6 um, which holds a lane's SRAM column (four SRAMs of
42.0 um and their 0.54 um row keep-outs, 171.24 um) with 10.4 um to spare, so
the area and the aspect ratio set the outline. The east strip is 59.18 um wide: a
4.32 um channel behind lane 3's column, the two hash SRAMs of 20.33 um, and a
14.20 um dispatcher channel, which holds the two 5.40 um pin halos and room for
the dispatcher's estimated 242 um² of cells at 50% density, rounded up to the
grid. The remaining 193.54 um give a lane pitch of 48.384 um, a whole number of
0.432 um steps (both the site and the M5 track). The core is then 252.72 by
183.06 um (1.38:1, 62.9% utilization) and the die 257.04 by 187.38 um. The hash
SRAMs fill 91% of the height, and the SRAMs of a column stand 5.04 um apart.
Their gaps are wide enough for rows, which the floorplan cuts where they would
run into the channel behind lane 3's column.

A stripe leaves 25.18 um of rows beside its column, between the pin-side halo
of its own SRAMs and the east halo of the column to its west. A lane's cells
take about 2,250 um² (the step from three to four lanes in run r22), which is
49% of the 4,580 um² of those rows. The shared units (depth input, transform,
frame control, merge and APB) take about 1,500 um² and stand in the west part
of each stripe, west of the lane regions.

Three lanes need less height than a column and come out at 1.29:1, and two lanes
at 1.01:1, because there the column, not the area, sets the height. Release 1.1
(two lanes) therefore missed the aspect ratio, and four lanes meet it. The
other arrangement, both hash SRAMs laid down in a band along the south edge with
the dispatcher above them, would suit a core kept at 1.4:1, but at two lanes that
core (145.6 um) cannot hold the lane columns, so the upright strip is kept at
every lane count.

Halos and channels
~~~~~~~~~~~~~~~~~~

Rows stop 1.08 um from the sides and 0.54 um from the top and bottom of every
SRAM. On the pin side the halo reaches 5.40 um, and it is soft, so global
placement keeps logic out of it and legalization may then put repair and hold
cells there, next to the pins that need them. At four hold buffers (BUFx2,
0.073 um²) on each of its 74 inputs, a fakeram_256x64 needs 21.6 um² against the
181 um² beside its pins (12%), and a fakeram7_2048x39 with 52 inputs needs
15.2 um² against 720 um² (2%).

=====================  ===========  ========  =========================================
macro                  orientation  pin side  halo (um)
=====================  ===========  ========  =========================================
lane SRAM              R0           west      5.40 west, 1.08 east, 0.54 north and south
hash way 0             MY           east      5.40 east, 1.08 west, 0.54 north and south
hash way 1             R0           west      5.40 west, 1.08 east, 0.54 north and south
=====================  ===========  ========  =========================================

The gaps between the SRAMs of a column, narrower than 10 um, carry a soft
placement blockage. The 4.32 um channel between the last column and hash way 0
has no rows at all. It had a soft blockage at first, which the global placer
ignores, and it then put lane 1's z-test logic there, east of the SRAM pins that
the logic reads (run r06). The dispatcher channel is open.

Lane regions
~~~~~~~~~~~~

Left alone, the global placer spread each lane over both stripes and split the
transform across a hash SRAM, and placement before repair missed setup by up to
205 ps (runs r06 and r09). Each lane therefore gets a placement region in its
own stripe, ending at its SRAM column. Only registers, clock gates and SRAMs
keep their lane's name after synthesis, so a gate joins lane N when every
register or SRAM that it is reached from, or reaches, without passing another
register, is lane N's or shared. The placer treats a region as a fence, so a lane's region is only
as wide as its cells need at 65% density (20.3 um of the 25.18 um beside the
column at four lanes, run r33), and the west part of each stripe is left to the shared units: the
depth input at the west edge, and the transform, frame control, merge and APB
between the lanes.

Spare cells
~~~~~~~~~~~

A fix found after the base layers are made must be built from cells that are
already on the die, so the block carries groups of spare cells for a
metal-only ECO (see the integration notes). Each group holds thirteen cells in
two stacked rows: two INVx2, one BUFx2, one NAND2x1, one NOR2x1, two AOI21x1,
two OAI21x1, one XOR2x1, two SDFHx1 and a TIELOx1 that holds every spare input
low. Outputs are left open. The mix is one cell of each type and the other four
by the types' shares in the control logic of the lanes (the schedule, stepper,
z-test and the lane's own logic), the dispatcher, the merge, the transform and
the APB block, in a synthesis that keeps every module (``make spare-mix``,
run r45):

=====  =====  =====  =====  =====  =====  =====  =====
DFF    XOR2   AOI21  OAI21  NAND2  NOR2   INV    BUF
=====  =====  =====  =====  =====  =====  =====  =====
34.5%  3.3%   15.0%  12.0%  5.9%   6.7%   22.6%  0%
=====  =====  =====  =====  =====  =====  =====  =====

Flip-flops are a third of that logic, and a fix in a control path usually
needs a register, so every group has two. NAND and AND count together, as do
NOR and OR, the AND-OR and OR-AND cells, and the XOR, XNOR, majority and adder
cells.

Every unit gets 1.4% of its cells as spares, in groups of 13 and at least one
group: in release 2.5's 1.35 GHz netlist 17 groups in each lane, 6 in the
transform, 2 in the APB block, 2 in the dispatcher, 2 in the merge and 1 for
the frame control, the depth input and the resets (run r110). A gate that keeps
no unit's name after synthesis joins the unit of the named cell nearest to it,
counted in nets. The groups of a unit stand at the centres of its cells (twenty
rounds of k-means from bands of equal count), each at the nearest place where
both rows are free, outside the slice columns (with a site to spare on each
side) and outside the dispatcher channel. Lane 0's groups are placed only where
lane 0's place moved by one, two and three lane pitches is free as well, and the
other lanes get those copies, so that every lane's spares are lane 0's moved by
the pitch. Shared logic at the edges of the die can lie far from every centre,
so a 20 um square with at least 40 shared cells whose centroid is more than
45 um from every group gets one more group of its largest unit. That added one
group in the dispatcher in release 2.2's layout (run r46) and none in release
2.5's (run r110). The total is 81 groups and 1,053 cells at 1.35 GHz, 1.3% of
the placed cells; release 2.4 had 82 groups and 1,066 cells, which the 1.5 GHz
grade keeps (see "Speed grades"). Each lane has a group for about every 11 um of the
core's height. The layouts of releases 2.2 and 2.3 carry DFFHQNx1 flip-flops,
and there the spares cover 133.9 um², 1.0% of the cell area (run r47). The
SDFHx1 is 1.350 um wide against 1.080 um, so the 164 flip-flops add 12.0 um²
and a group is 3.348 um wide instead of 3.078 um. Because every group grows,
the cells around it move, so SDFHx1 spares start with release 2.4's base
layout. In release 2.5 the 1,053 spares of the 1.35 GHz grade cover 144.1 um²,
1.04% of the cell area, and its 162 free flip-flops, their clock tied low, are
no sinks of either tree (17,325 ``clk`` and 715 ``pclk`` sinks, run r110); the
1.5 GHz grade's 1,066 cover 145.9 um² (run r111).

The groups go in after global placement and scan stitching, at the status
FIRM, so that legalization moves the other cells around them. Gates, tie cells
and tie nets (``spare_<unit>_<NN>_low``) are dont_touch, so that no repair
uses, sizes or removes them. The flip-flops are not, because the tree builder
stops on a dont_touch flip-flop. Their clock, data, scan enable and scan input
are tied low like every other input, so in the base layout none of them is a
sink of a clock tree or a cell of a scan chain, and neither plan changes. The
project's clock check counts the free spare flip-flops apart and times every
spare flip-flop whose clock pin is on any other net like any register.

``make spare-report`` reads the routed DEF and gives the spares by type and
unit, whether each is free, and for each type the largest distance from any
logic cell to the nearest spare of that type. It fails if a group lacks a cell
of the mix, a lane's spare is not lane 0's moved by the pitch, a spare stands in
a slice column or the dispatcher channel, or a spare is in use (unless
``--allow-used`` is given for an ECO's layout). In release 2.5's layout of the
1.35 GHz grade the largest distance is 89.9 um (run r110), from a scan input
buffer in the north-east corner of the die, which no unit's logic surrounds;
in the 1.5 GHz grade's it is 90.4 um (run r111).

Spare flip-flops and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

A register that a metal-only ECO builds from a spare flip-flop must be scanned
like every other register, or the block's full scan loses it (design review,
DR-33). The spare flip-flops are therefore the scan cell SDFHx1, LVT like the
rest of the group. Two ways of putting them into the chains were weighed:

* stitched in the base layout into a chain of their unit's clock, clocked from
  the nearest leaf of the tree and tested with it, so that an ECO reconnects
  only D and the functional load, or
* tied in the base layout (clock, D, scan enable and scan input on the group's
  tie net), with the metal-only ECO stage stitching a claimed flip-flop into a
  chain of its clock with metal alone.

We take the second. The first clocks all 164 flip-flops in every cycle of the
workload, and the power goal leaves 0.2 mW (93.0 mW against 92.8 mW in
release 2.3, run r73). The sign-off's power estimate charges an SDFHx1 LVT
whose data stands still 1.26 fJ a cycle at its clock pin at the typical corner.
That is the median of the 61 such ungated registers in the instance table of
run r73, and the sum of the kit's TT tables for the pin, 0.63 fJ to VDD and
0.63 fJ to VSS for a rising and a falling edge. The pin's 0.49 fF switched at
0.7 V adds 0.24 fJ a cycle on the leaf net, before any wire. The 158 flip-flops
of the ``clk`` units (the 6 of the APB block are in ``pclk``) would cost:

==================================  ================  ===============
cost                                stitched in base  tied, ECO stitch
==================================  ================  ===============
cell area, over DFFHQNx1 spares     12.0 um², leaf    12.0 um²
                                    and hold buffers
clock pins at 1.35 GHz              0.32 mW           none
clock pins at 1.5 GHz               0.35 mW           none
sinks of ``clk``                    17,284 to 17,442  17,284
sinks of ``pclk``                   715 to 721        715
skew                                tree built again  unchanged
spare flip-flops tested             all, always       those in use
==================================  ================  ===============

The first way breaks the 1.35 GHz grade's goal before the leaf wires and
buffers are counted, and it uses 0.35 mW of the 7.0 mW that the 1.5 GHz grade
has left. Hanging the spares on gated leaves would cut the cost to about a
third (the registers of run r73's workload are clocked in 36% of the cycles),
but a fix generally needs the clock of the register it joins, behind that
register's own gate (the lane trial takes ``word_cleared``'s leaf). An ECO
would then move the clock anyway, which removes the first way's advantage.
Its skew was not measured. The 158 sinks are 0.9% more, standing among the
logic at 79 places, and the tree builder would balance them with the rest
(37.9 ps of skew at SS in release 2.3, against the 60 ps limit). With the
second way the base layout's tree, chains and power are as they were, and an
ECO that uses a flip-flop adds one sink and one scan cell. A claimed
flip-flop costs about 2.0 µW at 1.35 GHz at its clock pin, and about 0.1 µW
more for every um of clock wire from its leaf (0.1445 fF/um switched at
0.7 V), so a spare 14.3 um from its leaf buffer costs about 3.4 µW. The ECO's
own power check gives the total.

The metal-only ECO stage stitches every flip-flop that a change file claims.
The change file gives its clock net (``net:REG/CLK`` of a register behind the
gate it needs), D and the load of QN, as before, and never SE or SI. The clock
net must be a leaf, a net that holds the clock pin of a register. The stage
refuses a gate's output, a net of the tree or its trunk, and an SRAM's own
leaf, because the spare's pin and wire would load a net that the tree was
balanced without, and no scan cell there shares its clock. It traces the clock
net up through the tree's buffers and gates to ``clk`` or ``pclk`` and takes
the chains of that clock. It also refuses a flip-flop whose clock stays tied or
reaches neither clock, and a clock that no chain shifts in. The flip-flop then
goes in front of B, the scan cell nearest to the spare (centre to centre)
among those on its clock net, so that the two links it makes see no skew
between the spare and B. Three pins move with metal alone:

* the spare's SI takes the net that fed B's SI, with whatever hold buffers stand
  on it,
* B's SI moves to the spare's QN net,
* the spare's SE joins the scan enable net of B.

Two spares of one file may take the same B, one behind the other. The chain
grows by one flop and its parity changes, since every SDFH inverts. The stage
writes the chain list of the changed layout beside its DEF, in the format of
``scan_chains.txt``, and its record gives the length and parity of every chain
before and after. The chains keep their numbers, ports and order, with each
spare at its place. The hand-off views carry the base layout's chain list
(see the integration notes), and for the changed block the ECO's list
replaces it. The test patterns are then made again from the ECO's netlist,
because every pattern of the base list is one shift short on a grown chain.
The shift period stays 10 ns. The balance of the base chains (16 chains
of ``clk`` within one flop of each other) then holds to within one flop plus
the number of spares taken.

The new links are timed in the shift mode at both corners, and the record names
every one under the flow's 5 ps hold margin. A short link can only get delay
from spare buffers or inverter pairs, because the base layers cannot change.
The scan simulation shifts and captures the ECO's routed netlist with its chain
list, as it does the base netlist with the base list.

A spare flip-flop has no reset pin. One that holds control state takes its
synchronous reset through a spare gate on D from its own domain's synchronizer
(``u_core_reset.stage2`` in ``clk``, ``u_apb_reset.stage2`` in ``pclk``), like
the RTL's control registers. Its clock must then run while that reset is
asserted. That holds on an ungated leaf, and behind a last clock gate whose
enable holds the synchronizer, as a unit gate's does and the inferred gate of
a register with a reset does. A gate that synthesis made for datapath registers
opens only when they load, and a spare behind it keeps its power-up value
through a reset. For example, ``apb_prdata[0]``'s leaf stands behind a gate
enabled by ``apb_psel``, ``apb_penable`` and ``apb_pready`` alone, while
``snap_valid``'s gate opens in an APB reset as well. The stage's record gives,
for each claimed flip-flop, the last clock gate in front of it and whether
that gate's enable cone, traced back to the registers, holds the domain's
synchronizer: yes, no, or ungated for a leaf without a gate. A flip-flop that
needs a reset must read yes or ungated. The scan capture cannot show the
difference, because ``test_mode`` holds every gate open.

On the layouts of releases 2.2 and 2.3 the spare flip-flops are DFFHQNx1, which
have no scan input. The stage takes as the flip-flop type whatever master the
database gives its spares, so a fix on those layouts can still use one, and
its record lists each such flip-flop as unscanned. The full scan then misses
that register (DR-33).

Pins
~~~~

Pins stand on M4 on the west and east edges and on M5 on the north and south
edges, at least two tracks (0.096 um) apart. Signals route on M2 to M7, which
they share with the supply straps of M5 to M7, and the supply grid alone uses M8
and M9.

=====  =====  =============================================================  =====================
edge   pins   ports                                                          mean pitch
=====  =====  =============================================================  =====================
north  1,113  each lane's s_brick and m_brick (274 pins) above its own       0.18 um within a lane
              stripe, m_breq (17) above the east strip
west   168    s_depth (99) above mid-height, m_model (67) below it, clk at    1.08 um
              mid-height, rst_n beside it
south  151    APB (82), pclk and presetn under the lanes, s_vis (67) under   1.67 um
              the east strip
east   36     scan_en, test_mode, scan_in, scan_out                          5.06 um
=====  =====  =============================================================  =====================

The north edge sets the pin plan. At the two-track spacing of 0.096 um a lane's
274 pins need 26.3 um of its 48.384 um stripe, and the whole edge's 1,113 pins
need 106.8 um of 252.72 um. The floorplan places each lane's brick pins itself,
two M5 tracks apart from 2.16 um into the stripe, in one order (the valid,
ready and last pins, then TUSER, then the data bits of ``s_brick`` and
``m_brick`` in turn). Lane 0's run from 4.332 to 30.540 um, over the lane's
logic west of its SRAM column, and every other lane's are lane 0's moved by the
lane pitch, which the target check holds. The other pins stand where the pin
placer put them for release 2.4's netlist. ``flow/pins.def`` holds that plan
(written by ``scripts/pin_plan.py``), so a change of the netlist moves no pin.
At three
lanes the edge would hold 839 pins and at two lanes 565.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades of one footprint: the 1.35 GHz grade of
record, whose floorplan this section derives, and a 1.5 GHz grade (``make
GRADE=1p5ghz``). Both are built from the same RTL with the same flow. The faster
grade is synthesized at 666.6 ps, which gives 73,454 cells of 11,584.6 um²
(64.0% of the core at the floorplan), because its adders are built of XOR and
majority cells where the 1.35 GHz netlist uses full adders. Its floorplan keeps
the outline, the SRAM places and the grid, and it takes every pin from the 1.35
GHz grade's floorplan, which make builds first, instead of placing the pins by
its own netlist, which put 246 of them elsewhere (run r57). Its spare groups keep
release 2.2's counts (17 a lane, 5, 3, 3, 2 and 1), since the share rule on its
larger netlist would give 90 groups. ``make GRADE=1p5ghz footprint-check``
holds its abstract (outline, pins, obstructions) and its SRAM places to the
1.35 GHz grade's. The target check holds its outline to that grade's in place
of the starting utilization.

.. figure:: layout_1p5ghz.png
   :width: 100%

   The routed 1.5 GHz grade of release 2.5 (run r111). Cells are coloured by unit as the legend
   beside the die gives, with clock tree, repair, hold and port buffers in grey
   and the spare cells in black. The SRAMs are drawn as named outlines and the
   register slice columns as framed strips beside each lane's SRAM column.

The grade's own layout settings are in ``flow/grade_1p5ghz.tcl``. Repair aims
at 6 ps of setup instead of 10, and the flops at both ends of the paths still
under that margin take their SLVT twin, since scan flops are barred from repair
(``runs/r55_grade_1p5ghz.rst``).

Register slices
---------------

The registers at each lane's SRAM pins are placed by a script ahead of global
placement and fixed there, and the placer builds the rest of the lane around
them. The script finds the registers in the netlist. From every pin of the
``rd_out``, ``wd_in``, ``addr_in``, ``we_in`` and ``ce_in`` buses it traces to
the nearest registers within two gates, because the buses pass select gates
(brick buffer A or B, fuse or fill data, the pixel of a depth word). Buffers and
inverters are not counted, and registers outside the lane are left to the
placer.

A register takes the mean row of the pins it reaches. A register of one pin
therefore sits in the row of that pin. The 64 pins of a bus span 18.2 um and 64
rows span 17.3 um, so every bit has a row of its own and a bus forms one column
in bit order. The same bit of both brick buffers sits midway between them, and a
control flop sits at the middle of the pins it steers. Two more registers take
the mean row of the mapped registers they meet: ``half_line[0]``, the first
stage behind the brick word, and the z-test's ``word_cleared`` flag behind the
model read column. The flag selects all 64 of those registers, and when the
placer was free to move it, some placements put it across the SRAM column and
missed setup.

Column 0 ends at the west edge of the pin-side halo, 5.4 um from the pins, so
the soft part of the halo stays free for the select gates and the hold buffers
of the SRAM inputs. Each further column stands 0.432 um west of the one before,
which leaves room to resize a flop in place. A bus takes the first column in
which all its rows are free, the widest buses first, and in a stretch of rows
that no other bus uses it may spread over more rows than it has bits (the
stream-in word counter ``fill_word``). In lane 0 the columns start at
x = 25.704, 23.868 and 22.086 um. Lane l uses lane 0's map moved east by l
times the lane pitch, and every register in it is on a legal site, clear of
taps, macros and halos. At four lanes the map holds 546 registers a lane (run
r33).

Every lane is placed from lane 0's map under its own names, so every lane's own
trace must find the same registers. Synthesis therefore builds the lane once and
uses that netlist in every lane. When the block was synthesized flat, each copy
of the lane was mapped on its own, and the selects in front of the brick buffers'
address, strobe and write data pins came out with other gates in each lane. At
four lanes the traces of lanes 1 to 3 then found other address and strobe
registers than lane 0's. For example, pin ``addr_in[3]`` of lane 0's buffer A
met ``write_word[3]`` through one gate, while the same pin of lane 1 met
``drained[3]`` and ``fetched[3]``. The flow now compares each lane's trace with
lane 0's and stops when they differ.

=================================================  ===================  =====  ======  ==================
registers (lane 0, run r33)                        pins                 count  column  rows (um)
=================================================  ===================  =====  ======  ==================
``out_data``                                       A, B rd_out           128     0     114.48 to 149.04
``word``                                           A, B rd_out            64     1     119.61 to 137.97
``half_line[0]``                                   behind ``word``        32     2     128.79 to 137.97
``g_write_stage.write_data``                       A, B wd_in             64     1     138.78 to 157.14
``g_write_stage.write_word``                       A, B addr_in            8     0     157.68 to 160.11
``g_write_stage.write_buf``, ``write_valid``       A, B we, ce             2     0     149.04 to 149.58
``u_schedule.fill_word``                           A, B addr_in            3     0     159.57 to 182.52
``u_schedule`` fetch_line, drain_go, drained,      A, B addr, we, ce       5     0     160.65 to 174.15
fetched, fill_buf
``update_in_dep``                                  depth rd_out           16     0      55.89 to 60.48
``depth_write_data``                               depth wd_in            64     0      68.04 to 86.67
``depth_pix``, ``depth_inside``, ``depth_valid``   depth addr, ce         10     0      87.21 to 90.99
``depth_write_addr``                               depth addr_in           8     1      87.21 to 89.37
``depth_write_valid``                              depth addr, we, ce      1     2      88.56 to 88.83
``u_ztest.compare_word``                           model rd_out           64     0       2.16 to 20.52
``u_ztest.word_cleared``                           behind read column      1     1      11.07 to 11.34
``u_ztest.write_word``                             model wd_in            64     0      21.06 to 39.69
``u_ztest.read_word``, ``read_valid``              model addr, ce          9     0      40.23 to 43.74
``u_ztest.sweep_ptr``, ``merge_valid``,            model addr, we, ce      3     1      31.86 to 42.12
``write_valid``
=================================================  ===================  =====  ======  ==================

The map is written beside the placed database as text, one register a line
(instance, x and y of the lower left corner in um, orientation). The slice check
(``make slices-check``) reads it with a placed or routed DEF. It fails when a
mapped register is missing or lies more than one row (0.27 um) or two sites
(0.108 um) from its place, or when a lane's map is not lane 0's moved by one
offset.

Clock tree
----------

The clock enters at mid-height on the west edge, on the M4 track next below the
middle (93.660 um), and ``rst_n`` stands at least ten tracks below it (93.132
um in release 2.1). A trunk of SLVT buffers
(BUFx16f) runs east along the middle of the die. The root buffer beside the
``clk`` pin drives an M6 wire to the spine buffer, which stands midway between
the outermost taps and drives one tap in each lane stripe and one in the
dispatcher channel, so that the branches to the two outer taps are of equal
length. The trunk nets are routed on M6 and M7. The flow finds the places from
the floorplan: a lane's tap stands in the middle of the logic beside its SRAM
column, and the dispatcher's tap midway between the two hash SRAMs. Each clock
gate is first moved to the middle of its registers, and every register and
clock gate then hangs on the tap of the stripe it stands in.

The tree builder then builds the leaf trees from the clock pin, keeping the
placed trunk, with SLVT buffers, leaf wires priced as M4 and M5 and a skew
bound of 25 ps. Built on the tap nets one at a time, it balanced each net alone
and left the registers of ``clk`` 220 ps apart (run r05), so it is given the
whole clock and balances the ungated registers against those behind the gates,
whose branches are deeper. Until release 2.0 the dispatcher's tap held no clock
gate, and the builder delayed that branch with four buffers on the trunk (run
r23). Since release 2.1 every SRAM clock pin hangs behind its own gate (see
Power), which is moved to the pin like any gate to its registers. The builder
sees the gate's output as a clock of its own, gives it one leaf buffer and
balances that path against the register leaves, so the ICGx1 never drives the
25 fF pin directly. No SRAM is clocked early, and the SRAMs' arrivals lie within
those of the registers at both corners. ``pclk`` has a tree of its own from its
pin on the south edge.

At four lanes the taps stand at x = 15.3, 63.7, 112.1 and 160.4 um and the
dispatcher's at 227.4 um, and the spine at 121.4 um, so the trunk runs 117 um
from the root to the spine and at most 106 um on to a tap. Each lane's tap is
four buffers below the ``clk`` pin, and the builder delays the dispatcher's by
four more. The farthest lane SRAMs from the pin are lane 3's, and its model
SRAM is clocked at 313.3 ps at SS and 204.2 ps at FF (run r33). Every SRAM lies
within 299.9 to 315.9 ps at SS and 195.1 to 205.6 ps at FF, inside the spread of
the registers. The insertion delay is therefore set by the depth of the gated
leaf trees, not by the distance to the far lanes, and leaves 52 ps to the
380 ps limit at SS. With the SRAM gates of release 2.1 the SRAMs lie within
282.2 to 301.2 ps at SS and 176.1 to 188.7 ps at FF (run r41), still inside the
registers' spread, and the registers' latest arrival is 317.1 ps.

With the 40 ps bound of release 1.1, the four-lane tree clocked lane 3's brick
buffers 27 ps before the mean and left 58.0 ps of skew at SS (run r31). With a
bound of 25 ps the builder added 631 cells and the skew fell to 34.7 ps (run
r32), and 40.0 ps in the layout of the RTL freeze (run r33).

Hold into the SRAMs is closed by the ECO stage's hold repair on extracted wires
with a margin of 8 ps (see SRAM hold). Every SRAM input comes from its register through at least one
gate, which gives it part of the delay. In release 1.0 (run r13) only 141 of
the 696 inputs needed buffers (301 in all). With the inferred clock gates the
registers behind them are clocked later than the SRAM they feed, and in the
routed layout of run r23 614 SRAM inputs have 1,458 buffers in front of them, a
median chain of two, within the four an input that the hold budget above allows
for. Half of those inputs (312) would meet hold without their buffers and keep
them for the repair margin alone. ``make hold-buffers`` reports the buffers by
class.

The project's clock check (``make clock-check``) measures every register and
SRAM clock pin on the routed layout with extracted parasitics. A pin's latency
is the arrival of the rising edge, midway between its early and late values, so
the derates cancel. The check fails above 380 ps of insertion delay or 60 ps of
skew. The figures of run r41 (release 2.1):

======  =====  ======  ==============  =========  ==============
corner  clock  sinks   latency (ps)    skew (ps)  SRAMs (ps)
======  =====  ======  ==============  =========  ==============
SS      clk    17,284  274.0 to 317.1  43.1       282.2 to 301.2
SS      pclk   715     157.4 to 177.9  20.5
FF      clk    17,284  174.2 to 203.3  29.1       176.1 to 188.7
FF      pclk   715     97.4 to 112.6   15.2
======  =====  ======  ==============  =========  ==============

Release 2.0 (run r33) had 288.2 to 328.2 ps and 40.0 ps of skew at SS, with
the SRAMs at 299.9 to 315.9 ps. One layout on the way to release 2.1 (run r39)
left the registers of one ``pclk`` gate 75 ps late at SS, behind an ICGx1 that
drove 58 um of wire, and failed the check with 90.0 ps of ``pclk`` skew. In
the layout of release 2.1 ``pclk`` has 20.5 ps of skew, and the check stops a
layout like that one.

Release 1.1 (run r23) had 9,940 sinks of ``clk``, 245.8 to 289.9 ps and 44.2 ps
of skew at SS.

Release 1.1 halved the sinks of release 1.0, and four lanes double them again.
Most registers hang behind one of about 1,900 clock gates, which the tree builder
reaches well before their last register, so the gated branches are deeper than
the ungated ones and are balanced against them less closely. The SRAMs hang
behind their lane's gate alone, which is why they came out early with the looser
bound.

Power grid
----------

Every row has M1 and M2 rails. A mesh of M5 and M6 straps at a 5.4 um pitch
carries the supply across the core. Above it, M7, M8 and M9 straps at a 21.6 um
pitch feed the mesh, each layer crossing the one below at right angles and
joined to it by a plain via array. The M9 straps are the block's supply pins, so
the top level connects to them directly. Over every SRAM, M5 straps join its M4
supply pins to the M6 mesh.

The first grid had no M7 straps and joined the M8 straps to M6 straps of the
same net lying under them, through stacked vias. Those stacks put V6 cuts 34 nm
apart against the deck's 45 nm, and drew M7 landing shapes wider than M7's
640 nm limit (run r07). Now no layer is joined to a layer two above it. The
M6-to-M7 and M7-to-M8 arrays use a 78 nm cut pitch and the M8-to-M9 arrays
114 nm, because the grid generator's default arrays break the deck's cut
spacing. The M7 straps take 0.544 um of each net in every 21.6 um, about 5% of
M7's signal tracks.

=====  ============  ==========  =========  ============================
layer  use           width (um)  pitch      direction
=====  ============  ==========  =========  ============================
M1     rails         0.018       row        east to west
M2     rails         0.018       row        east to west
M5     mesh          0.12        5.4 um     north to south
M6     mesh          0.288       5.4 um     east to west
M7     straps        0.544       21.6 um    north to south
M8     straps        1.6         21.6 um    east to west
M9     straps, pins  1.6         21.6 um    north to south
=====  ============  ==========  =========  ============================

Static IR drop must stay within 3% of the supply on each rail at the
workload's power, counting 1.2 mW for each fakeram_256x64 and 2.0 mW for each
fakeram7_2048x39. At four lanes the SRAMs take 23.2 mW (16 times 1.2 and twice
2.0). Release 1.1 drew 69.6 mW in all at two lanes (13.6 mW of SRAMs, run r24),
so four lanes should draw about 135 mW, or 2.9 W/mm² over the core, against
2.2 W/mm² at two lanes. The drop is mostly local, from the M9 straps down the
via stacks to the rails, so it follows the power density, and the 1.31% of
release 1.1 becomes about 1.7%. The top level adds its own drop from its bumps
to these pins, so the block keeps well inside its share.

Power
-----

The sustained workload of release 2.0 drew 122.7 mW at the typical corner (run
r35, an estimate, because the SRAM views are typical only). We split it by group
from the sign-off's own instance table and activity (``scripts/power_breakdown.py``,
run r38):

===============================  ======  ===========
group                            count   power (mW)
===============================  ======  ===========
fakeram_256x64 clock pins        16      53.81
fakeram7_2048x39 clock pins      2       7.26
SRAM access and leakage          18      2.58
SRAM estimates of the limits     18      23.20
clock buffers                    3,848   12.22
registers                        17,981  12.01
logic                            53,723  10.11
clock gates                      1,928   1.31
hold buffers                     5,187   0.20
total                                    122.70
===============================  ======  ===========

The SRAM views charge 1.345 pJ on each edge of the clock pin, whatever the
enable, so 61.1 mW go to clock pins that mostly do nothing. Leakage is 2.7 mW,
of which 2.3 mW is the SRAMs' own (0.28 mW SLVT and 0.10 mW LVT cells), so
threshold swaps can only save tenths of a milliwatt. The 23.2 mW that the
limits add for the SRAMs (1.2 mW for each fakeram_256x64 and 2.0 mW for each
fakeram7_2048x39) is a fixed estimate that no design change moves.

Each SRAM wrapper therefore gates its macro's clock with the chip enable, through
an ICGx1 of its own (``u_gate``, test enable ``test_mode``), so that the clock
pin sees an edge only in a cycle that reads or writes. The enables are high in
these shares of the workload's core clock cycles. The lane SRAMs' pins already
miss the cycles in which their lane's gate is closed (7.4%), so a gated pin
draws the full-rate 3.63 mW times its share:

===========  =========  ================  =============  ==============
SRAM         instances  enabled (share)   now (mW each)  gated (mW each)
===========  =========  ================  =============  ==============
buf_a        4          0.762             3.36           2.77
buf_b        4          0.726 to 0.762    3.36           2.63 to 2.77
depth        4          0.421 to 0.481    3.36           1.53 to 1.75
model        4          0.123 to 0.137    3.36           0.45 to 0.50
hash ways    2          0.080 to 0.083    3.63           0.29 to 0.30
===========  =========  ================  =============  ==============

The clock pins then draw 31.0 mW instead of 61.1, a saving of 30.1 mW. The 18
gates and the leaf buffers behind them add about 0.1 mW, so the workload should
draw about 92.7 mW, 24% below release 2.0. Release 2.1 was asked to draw at
most 110.4 mW, 10% below release 2.0, and to take the reachable figure as its
goal where the breakdown shows more, so the power goal is 93.0 mW
(``power_mw`` in the sign-off configuration). The saving rests on the typical
views. A compiled SRAM that gates its own clock inside would already draw little
in an idle cycle, and how much of the 30.1 mW it would still give is not known
here.

Gating changes no function. The macro's model makes its read data unknown after
an edge without the enable, so the design already takes read data only in the
cycle after the read. With the clock gated the data simply holds. The enable is
a gate of the schedule's registers, as before, and must now set up at the gate,
which is clocked one gate delay and one leaf buffer ahead of the macro. In
scan shift ``test_mode`` holds every gate open, as for the other gates.

Timing budgets
--------------

Hash read cycle
~~~~~~~~~~~~~~~

A lookup reads both ways of a bucket in one cycle and compares the two entries
in the next. The read data leaves the SRAM 239.8 ps after the edge (218 ps in
the typical-only view, with the 10% late derate), so the compare and its wires
have the rest of the cycle. The dispatcher channel keeps the compare between the
two pin edges, a few um from either.

==========================================  =======
item                                        ps
==========================================  =======
clock period                                740.7
setup uncertainty                           -22.2
SRAM clock to rd_out, late                  -239.8
setup of the compare register (SS)          -30.5
left for the compare and its wires          448.2
used at the first placement (run r02)       323.7
==========================================  =======

At the first placement (slow corner, ideal clocks) the compare into
``u_probe.hit`` has 124.4 ps of slack, and the address and data paths into the
hash SRAMs 340.9 ps.

In the 1.5 GHz grade the same cycle leaves 666.6 - 20.0 - 239.8 - 30.5 = 376.3
ps for the compare and its wires. Its first placement used 296.3 ps, with 86.8
ps of slack into ``u_probe.hit_index`` (run r55), because synthesis at that
period builds a faster compare. The z-test's read-modify-write loop had 92.7 ps
of slack from ``compare_word`` to ``write_word`` and 141.5 ps around the
forward path there.

SRAM hold
~~~~~~~~~

The SRAMs have a typical view only, so their 50 ps hold time holds at every
corner, and with the 8 ps hold uncertainty an input must not change until 58 ps
after the SRAM's clock edge. At the fast corner a flop's clock to QN is 23 to
27 ps (SDFHx1, LVT, with the 5% early derate). At the first placement, with
ideal clocks, 298 of the 696 SRAM inputs change earlier than that, the earliest
at 40.9 ps (17.1 ps short), and 510 have less than 20 ps of margin, about what
the skew between an SRAM and its flops will take.

We close hold with delay on the data side. At the fast corner a BUFx2 adds about
10 ps with one load and 15 ps as the last stage into a 5 fF SRAM pin, so four of
them add 44 ps. A flop and four buffers reach the pin at 68 ps, 10 ps after the
requirement, and the worst input gains about 25 ps for skew. The flow's hold
repair inserts them, and the soft pin-side halo keeps room for them next to the
pins. At the slow corner the same four cost about 80 ps. Of the 510 inputs with
less than 20 ps of hold margin, the one with the least setup slack at the first
placement has 121.2 ps (a data bit of a lane's brick buffer), so four buffers
still leave it about 40 ps.

At four lanes, chains of BUFx2 and BUFx4 grew to 7,636 hold buffers (run r28):
3,300 at input ports, 2,520 at SRAM inputs, 1,181 on scan shift paths and 550 on
other functional paths. The kit's delay cells (HB1xp67 to HB4xp67) give about
30 ps each at the fast corner, two to three times a BUFx2, in a cell of about
the same size. They are among the platform's barred weak sizes, which keeps them
out of synthesis and setup repair, and the flow now frees them for hold repair
alone and bars them again after it. With them the same layout needs 4,758 hold
buffers (run r29): 1,579 at input ports (median chain two instead of four) and
1,323 at SRAM inputs (median chain one instead of three), while scan shift and
other paths keep about the same count. Setup is unchanged after routing
(+14.1 ps against +14.3 ps at SS). The layout of the RTL freeze (run r33) has
5,187 hold buffers: 1,779 at input ports, 1,696 at SRAM inputs, 1,167 on scan
shift paths, 470 on other functional paths and 75 shared or at outputs.

The input ports need their delay because the port registers sit behind clock
gates and are clocked about 15 to 30 ps after the mean arrival that the budgets
count from, and the capture clock carries the 5% late derate. Clocking them
early from a higher branch would take the delay away, but a trial at two lanes
raised the skew at SS to 88 ps (run r20). Moving each port register one level
up its leaf tree in the four-lane layout took only 7 ps off the median shortfall
and no buffers at all (run r39), so the ports keep the tree's common leaf level
and the delay cells do the work.

We do not clock the SRAMs early. An SRAM clocked 40 ps before its flops would
meet hold without cells, but the offset is a skew between two trees, which moves
with the corner and with each SRAM's place, while hold binds at the fast corner
alone. The SRAM clock pins therefore join the register tree, so that every SRAM
sees the latency of its own flops at every corner, and the delay goes where the
hold requirement is.

In release 2.0 most scan shift and other functional ends (1,112 of 1,177 and 522
of 529, run r33) met hold without their buffers and kept them for a repair
margin of 10 ps, which had no measurement behind it. ``make hold-slack`` times
every endpoint at the fast corner as the flow does and compares it with the
sign-off's own table of the same layout. On the layout of release 2.0 the flow
read the endpoints within 30 ps of a miss at most 4.4 ps better than the
sign-off (run r38), so hold was then repaired to 5 ps over the 8 ps uncertainty.
On the layout with spare cells of release 2.2 the ECO stage read 5.0 ps at the
worst end and the sign-off 0.2 ps, both at input ports (run r46). The stage
reads both corners in one session and was more optimistic there than the
one-corner measurement, which was within 0.4 ps. The margin was then 8 ps, which
gave 3.5 ps at sign-off (run r47). Release 2.4's flow reads hold as the sign-off
does and repairs to 5 ps (see "Flow timing against the sign-off" below).

Release 2.0 repaired hold twice, on the estimated tree after clock tree
synthesis and on the global routes, and both repairs padded ends that the
routed layout did not need padded. Without the repair on the global routes only
9 ends were short at extraction, and without either repair 1,554 ends were
short: 609 SRAM inputs (median 21.6 ps), 741 input ports and other functional
ends (median 36.6 ps) and 204 scan shift ends (median 2.4 ps, run r39). Hold is
therefore repaired once, by the ECO stage on extracted wires of both corners,
and a second pass of the stage repairs what the incremental route moved. Each
end under the margin gets the smallest delay cell that covers its shortfall, and
another in the next round if it is still short. The layout of release 2.1 (run
r41) has 1,996 hold buffers, 10 of them added by the clock tree stage's setup
repair where its own changes broke hold:

============  ============  ============  =====================  ============
class         release 2.0   release 2.1   ends short without     release 2.2
============  ============  ============  =====================  ============
input port    1,779         1,144         766 ends, -31.5 ps     1,049
SRAM input    1,696         620           615 ends, -24.3 ps     640
scan shift    1,167         210           206 ends, +1.7 ps      483
functional    470           22            22 ends, +2.8 ps       103
shared, out   75            0                                    0
total         5,187         1,996                                2,275
============  ============  ============  =====================  ============

The fourth column gives the ends with buffers in release 2.1 and their median
slack without them, against the 5 ps margin. Release 2.2 (run r47) pads more
scan shift and functional ends that meet hold by less than the 8 ps margin.

Flow timing against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every repair decision of the flow rests on its own timer, so the flow must read
what the sign-off reads. ``make timing-correlation`` compares, end by end, the
setup at SS and hold at FF of a layout as the ECO stage read it at its end, as a
fresh session of both corners and as the fast corner alone read it, with the
sign-off's tables of the same layout. It sorts the worst 1,000 ends of each
class (internal registers, SRAM inputs, ends that input ports start, output
ports, clock-gate enables, and scan ends and outputs in the shift mode) and fails
when a class differs by more than 3 ps, unless ``flow/timing_residuals.tsv``
lists it with its figure and a reason that starts with "tool:".

Release 2.3's flow read setup up to 35 ps worse and the hold of input-port ends
up to 11 ps better than the sign-off (run r80). Each cause was removed in the
flow:

===================================  ==========================================  =========================================
cause                                effect in release 2.3 (run r80)             fix
===================================  ==========================================  =========================================
SDC read before the wires            port budgets against another reference      every session reads the SPEF, then the
                                     register; input-port hold up to 11 ps        SDC, then the SPEF again for its loads
                                     better
the router's own extraction          about 18% more capacitance; setup up to     ``flow/extract.tcl``: OpenROAD's
                                     18 ps worse                                 extractor with the platform's via
                                                                                 resistances, as the sign-off extracts
inputs of one net timed together     some ends up to 15 ps apart                 each input arc timed alone
===================================  ==========================================  =========================================

The port budgets count from the register nearest the mean clock arrival, which
the sign-off's SDC helper picks at each corner (``at_mean_arrival``). Several
of the layout's registers lie within hundredths of a picosecond of the mean
while their late arrivals spread over picoseconds, and the helper measures the
mean in the router's timer from its arrival reports and in the sign-off's timer
from path arrivals, so the two timers picked registers up to 5.7 ps apart in
late arrival, and the flow read input-port, clock-gate-enable and scan-shift
setup up to that much apart from the sign-off (runs r94 and r99). Every
extraction of the flow therefore also runs ``flow/references.tcl`` in the
sign-off's timer, one session a corner, on the routed DEF, the SPEF and the
functional constraints, and writes the registers that the helper picks there
beside the SPEF. The flow's readings on extracted wires count the ``-max``
budgets from the slow corner's register and the ``-min`` budgets from the fast
corner's; a reading of the fast corner alone counts both from the fast
corner's. The sign-off's runs of the shift mode take the functional mode's
registers, and so does the flow (run r105). Readings before extraction take
``at_mean_arrival``'s register. The final wires of an ECO pass can move the
picks, and the timer keeps a budget's reference register once it has one, so
the ECO stage makes its last reading in a session of its own on its output
(``flow/final_reading.tcl``). On both grades' layouts of release 2.5 every
class but the outputs reads within -2.4 to +0.2 ps of the sign-off at 1.35 GHz
(run r110) and -1.0 to +0.2 ps at 1.5 GHz (run r111) in the stage's last reading, a
fresh session of both corners and the fast-corner session, and the stage's last
line gives the sign-off's worst setup and hold:

==========================  =================  =================
figure (ps)                 1.35 GHz, r110     1.5 GHz, r111
==========================  =================  =================
ECO stage, setup and hold   9.6, 4.7           5.1, 4.0
sign-off, setup and hold    9.597, 4.716       5.153, 3.982
==========================  =================  =================

The output ports stay apart. The router's timer reads the reference register of
an output's budget with the derate against the check, and the sign-off does
not. Outputs therefore read 19.6 to 41.8 ps worse in setup and 5.6 to 23.3 ps worse in
hold (runs r110 and r111). The residual file gives the least pessimism of each output class in
either grade, and the output hold margin is derived from it: the 5 ps hold
margin less 5.5 ps. No output then gets a hold buffer that the sign-off does
not need.

With the flow and the sign-off in step, the hold margin only covers what the
incremental route moves after the repair, 1.2 to 2.3 ps in run r81, and it is
5 ps in both grades. The threshold swaps spend setup down to the setup margin,
and the route after them took up to 1.7 ps. A hold buffer stays where setup
keeps the setup margin (10 ps at 1.35 GHz, 6 ps at 1.5 GHz) or, in the 1.5 GHz
grade, 2 ps, since a delay cell there costs about 14 ps of setup at SS. Where
no cell in front of the end keeps that, the cell goes in front of an input pin
of the end's shortest path instead, the nearest to the end through which setup
keeps it, so that only the paths through that pin are delayed. On a 1.5 GHz
layout of run r97, ``g_lane[3].u_lane.out_valid`` had 17.8 ps of setup and
needed 13.5 ps more hold. Its shortest path enters the last gate at A1, with
53 to 90 ps of setup, and its longest at A2, and an HB2xp67 in front of A1 took
its hold from -8.5 to +10.3 ps (run r98). The layouts of release 2.5 (runs
r110 and r111) need no such cell.

Four lanes: broadcasts, feed and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four lanes stretch the shared paths across a die 257 um wide. Each of them is
one register stage from end to end, and none has a timing exception.

- The frame (the pose increments CZ, CU and CV with TZ, TU, TV and the rest)
  goes from the transform's word registers to every lane's stepper, which
  copies it when ``cfg_load`` is high. The words are stable from ``cfg_load``
  until the next commit, but we time the path as one cycle all the same. The
  placer puts the transform where its wires are shortest overall, east of the
  middle in the layout of the RTL freeze (the median of its registers at
  x = 152 um, run r33), so lane 0's copy is the farthest, about 130 um away.
- The brick origin (``asg_brick``) is registered in the transform and goes to
  every lane, with ``asg_valid`` to one of them. The same wires serve every lane,
  so the worst case is again the lane farthest from the transform. The worst
  path from the transform into lane 0 had 83.0 ps of slack at SS, and into
  lane 3 128.7 ps (run r33).
- The depth window goes from the depth input at the west edge to the four depth
  SRAMs. ``dwr_data`` is registered beside the pins and written into each lane's
  ``depth_write_data`` slice column next cycle, which at lane 3 is about 190 um
  east. The worst path into lane 3 had 208.9 ps of slack at SS (run r33).
- The merge reads all four model windows at once. Each lane answers three
  cycles after ``mrg_read`` from its ``compare_word`` column, the merge registers
  the minimum of lanes 0 and 1 in ``pair_low`` and of lanes 2 and 3 in
  ``pair_high``, and the minimum of the two pairs is taken as the buffer entry
  is written. The pipeline is as deep as at two lanes, where ``pair_high`` is
  left out, so the eight-entry buffer covers it as before (see "Far values after
  the merge"). What four lanes add is the second pair register and a 16-bit
  compare and select between the pair registers and the buffer. The merge stands
  in the south part of the die, level with the lanes' model SRAMs (registers
  between x = 6 and 109 um, median 55 um, run r33). At SS the path from lane 3's
  ``compare_word`` into ``pair_high`` had 51.9 ps of slack, lane 0's into
  ``pair_low`` 84.0 ps, and the new path from the pair registers into the
  buffer 93.6 ps (run r33).

The dispatcher must hand out one brick every 128 cycles to keep four lanes at
one brick each every 512 cycles. An entry that probes all four buckets and then
allocates takes 16 cycles from IDLE to the handoff (one to start, three for each
bucket read, compare and decision, one each for the write, the in-flight check
and the issue). The brick origin unit takes 22 cycles a brick and accepts the
next brick when it hands one to its lane. So a brick can be handed out about
every 23 cycles (3,092 handoffs in the bench's hash run were 23 cycles apart),
more than five times the rate that four lanes use, and a burst
of collisions costs no lane time as long as the lanes hold bricks in their
slots. At two lanes the same unit was used at half that rate.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, so the tree's
insertion delay does not count against them, but a port register's own offset
from the mean does. Every stream port is registered next to its pin. ``s_vis``,
``m_breq`` and ``m_model`` have a two-entry register slice, ``s_depth`` a ready
flop and a data register, and each lane's ``s_brick`` and ``m_brick`` one
register each (see the brick buffers above). An input path is therefore a pin
buffer, a short wire and a flop, and an output path a flop, a wire and a pin
buffer.

=========================  ======  ========  ================================
ports                      budget  inside    worst slack at first placement
=========================  ======  ========  ================================
s_depth, m_model           330     388.5     126.2 in, 245.0 out
s_vis                      300     418.5     160.1 in, 293.3 out
m_breq, s_brick, m_brick   400     318.5     78.3 in, 180.5 out
APB (pclk)                 2,000   2,850.0   2,029.9 in, 2,678.3 out
=========================  ======  ========  ================================

Times are in ps, and "inside" is the period less the setup uncertainty and the
budget. The slacks come from the first placement (run r02), when the brick
ports still had two-entry slices. The worst input was ``m_brick_tready``, which
enabled the skid registers of the lane's write-back slice. In release 1.1 it
enables the lane's ``m_brick`` port register (the 128 data flops and TVALID,
TLAST and TUSER). The scan ports leave a fifth of their clock's period outside
in each mode, and the resets, which only feed their synchronizers, are bounded
by one period of their own clock.
