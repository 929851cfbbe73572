r03 and r04: bench, coverage and mutants
========================================

``signoff run --only lock,design,bench,coverage,mutants`` was run on commit
bf5a0fa (r03) and, after the bench and cases below, on commit 4e9cfab (r04).

In r03 every bench run passed (``lane_brick_cycles`` 512, ``pass_gap_cycles``
259, 512 cycles a brick for walls normal to i, j and k), coverage passed, and
the mutants check failed::

    FAIL  mutants      1 of 2 items passed, 431 s
        fail all: 83.333 % (at least 85), 25 of 30 caught

Three of the five survivors of the first draw were gaps in the tests:

- A lost index compare in the dispatcher's in-flight check (every held brick
  matched) only slowed the dispatch, to 770 cycles a brick. The workload and
  walls runs now fail above the specification's 512.
- An inverted constant bit in the bucket function moved every block by 16
  buckets, which changes nothing while chains do not cross a 16-bucket boundary.
  The hash case now has two chains that share buckets across such a boundary,
  so the moved function allocates a block that the right one drops.
- A lost near-limit flag in lane 1 went unseen because too few voxels below
  z_near projected into the window. The geometry case now has a tilted wall
  with z_near inside its near-surface band.

r04 passed::

    PASS  mutants      2 of 2 items passed, 361 s
        survivor 10 (all): u_frame.status_ack stuck at 0 in '~status_ack'
        survivor 18 (all): test_mode inverted at pin SE of u_gate_lane[1].u_icg
        survivor 102 (control): u_merge.pair_valid stuck at 1 as a write condition
        survivor 106 (control): 'drain_pending & drain_odd_q' stuck at 1 (out_last)
        survivor 108 (control): 'apb_penable & apb_pready' stuck at 0 in the decode

28 of 30 mutants over all modules and 17 of 20 in control logic were caught.
Survivor 106 updates a lane's write-back beat in every cycle, which corrupts a
beat that waits for ``m_brick_tready``. The stalls run only dropped ready in
single cycles, so the output registers never filled. Its fabric now also stalls
a write-back stream for 16 to 64 cycles at random, and a copy of the RTL with
this mutant fails the stalls run with three seeds. The mutants check has not
been rerun since.

Of the others, by reading the code: 18 holds a lane's clock gate open, which
changes power only; 102 writes the merge buffer's free slot in cycles without
data, which a valid pair overwrites before it is read; 108 decodes an APB
access again in its completing cycle, which gives the same response while the
master keeps the address and data stable, as APB requires. Survivor 10 lets the
core raise its next status snapshot before the APB side has dropped its
acknowledge. No run reads the counters quickly enough after a change to see a
lost snapshot, and this is listed as a weakness of the bench.
