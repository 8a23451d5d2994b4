==============================================
Run r11: placement at a target density of 0.75
==============================================

Run r11 repeated run r08 with the flow of commit a4a5ce1 and one change, a
global placement target density of 0.75 in place of 0.60, on eight threads.
The study of run r10 had found 4.8% less overflow at 0.75 without repair
buffers, and shorter wires should also shorten the solver's datapath paths.

1 Result
========

The table compares the two runs at ss_100C_1v60 with ideal clocks.

===============================  ==========  ==========
Figure                           r08 (0.60)  r11 (0.75)
===============================  ==========  ==========
WNS after repair_timing          -1.094 ns   -0.742 ns
WNS after detailed placement     -1.346 ns   -3.501 ns
TNS after detailed placement     -395.6 ns   -313.3 ns
utilization                      52.3%       51.2%
global-route usage               94.0%       87.9%
global-route overflow            442,714     438,361
usage of met1                    127.7%      115.3%
===============================  ==========  ==========

Before detailed placement the denser placement was 0.35 ns better, and
most path families stayed 0.3 ns better after it (-1.0 to -1.3 ns). One
path of lane 3's first multiply stage lost 2.8 ns in legalization, which
moved cells by 3.3 um on average and 251.8 um at most::

    u_solver.lanes[3].u_lane -> u_solver.lanes[3].u_lane   67   -3.501
    u_solver.u_sequencer -> u_solver.lanes[3].u_lane       23   -1.298

The overflow fell by 1% only, so the denser placement does not make the
design routable.

2 Repair after legalization
===========================

A setup repair after legalization, followed by a second legalization, was
run on r11's database on four threads (25 minutes). The repair reached the
bar of this stage, and the second legalization lost it again::

    final |     108 |    2579 |      472 |      3 |   574 |    +0.3% |   -0.620 |      -76.3 |      -14.7 |     67 |
    max displacement          142.3 u
    worst slack max -3.74
    tns max -113.30

=================================  ==========
Figure                             Value
=================================  ==========
WNS after the second repair        -0.620 ns
TNS after the second repair        -14.7 ns
WNS after legalization             -3.74 ns
TNS after legalization             -113.3 ns
=================================  ==========

Each legalization moves a few repaired cells by up to 250 um, because the
repair places buffers and larger cells where the rows are full, and each such
cell breaks one path by 2 to 3 ns. The flow keeps a density of 0.60. The next
step is a legalization that keeps repaired cells near their place (padding or
a displacement limit with another repair by sizing only), judged on the
clock-tree database.
