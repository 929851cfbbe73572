r104: the read latency that the lanes hide
==========================================

``scripts/read_latency.sh 1 2 3 4 5 8 9 64`` and the same bench at settings 6
and 7, at commit bc6938d, in a scratch copy whose fabric also printed, for
each read, the clock edge that accepted its request on ``m_breq`` and the edge
that accepted its first beat on ``s_brick``. The script's setting N gives a
first beat max(1, N - 1) edges after the request, so its "4" of run r90 is a
read latency of 3 cycles, and its "5 to 8" and "64" are 4 to 7 and 63.

=======  ======================================  ===================
setting  edges from request to first beat        lane_brick_cycles
=======  ======================================  ===================
1, 2     1                                       512
3        2                                       512
4        3                                       512
5        4                                       513
6, 7, 8  5, 6, 7                                 513
9        8                                       513
64       63                                      521
=======  ======================================  ===================

The few reads at 22 and 37 edges in every run are reads whose first beat
waited for the lane, not for the fabric. The bench fails the workload above
512 cycles a brick, so the runs at settings 5 and up end BENCH FAIL by design
of the case; the figure is what they were run for.
