Design review
=============

The plan was reviewed twice before design work, once more for the changed
lane of release 1.1 and once for the four lanes of release 2.0, each time by reviewers who had no part in the design and
who reported faults only with a failing case. The table keeps each finding that held for the plan, how the plan was
changed, and the bench run or layout run that covers it. Bench runs are the
``+test=`` runs of :doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-01
     - With an L-stage pipeline a brick's last L/2 fuse writes land after the
       buffer swap, while the other buffer still needs 256 stream-out reads and
       256 stream-in writes, so a brick takes about 512 + L/2 cycles.
     - serious
     - Spill writes take the first odd slots after the swap, the first stream-in
       writes follow, and the last stream-in writes use the idle odd slots at the
       start of that brick's own fuse (see the slot table in :doc:`plan`).
     - ``workload`` prints ``lane_brick_cycles`` at the real depth; the lane's
       assertions check one access per SRAM a cycle in every run.
   * - DR-02
     - A wall normal to the slowest stepping axis sends 64 near-surface voxels
       in a row to a z-test that takes two cycles each; an 8-entry queue stalls
       about 48 cycles a brick.
     - serious
     - A 64-entry queue, with room reserved for every voxel in flight, so that a
       one-voxel band (BAND is half a voxel) never stalls the issue. Release
       1.1 serves two requests of one word together from 20 entries, which
       keeps the bench's walls at 512 cycles (:doc:`plan`, section
       "Reservation and queue depth").
     - ``walls`` prints cycles a brick for a wall normal to each axis.
   * - DR-03
     - A newly allocated brick was read, so after a core reset index 0 returned
       a stale brick of high weight and the old surface survived.
     - serious
     - A new brick is not read; the lane fills its buffer with empty voxels.
     - ``stale``: stale pool, ``rst_n`` alone in mid-traffic, new bricks
       compared with the model from empty bricks.
   * - DR-04
     - Each pass ends with the merge, the model clear, the depth reload and the
       pipeline drain, so a figure taken over many short passes cannot reach
       512.
     - serious
     - ``lane_brick_cycles`` is measured inside a pass, the gap is printed as
       ``pass_gap_cycles``, the next window loads during the merge, and cleared
       model words are flagged instead of written.
     - ``workload`` runs several passes and prints both figures.
   * - DR-05
     - Lanes reloaded their increments at a commit, so a brick could be fused
       with two poses.
     - serious
     - A commit is applied only at a pass boundary, with the lanes idle and the
       merge done.
     - ``commit``: a commit while every lane is mid-brick.
   * - DR-06
     - With a toggle handshake a reset of one domain alone looked like a commit
       to the other, and the core could apply a zeroed configuration.
     - serious
     - A four-phase level handshake whose idle state is each side's reset value;
       the core keeps its configuration through an APB reset and accepts no
       window or entry after a core reset until a new commit is applied.
     - ``apb_reset`` (``presetn`` alone in mid-pass) and ``core_reset``
       (``rst_n`` alone after one and after two commits).
   * - DR-07
     - A gate enable that resets to idle stops the clock of an idle unit, so a
       synchronous reset never reached it.
     - serious
     - Every clock gate is enabled while its domain's reset is asserted, and the
       resets are held for at least four clock edges.
     - ``idle_reset`` in the four-state simulator (``make bench-xsim``); the
       shift-exit run of ``make scan-sim`` shifts random data through every
       chain, leaves shift mode, resets and checks every control output.
   * - DR-08
     - Voxels behind the camera projected into the window and were fused, and
       the seed table has no entry for z <= 0.
     - serious
     - Voxels with Z below ZNEAR (or not positive) are skipped before the
       reciprocal; the window test is exact.
     - ``geometry``: bricks across z = 0 and just above and below z_near.
   * - DR-09
     - The 4,096th allocation took index 4095, the empty marker.
     - serious
     - An allocation is dropped once ``next_free`` reaches 4,095, and counted.
     - ``hash``: the full index pool, then a dropped block.
   * - DR-10
     - Two delay buffers miss the fakeram's 50 ps hold at FF, and an early SRAM
       clock costs half the skew budget.
     - serious
     - No early SRAM clock; hold delay cells in the pin-side halo, about four an
       input at FF, counted in the cell budget.
     - Sign-off's hold check at FF on the routed and extracted layout, which
       covers every fakeram pin; ``make clock-check`` over every flop and the
       ten SRAM clock pins at both corners.
   * - DR-11
     - The floorplan fits only at four lanes.
     - serious if LANES < 4
     - :doc:`plan` derives the floorplan for four, three and two lanes.
     - The floorplan target check at the chosen LANES.
   * - DR-12
     - The hash read budget is about 425 ps, not 465, and a blockage on every
       channel would push the compare out of the dispatcher's channel.
     - minor
     - Budget restated; the dispatcher channel has no blockage.
     - Sign-off's SS setup through both hash SRAMs' ``rd_out`` on the routed
       layout; ``make hash-channel`` checks that the compare cells and the
       probe registers lie in the channel.
   * - DR-13
     - ``s_depth_tuser`` had no width for the window origin.
     - minor
     - ``s_depth_tuser[31:0]`` carries (u0, v0) on the first beat.
     - ``geometry``: windows at several origins.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-14
     - With two tracked indices a lane, a brick still streaming out could drop
       out of the in-flight check once the lane took its next bricks, so a
       repeated brick was read before its write-back ended and one update was
       lost.
     - serious
     - Four tracked indices a lane, from dispatch to the last write-back beat;
       no lane gets a fifth brick.
     - ``repeat``: a block listed again while its brick is in a lane.
   * - DR-15
     - Nothing made the fabric return a lane's reads in order, and the data
       carries no index, so two bricks could swap places.
     - serious
     - Rule in :doc:`interface`: a lane's reads return in request order, one
       whole brick after another.
     - ``stalls``: fabric latency varies between requests; the bench checks
       the order.
   * - DR-16
     - A window loaded during the merge was fused with a pose committed after
       it had been accepted.
     - serious
     - A commit is taken only when no window is loaded or loading, and a window
       does not start while a commit is pending.
     - ``commit``: a commit issued after the next window was queued.
   * - DR-17
     - Configuration words could change between the commit and the core's
       conversion, or be reset by ``presetn`` under it.
     - serious
     - The core copies all 19 words in one cycle when it takes the commit;
       configuration writes are refused while a commit is pending.
     - ``apb_reset``: writes refused while pending, ``presetn`` in mid-pass.
   * - DR-18
     - After a core reset, the remaining beats of an interrupted read were taken
       as the start of the next brick.
     - serious
     - ``m_breq_flush`` tells the fabric to cancel reads and drop open
       write-backs; the brick streams stay closed until it falls.
     - ``stale``: ``rst_n`` in mid-brick with the fabric still running.
   * - DR-19
     - A window with no visible bricks had no entry to carry TLAST, so every later
       list paired with the wrong window.
     - serious
     - The ``brick`` bit of an entry; an entry without it only ends the pass.
     - ``repeat``: an empty list.

Review of release 1.1
---------------------

Release 1.1 changed the lane's microarchitecture: a five-stage projection, the
brick word read four cycles after the issue, L = 17, a z-test queue of 20
entries served in pairs, far values swept into the model window, a restoring
divider of seven stages, one frame copy in the transform and an eight-entry
merge buffer. The reviewer had the requirements, the changed plan and the RTL,
and worked these cases through them:

- A wall normal to k at the new queue depth, with every request in a word of
  its own or on one pixel. Argued, and simulated with the z-test alone and
  assertions on (24 seeds, ten request patterns). The queue peaked at 19 of 20
  entries, and a copy with the room limit raised by two overflowed.
- The fuse write in an odd slot at L = 17, with back-to-back bricks in both
  buffers and stalls on both brick streams. Simulated with the lane alone, 400
  bricks a run and five core resets in mid-brick; every brick came back exact.
- Repeats in the z-test's forwarding: runs of requests to one word or one
  pixel, a pair followed by a request to its word, pair after pair. Simulated.
- A core reset in mid-brick, during the sweep and during a merge, and the first
  access after reset. Simulated at the lane and the z-test, and argued for the
  block.
- The merge buffer with a stalled ``m_model``, the sweep against merge reads,
  and a commit against the single frame copy. Simulated for the merge, argued
  for the rest.

The harnesses were built outside the repository. The review found no case in
which the RTL fails. It reported the two faults of the plan below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-20
     - The SRAM schedule still gave the fuse read 12 cycles after the pair
       issue, where the RTL reads 4 cycles after it (a trace showed the issue
       in cycle 521, the read in 525 and the write in 538). A slot check built
       from the plan would have been eight cycles off.
     - minor
     - The brick-buffer table, the lane pipeline, the slot table and the
       first-issue threshold of 248 words now follow the RTL.
     - The slot table was checked against a trace of the ``workload`` run,
       from a copy of the lane RTL that logs every buffer access, built
       outside the repository. The lane's assertions check one access per SRAM
       a cycle in every bench run.
   * - DR-21
     - A core reset in the middle of a model window ends it without TLAST, and
       the next window is sent whole. A receiver that frames by TLAST sees one
       window of 256 + k beats, and one that counts beats is shifted from then
       on. The plan said nothing about ``m_model`` across a core reset.
     - minor
     - The plan and the integration notes say that a window cut by the core
       reset is abandoned without TLAST, and that the ``m_model`` receiver
       shares the core's reset.
     - ``make unit-merge``: windows cut by a core reset at every beat, with the
       port stalled and the buffer full. No bench run resets the core during
       a merge.

Review of release 2.0
---------------------

Release 2.0 builds the block at four lanes: 18 SRAMs, a die 257 um wide, the
frame and brick origins sent to four lanes, four model windows merged, and 1,113
pins on the north edge. The reviewer had the requirements and the changed plan,
read the RTL to check its claims, and worked these cases:

- The clock insertion to lane 3's model SRAM at SS, from the clock report of
  the first four-lane layouts. Checked by arithmetic.
- A frame step reaching the farthest lane in the cycle of ``cfg_load``, with a
  commit while a lane is mid-brick. Read in the RTL, and simulated with a
  commit case whose request arrives while all four lanes are fusing.
- A four-way minimum with a z-test repeat on one lane. Read in the RTL, and
  ``make unit-merge`` at four lanes (5,552 windows, 1,457 of them with the
  buffer full).
- The dispatcher keeping four lanes fed with bricks that probe four buckets.
  Measured in the hash run: a brick every 23 cycles, against one every 128
  needed.
- The north edge's pins, counted against the stripe widths and the routed
  layout's pin spacing.
- A core reset in mid-brick on all four lanes, and the first access after each
  reset. Simulated with the stale, core_reset and apb_reset cases moved so that
  every lane was fusing and a write-back was open.

The review found no case in which the RTL fails. It reported the six faults of
the plan and the bench below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-22
     - The requirements share the IR-drop limit between the levels, but the
       plan gave the block the whole 3%. At the four-lane estimate of 1.7%, a
       parent that takes 1.5% from its bumps to the block's pins would leave
       the cells 3.2% below the supply.
     - medium
     - The block keeps 2% and leaves 1% to the parent (:doc:`plan`, "Power
       grid", and :doc:`integration`). A goal of sign-off holds the block's
       drop to 2%.
     - The sign-off goal ``ir_drop_pct`` at most 2.0, with the ``ir`` check.
   * - DR-23
     - The pin placer packed lane 0's brick pins but spread lanes 1 to 3 over
       their whole stripes (run r30): lanes 2 and 3 had ``m_brick`` pins over
       their own SRAM column, up to 61.3 um from their registers, and no lane's
       pins were lane 0's moved.
     - medium
     - The floorplan places every lane's 274 brick pins itself, two M5 tracks
       apart from 2.16 um into the stripe, in one order, so every lane's pins
       are lane 0's moved by the pitch.
     - ``make targets`` (in CI) fails when a lane's brick pins are not lane
       0's moved by the pitch. On r30's layout it failed with 142, 143 and 143
       pins.
   * - DR-24
     - The plan said no SRAM was clocked early and the SRAMs lay inside the
       registers' spread, but in the first four-lane layouts a hash SRAM and,
       later, lane 3's brick buffers were the earliest sinks, and the skew at
       SS reached 58.0 ps (run r31) against 60.
     - low
     - The skew is given over every flop and SRAM, and the tree builder's skew
       bound went from 40 to 25 ps, which gave 34.7 ps at SS (run r32).
     - ``make clock-check``, which counts the SRAM clock pins.
   * - DR-25
     - The plan said the merge was one stage longer at four lanes, but the
       minimum of the two pairs is taken as the buffer entry is written, so the
       pipeline has the same depth as at two lanes, and the new path (pair
       registers through a 16-bit compare into the buffer) had no figure.
     - low
     - The text follows the RTL and gives that path's slack.
     - ``make unit-merge`` at four lanes, and the setup report of the
       release layout.
   * - DR-26
     - Figures in the plan were off: the east strip is 59.18 um, not 59.04; an
       allocation takes 16 cycles to the handoff, not 17; the lane regions and
       the slice columns were still given for two lanes.
     - low
     - Corrected from the floorplan and placement logs of the four-lane layout.
     - None needed.
   * - DR-27
     - At four lanes the committed bench no longer hit its own cases: in
       ``stale`` every lane had issued 0 voxels at the core reset and no
       write-back was open, in ``commit`` every request reached the core with
       each lane at 0 or 256 voxels issued, and no run offered ``s_depth`` in
       the first cycle after ``rst_n``.
     - medium
     - The generator waits for the list's first entry and then a time derived
       from the lane timing, which it checks at two, three and four lanes, so
       the stale reset, the first commit and the first reset of core_reset
       find every lane mid-brick. The core_reset case offers ``s_depth`` in the
       first cycle after ``rst_n``.
     - ``stale``, ``commit``, ``core_reset`` and its stalls run: the bench
       fails a reset or commit without a running pass and an open write-back,
       and bound assertions require every lane mid-brick (see
       :doc:`verification`).

Release 2.1: SRAM clock gates
-----------------------------

Release 2.1 gates each SRAM's clock with its chip enable in the SRAM wrapper, to
recover the clock-pin power that the SRAMs' views charge on every edge. A
reviewer who had no part in the change got the requirements and the changed
plan, read the RTL change and the SRAMs' models and views, and worked these
cases:

- Every use of an SRAM's read data, and the cycle it comes in. Read in the RTL,
  and simulated with a wrapper that inverts the read data in every cycle but
  the one after a read: all 12 bench runs pass, and the same inversion in the
  cycle after a read fails all 12.
- The first access after each reset and after power-up with unknown state, with
  the hash clear that writes every bucket. Read in the RTL and the gate's
  model, and simulated in four states (core_reset, idle_reset, apb_reset,
  hash, repeat and workload).
- The model word's read-modify-write with a repeat forwarded, and the hash
  compare in the cycle after the read. Read in the RTL, and the repeat, walls,
  geometry and hash runs.
- Scan shift and capture with ``test_mode`` high, which holds every gate open,
  against both modes' constraints.
- The insertion delay to an SRAM through its gate at SS and FF, and the setup of
  the enable at the gate, with the kit's Liberty in a timing model of the new
  stage.
- The power saving, recomputed from the enables' shares and the views' energy
  per edge, with the edges counted in the workload run.

The review found no case in which the RTL fails. It reported the four faults of
the plan below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-28
     - The plan's gated clock-pin power multiplied each lane SRAM's present
       pin power by its enabled share, but that power already misses the 7.4%
       of cycles in which the lane's gate is closed, while the share counts
       every core clock cycle. The gated pins draw 31.0 mW, not 28.7, and the
       workload about 92.7 mW, so the plan's goal of 91.0 mW could not be met.
     - medium
     - ``scripts/power_breakdown.py`` takes the full-rate pin power times the
       share, and the goal is 93.0 mW.
     - The power check of the release run, against the goal in the sign-off
       configuration (run r41).
   * - DR-29
     - The clock tree section still placed each SRAM on a leaf of its own four
       or five buffers below its lane's gate. An ICGx1 and a leaf buffer into
       the SRAM's 25 fF pin cost about 30 ps more at SS than the leaf alone, so
       the SRAMs would be clocked about 30 ps later unless the tree builder
       balances the gate and its leaf, and a gate driving the pin directly
       would break the insertion limit and the pin's slew limit.
     - medium
     - The tree builder sees each gate's output as a clock net and builds its
       leaf before balancing, and the section now gives the SRAMs' arrivals of
       the routed layout.
     - ``make clock-check`` on the routed layout (insertion and skew at SS and
       FF, SRAMs counted), and the sign-off's slew check (run r41).
   * - DR-30
     - The plan said every unit clock gate of a domain is enabled while its
       reset is asserted, but the SRAM gates follow their enables, which are
       low in reset except the model SRAM's sweep.
     - low
     - The text exempts the SRAM gates, which hold no reset state.
     - The core_reset and idle_reset runs in four states.
   * - DR-31
     - The plan gave 110.4 mW as the job's target without its origin, and its
       power goal was not written where a check reads it.
     - low
     - The plan says the 110.4 mW is 10% below release 2.0, and the goal
       stands as ``power_mw`` in the sign-off configuration.
     - The sign-off's power check (run r41).

Release 2.2: spare cells and the metal-only ECO
-----------------------------------------------

Release 2.2 adds spare cells and a metal-only ECO stage. The spare flip-flops
join no clock tree and no scan chain, but an ECO that uses one joins it to a
clock leaf, so the spare plan and the ECO procedure were reviewed after the
release by a reviewer who had no part in them and got the requirements and the
changed plan (the specification's section "Spare cells", the integration notes
on spares and metal-only ECOs, and the change-file format). The reviewer ran
the spare report on the release layout, parsed its DEF, ran the reference
script on change files of its own, and read the trials' records and the base
sign-off's timing table, and worked these cases:

- A fix that needs a flip-flop behind a clock gate and in the ``pclk`` domain,
  and a fix that needs more spares of one type than a group holds. The nearest
  spare flip-flop lies at most 16.5 um from any ``pclk`` register, and the third
  nearest XOR2 at most 38 um away in a lane and 58.6 um in the transform.
- Far spares across corners: the hash compare's cells lie 28 to 41 um from a
  spare with 110 to 122 ps of setup slack at SS, and a spare 30 um away cost 44
  ps in the lane trial.
- The spares' count, mix and area against the plan (1.633 um² a group, 133.9 um²
  and 1.31% of the cells), and whether the base-layer proof of the stage can
  miss a change (it compares every cell, fill and taps included, and every
  special-net shape).

It found no fault in those cases. It reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-32
     - A trial's equivalence reference is the base synthesis with the change
       file applied, so a mistake in the change file stands on both sides and
       passes the equivalence check. Only the rtl check compares the layout
       with the changed RTL, and it rests about 500 points on random cycles,
       the z-test's queue count and reservation among them. A change file that
       is wrong only when the queue is full could pass.
     - medium
     - The integration notes ask an ECO's sign-off to show that no register
       which the change file touches, or which the new cells feed, is among
       the rtl check's unproved points (``points.txt``), and to run the bench
       on the changed netlist once the bench expects the fix. A trial's bench
       is the locked one, which judges the unchanged design, so the trials
       rest on the rtl check alone.
     - Lane trial against its RTL (run r49): none of ``word_cleared``,
       ``merge_valid`` or the spare flip-flops is among the 490 unproved
       points. APB trial: the rtl check run again for its points (run r54).
   * - DR-33
     - The spare flip-flops are DFFHQNx1, which have no scan input, so a
       register that an ECO builds from one stays out of every chain, and the
       block's full scan loses it (four registers in the lane trial). The scan
       simulation reads the placed netlist only, so no ECO layout had been
       shift-simulated.
     - medium
     - None in release 2.2: the flip-flops stay non-scan, because tied low they
       join no chain and the scan plan stays as it was. An ECO's record must
       list its unscanned registers (the lane trial's four are in its record).
       SDFHx1 spares with SE and SI tied, which an ECO could stitch into a
       chain with metal alone, would cost 12.0 um² and are left to a later
       layout. Release 2.4's base layout carries them, and the stage
       stitches them (see Release 2.4 below).
     - The scan simulation of the lane trial's routed netlist shifted all 17
       chains and passed (run r50, by hand), so the ECO left the chains
       intact. For the SDFHx1 spares it closes with the lane trial stitched on
       the new layout, ``make scan-sim-eco`` passing with the ECO's list and
       failing with the base list, the planted link and enable faults
       failing, and the ``pclk`` flip-flop of DR-44. A build of the fixes of
       DR-39 to DR-44 passed each of these. Closed on release 2.4's signed-off
       layout (commit d7255e7, runs r85 and r89): the lane trial stitched
       late0 to late3 into chains 0, 2, 8 and 10 (1,080 to 1,081 and 1,079
       to 1,080 flops, parity flipped), its scan simulation passed with its
       own list, ``tests/faults/scan_faults.sh`` failed the base list, the
       planted link and the enable fault, ``tests/faults/scan_pclk.sh`` grew
       chain 16 to 716 flops with all 716 captured, and the trial's sign-off
       passed its 20 checks with the base layers frozen, its slack check
       judging the shift mode with the new links (hold 9.8 to 41.5 ps in the
       stage's reading).
   * - DR-34
     - The plan gave "a group for each 1.4% of its cells", which read
       literally is 71 groups a lane. The flow takes 1.4% of the unit's cells
       as spares, in groups of 13 (17 a lane).
     - low
     - The specification's wording follows the flow.
     - The placement log's group counts (run r47).
   * - DR-35
     - The ECO configurations held the limits and the block's settings but
       none of the block's goals (throughput, power of 93.0 mW, IR share of
       2%, cell area), so an ECO that added a stall or 0.3 mW would pass them.
     - medium
     - The goals stand in ``signoff/cinclodes_tsdf.goals.toml``, which the
       block's configuration and both ECO configurations include. A trial's
       run leaves out the goals with the function group, because the locked
       bench judges the unchanged design.
     - ``signoff validate`` of all three configurations and a load of the
       block's configuration (lock and design checks).
   * - DR-36
     - The stage reads hold with both corners in one session, a few ps better
       than the sign-off (7.4 against 3.5 ps on the base layout, 7.4 against
       3.0 on the lane trial), and never fails on slack, so a new short path
       near zero would read positive in its record.
     - low
     - The record names every changed pin under the flow's 8 ps hold margin,
       and the integration notes say that the ECO's sign-off run judges hold,
       and that spare buffers and inverter pairs give hold delay.
     - Both trials' stage runs (no pin under the margin; the lowest is 18.8 ps
       at a spare flip-flop's D) and their sign-off runs (runs r50 and r51).
   * - DR-37
     - A claimed flip-flop could keep its clock on the tie net while its D and
       QN were used, and the clock check would count it as a free spare. The
       reference script refused the documented ``use`` line, and it wrote a
       clock leaf's net (``clknet_leaf_97__004024_``), which the synthesized
       netlist lacks, as a new undriven net.
     - low
     - The stage refuses a claimed flip-flop whose clock stays tied, the
       reference script takes ``use`` lines and refuses nets that the
       synthesized netlist lacks, and the notes tell to take a register's own
       clock net (``net:REG/CLK``) for a spare flip-flop.
     - The refusal test's third file (refused), both trials through the stage
       again, and the reference script on a file with an unknown net (refused)
       and on one with a ``use`` line.
   * - DR-38
     - The requirements ask that every cell serve the function, and the 1,066
       spare cells serve none until an ECO uses them.
     - low
     - The requirement is read as one of the RTL, whose cells all serve the
       function. The spares are layout cells that the job asks for, with
       their outputs open and their inputs tied low.
     - The spare report (every spare free, run r47) and the structure check,
       which passed with the spares (run r48).

Release 2.4: scan-ready spare flip-flops
----------------------------------------

Release 2.4 plans SDFHx1 spare flip-flops that are tied in the base layout and
that the metal-only ECO stage stitches into a scan chain of their own clock
(DR-33). A reviewer who had no part in the change read the plan at commit
9ea5d62 of that work against the requirements, the architecture and the rest
of the specification: the specification's sections "Spare cells" and "Spare
flip-flops and scan" and its scan paragraph under "Clocks, resets and modes",
and the integration notes' sections "Spare cells and metal-only ECOs" and
"Test". The plan's claims were checked on the implementation (commits 96bb791
and 2572903) and its build, with these runs:

- a trace of the routed netlist and DEF of that build for clock paths, clock
  gates, the enable cones of the gates and the neighbours in the chains,
- the ECO stage (4 threads) on a copy of a database that carries release 2.3's
  DFFHQNx1 spares, with the lane trial's change file, and on a copy of the
  build's own database with three change files written for the review (two
  flip-flops in the APB block, one clocked from a model SRAM's leaf and one
  from a lane gate's output),
- the scan simulation of the lane trial's routed netlist with the base chain
  list, and of the three review layouts with their own lists,
- a cell-level simulation of two gated ``pclk`` leaves with the kit's SDFHx1,
  ICGx1 and AND2x2 models, in the project's simulator and in Icarus Verilog.

The power and area figures were recomputed from the kit's LEF, its TT Liberty
(the SDFHx1 clock pin of 0.49 fF and about 0.63 fJ to each rail) and its RC
table (0.1445 fF/um for clock wire). Nothing was run at 1.5 GHz, and the
review made no sign-off, bench or static timing run of its own. Its hold
figures are the stage's readings, which DR-36 puts a few picoseconds above the
sign-off's.

These cases showed no fault:

- A lane flip-flop in shift and capture. The lane trial's late0 takes
  ``word_cleared``'s leaf and goes in front of ``word_cleared``, with both
  behind ``u_gate_lane[0].u_icg``. Chains 0, 2, 8 and 10 grow by one flop and
  flip their parity, the others stay, the new links hold by 15.6 to 41.8 ps in
  the shift mode, and the chains cross between clock gates as often as before.
  The trial's scan simulation passed.
- An APB flip-flop in shift and capture. A spare on ``snap_valid``'s leaf went
  in front of its neighbour in chain 16, the new links held by 15.1 to 19.3 ps,
  and the scan simulation checked every flop of the grown chain.
- Resets in shift and capture. Both resets are synchronous and act through D,
  and SE selects SI, so neither changes a shift (simulated with ``presetn`` low
  during a shift through a spare). In capture ``test_mode`` holds the gate open.
- ``scan_en`` changing. A spare's SE joins B's net of the ``scan_en`` tree with
  the same polarity, and ``scan_en`` is a case value in both modes, so a spare
  adds no untimed path.
- Free spares and chain ends. Unclaimed flip-flops keep every input tied, the
  trace and the clock check count them apart, and a spare always goes in front
  of a flop, so no chain ends on it or on a synchronizer's first stage.
- Costs. The 12.0 um² of the SDFHx1 spares, the group width of 3.348 um, the
  0.32 mW and 0.36 mW that stitching the 158 ``clk`` spares in the base would
  cost at 1.35 and 1.5 GHz, the sink counts and the power margins of runs r73
  and r77.

The fixes were run on a build of the 1.35 GHz grade made from them, which is no
release layout and was not signed off. The tests and runs below name that
build's results unless they name a release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-39
     - The plan did not say how a spare flip-flop, which has no reset pin, is
       reset, from which domain, or which leaves are clocked during a reset. A
       ``pclk`` flag that must clear at an APB reset, placed by the plan's rule
       on ``apb_prdata[0]``'s leaf, stands behind a gate whose enable comes
       from ``apb_psel``, ``apb_penable`` and ``apb_pready`` alone. With
       ``presetn`` low and no transfer the flop gets no edge, and in the
       cell-level simulation it held its power-up value through six ``pclk``
       edges of reset, while a spare on ``snap_valid``'s leaf cleared. Most
       inferred gates have no reset in their enable cone (1,740 of 1,837 in
       ``clk``, 101 of 109 in ``pclk``). The scan simulation cannot show the
       fault, because its capture opens every gate.
     - medium
     - The specification says that a spare holding control state takes its
       synchronous reset through a spare gate on D from its domain's
       synchronizer (``u_core_reset.stage2`` or ``u_apb_reset.stage2``), on an
       ungated leaf or behind a gate whose enable holds that synchronizer. The
       stage traces each claimed flip-flop's leaf up to its last clock gate and
       that gate's enable cone back to the registers, and its record answers
       yes, no or ungated.
     - ``tests/faults/spare_reset_path.sh`` (in CI): ``eco/scan_pclk.eco``
       reads yes behind ``clockgate$_194`` and ``eco/reset_closed_gate.eco``
       reads no behind ``clockgate$_182``, PASS. Told to expect no for the
       first, it fails. The lane trial's four flip-flops read yes behind their
       lanes' unit gates. No four-state simulation of the reset was run.
   * - DR-40
     - The plan changed the spare master on every layout and dropped DR-33's
       rule that an ECO's record lists the registers that scan does not reach.
       Release 2.3's layout carries DFFHQNx1 spares, and the changed stage
       refused the lane trial on it ("no free spare of type DFF left"), so no
       flip-flop fix could be made on the released layout. SDFHx1 spares also
       widen every group and so move the cells around it, which makes a new
       base layout, while the plan still gave the spares' figures by run r47.
     - medium
     - The specification says that SDFHx1 spares start with the next
       release's base layout, which gets a full sign-off, and that its spare
       figures come from that release's runs. The stage takes the flip-flop
       master from the database, and lists a claimed flip-flop without scan
       input as unscanned.
     - ``tests/faults/older_spares.sh`` on a copy of release 2.3's
       ``final.odb``: the lane trial is accepted, and the record reads
       "unscanned registers: late0 late1 late2 late3" with every chain as it
       was, PASS. On the new layout it fails, since the flops are stitched.
       The lane trial on the new layout stitches all four. On release 2.4's
       layouts the spare report (82 groups, 164 free flip-flops) and the
       clock check (free flip-flops counted apart) passed (runs r85, r86).
   * - DR-41
     - The plan gave the ECO's chain list to the tester, but no chain list
       left the block: the hand-off manifest had neither ``scan_chains.txt``
       nor an ECO's list, and the integration notes' list for an ECO left it
       out. The lane trial's routed netlist shifted with the base list fails
       chains 0, 2, 8 and 10, so every pattern made for the base chains is one
       shift short on those chains.
     - medium
     - ``make views`` writes ``cinclodes_tsdf_chains.txt`` with a generated-by
       line into the hand-off folder and its manifest, after tracing it
       against the hand-off netlist. The integration notes say that after an
       ECO its own list replaces it and the test patterns are made again from
       ``NAME.v``.
     - ``make views``: 11 files, the list traced against the netlist, and
       ``make view-check`` PASS. The same trace of the lane trial's netlist
       against the hand-off list fails on chains 0, 2, 8 and 10.
       ``tests/faults/scan_faults.sh`` now also runs an ECO's netlist with the
       base list. On the lane trial it fails the trace and the shift (1,225
       mismatches), PASS. No hand-off folder is made for an ECO's layout.
   * - DR-42
     - The rule for B works only on a leaf that holds scan cells, but the
       stage took any net that traces to ``clk`` or ``pclk``. A spare clocked
       from a model SRAM's leaf went between two flops of another gate's run,
       and its links held by only 1.9 and 4.9 ps. One clocked from
       ``u_gate_lane[0].u_icg/GCLK`` had the gate drive 82.4 um more, setup at
       SS fell to -74.8 ps, and a link missed hold by 86.6 ps in the shift
       mode. The stage accepted both, and the scan simulation passed both.
     - medium
     - The stage refuses a claimed flip-flop whose clock net holds no register
       clock pin, which covers gate outputs, tree and trunk nets and the SRAMs'
       leaves. The fallback is removed, so B is always on the spare's own
       leaf.
     - ``eco/refusal/dff_clock_sram_leaf.eco`` and
       ``dff_clock_gate_output.eco`` are refused with "the clock net of
       flip-flop late holds no register clock pin (line 3)" in
       ``tests/faults/metal_eco_refusal.sh``, PASS with 7 of 7 refused. The
       lane trial still puts each late flop in front of its lane's
       ``word_cleared`` on its own leaf.
   * - DR-43
     - "A claimed flip-flop costs at most 2.0 µW at 1.35 GHz" counted the pin
       and no wire. A spare 14.3 um from its leaf buffer adds 2.1 fF of clock
       wire and costs about 3.4 µW.
     - low
     - The cost is given as 2.0 µW plus about 0.1 µW for each um of clock
       wire at 1.35 GHz, and the total is left to the ECO's power check.
     - The lane trial's power check against the base, once the bench expects
       the trial (not run).
   * - DR-44
     - Neither trial claims a flip-flop in ``pclk``, so CI never ran the
       stage's ``pclk`` path: the clock trace through an inferred ``pclk``
       gate, the growth and parity of chain 16, and its shift and capture with
       a spare in it.
     - low
     - A change file for CI, ``eco/scan_pclk.eco``, copies ``snap_valid``
       into an APB spare flip-flop on its own leaf. The trials stay as they
       are.
     - ``tests/faults/scan_pclk.sh`` (in CI): chain 16 goes from 715 flops
       with parity 1 to 716 with parity 0, the others stay, and the scan
       simulation passes with all 716 flops of chain 16 captured, PASS. With
       the APB trial's change file, which claims no flip-flop, it fails.
       ``tests/faults/scan_faults.sh`` on that ECO fails the planted link and
       enable faults in chain 16.

DR-33 is closed on release 2.4's layout, which carries SDFHx1 spares and was
signed off in both grades (commit d7255e7, runs r85 to r88). On the 1.35 GHz
layout the lane trial's flip-flops went into chains 0, 2, 8 and 10, its scan
simulation passed with its own list and failed with the base list, the planted
link and enable faults failed, the ``pclk`` flip-flop of DR-44 did the same for
chain 16, and the trial's sign-off passed every check that it ran, the slack
check judging the new links in the shift mode (run r89). The 1.5 GHz grade's
lane trial stitched the same chains and passed its sign-off too (runs r83 and
r89). For release 2.2 and 2.3 layouts the stage lists the claimed flip-flops as
unscanned (DR-40).
