C model
=======

The C model computes what Cinclodes-TSDF computes, bit for bit, from the 19
configuration words to the brick pool and the model windows. It follows the
arithmetic of :doc:`plan` literally and is the reference in two places: the
unit tests of the arithmetic pipelines call its functions for every vector, and
its generator writes the expected files of every test case in
:doc:`verification`. It is plain C99.

Files
-----

=================  ==========================================================
file               contents
=================  ==========================================================
tsdf_model.h       configuration word order, per-frame constants and the
                   arithmetic functions
tsdf_frame.c       ``tsdf_cvt``, ``tsdf_frame_constants``, ``tsdf_origin``
                   and ``tsdf_hash``
tsdf_arith.c       ``tsdf_seed``, ``tsdf_recip``, ``tsdf_project`` and
                   ``tsdf_update``, one voxel at a time
tsdf_volume.h/.c   the system model: hash table, pool, passes, core reset
                   and commit
check_arith.c      hand-worked values of the arithmetic
gen_cases.c        scenes, brick lists and the scripts of every run
model.mk           build, self-check and case targets
=================  ==========================================================

Arithmetic
----------

Shifts are floors, products are exact and "wrap" keeps the low 32 bits, as in
the specification. The per-frame constants are computed in 128-bit integers,
because KU and KV reach 34 bits and their products with the voxel edge 66 bits.
The voxel functions need no more than 64 bits. Floating point is never used in
the model itself.

A few choices fix what the specification leaves open:

* ``tsdf_project`` applies the near limit as well as the window test, so
  ``inside`` is 0 for Z < ZNEAR or Z <= 0.
* ``tsdf_recip`` returns 0 with L = 0 for Z <= 0. Such voxels are skipped
  before the reciprocal is used.
* ``tsdf_update`` returns ZM = 65535 and ``near`` = 0 when the voxel sends no
  z-test, and returns the word unchanged when it is skipped.
* BAND is clamped at 0 for a negative voxel edge. No distance is below a
  negative band, so the behaviour is the same and the value fits 16 bits.

``check_arith`` holds about fifty hand-worked values (the seed table ends, the
conversion of 1.0, NaN, infinities and denormals, the reciprocal of 1.0 m, a
point on the optical axis that lands one column left of the principal point,
voxels one unit below and exactly at ZNEAR, the four rounding ties and a
saturated weight). It also checks that the reciprocal stays in range for every
mantissa.

System model
------------

``tsdf_volume_t`` holds the hash table (2,048 buckets of two ways, empty ways
at 39'h7F_FFFF_FFFF), ``next_free``, the counters, the applied configuration
and the pool of 4,096 bricks of 512 words. Entries are handled one at a time in
list order. An entry without the brick bit does nothing, a dropped entry only
counts, a new brick is fused from empty voxels without a read and a hit fuses
the current pool content. A block listed twice is therefore fused twice, the
second time from the first result. The model window of a pass is the per-pixel
minimum of ZM over the pass, with 65535 where no voxel was near the surface.

An empty way holds all ones, which are also the coordinates of block
(-1, -1, -1). The lookup tests the index before the coordinates, so that block
never hits an empty way.

A core reset clears the table, ``next_free``, the counters and the
configuration and keeps the pool. A pass cut by a core reset marks every brick
it could have touched as unknown, because the cut may fall before or after any
of its write-backs. A brick becomes known again when it is allocated after the
reset. The generator calls ``tsdf_volume_commit`` at the point where the core
takes the commit, which it derives from the rules in :doc:`plan` for each
script.

Case generation
---------------

Scenes are convex rooms of planes (walls, floor, ceiling and slanted panels)
seen by a pinhole camera, with a little depth noise and a few pixels without a
measurement. A window is rendered by casting the ray of every pixel centre, and
the brick list of a window comes from the blocks around its measured surface
points. Each candidate is fused once by the model, and the list takes the
bricks with near-surface voxels, a few that are only in the frustum, and a few
beside it, in a fixed pseudo-random order. The scene is made in double
precision with no library function other than ``sqrt`` and ``floor`` and with
contraction disabled, so that the files depend neither on the compiler nor on
the host's math library.

``make cases`` builds the generator, writes every run into
``build/model/cases/`` and compares the result with ``tests/cases/``. Any
difference fails the target. ``make cases-update`` writes the files into
``tests/cases/``. ``make model-check`` runs ``check_arith``.

The generator also holds the kplane case, which it writes only when the case
is named (``gen_cases DIR kplane``), so ``make cases`` neither writes nor
compares it. ``make bench-kplane`` writes it into ``build/model/kplane/`` and
plays it on the bench for its cycles a brick (:doc:`verification`, section
"Close-range k-plane").

Script conventions
------------------

The scripts rely on the following readings of :doc:`verification`.

* WAIT_PASSES B waits until B model windows in total have been received since
  the start of the case. No window of a cut pass is ever received, because the
  reset comes long before its merge.
* Every EXPECT_COUNTS follows WAIT_IDLE and 200 cycles of WAIT_CYCLES, so the
  status snapshot is fresh.
* After WAIT_COMMIT the script waits 64 cycles before the next configuration
  write. CTRL already reads 0 only once the handshake is idle, so this is
  margin.
* A script never lets a window race a commit. A window sent after a commit
  request waits until the commit has been applied. A window that is meant to
  be fused with the old configuration has been loading for at least 40 cycles
  before the commit is requested.
* A core reset or a commit that is meant to meet bricks in flight follows
  WAIT_ENTRY of its list's first entry and the wait that :doc:`verification`
  derives (section "Resets and commits among bricks in flight"), and asks for
  the checks of argument A.
* Core and APB resets are held for 8 cycles.
* After an APB reset the configuration words keep their values.
* ``index.hex`` lists only bricks whose content is defined, and always one
  index past the highest written brick and index 4095, which must be
  untouched.

Cases
-----

The passes column counts the model windows that a run compares. The passes cut
by a core reset in stale and core_reset come in addition.

==========  ======  ========================================================
run         passes  intent
==========  ======  ========================================================
workload    4       four tiles of one frame where a wall meets the floor,
                    37 to 45 entries a pass, queued back to back, with the
                    later tiles reading the bricks they share with the
                    earlier ones
hash        6       eight blocks on one line of sight with one home bucket
                    fill its four-bucket chain, blocks of the next buckets
                    spill past it, a ninth block and a block of the next
                    bucket are dropped and every chain position is hit
                    again, two chains that share two buckets drop a fifth
                    block, then bricks outside the frustum fill the pool to
                    ``next_free`` = 4095 in two passes and a new block whose
                    chain still has an empty way is dropped
repeat      8       a block twice in a row, blocks again a few entries later,
                    entries without the brick bit, a second pass over an
                    overlapping window, an empty list, a list that ends
                    on an entry without a brick, and four passes of one
                    block each, listed while its last write-back is open
stale       4       stale pool, a full pass, the same blocks again over a
                    pool made stale again, a pass cut by ``rst_n`` in the
                    middle of every lane's second brick, then a new
                    configuration and two passes of the same blocks, all new
                    again from index 0
walls       3       a wall normal to i, j and k seen from 4 m, one voxel a
                    pixel, 16 bricks with a full plane of near-surface voxels
                    each, plus free-space bricks
geometry    8       windows at (0, 0), (608, 448), (317, 93) and (45, 301),
                    a grazing floor with ZNEAR at the exact Z of a
                    near-surface voxel, a tilted wall with ZNEAR at the
                    median Z of its band, a camera inside a brick with
                    ZNEAR 0, and a tilted wall seen obliquely at half a
                    pixel a voxel, where near voxels of bricks in different
                    lanes meet on one pixel
stalls      2       two passes of ordinary traffic for the random stalls
core_reset  4       ``rst_n`` after one commit, cutting a pass that reads in
                    the middle of every lane's second brick, and after two
                    commits with the lanes idle, each followed by a commit of
                    the words still held on the APB side and the same pass,
                    with the same window both times; the window of the first
                    of these is offered from the first cycle after the reset
apb_reset   4       ``presetn`` in mid-pass with no effect on the results, a
                    write refused while a commit is pending, and a second
                    ``presetn`` that withdraws that commit, so the next pass
                    keeps the configuration the core holds
commit      6       a commit that reaches the core in the middle of every
                    lane's second brick, taken after that pass, and commits
                    requested while the next window loads and after it has
                    loaded, both taken after its pass
idle_reset  1       the start-up reset, one commit and a pass of six bricks
==========  ======  ========================================================

The hash run fuses about 4,100 bricks, which takes roughly 540,000 cycles on
four lanes, and the geometry run fuses 242 bricks in about 46,000 cycles. Every
other run fuses at most 166 bricks and ends within 33,000 cycles.
