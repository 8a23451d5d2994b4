======================================
Run r12: the solver bay and its repair
======================================

Run r12 placed the frozen netlist (5b063da) on the frozen outline with the
macros moved to open the solver bay (unmix Specification, section 9.2), in
seven trials on six or seven threads each. Trials t1 and t2 ran the flow of
commit 45c33fd with the new floorplan at target densities of 0.60 and 0.70.
Trials t3 and t4 legalized the placement before repair_timing. Trial t5 took
t3's database through the removal of rebuffer chains and a repair by sizing.
The flow of the next commit is t3 followed by t5 at a density of 0.70, and
run r13 is that flow. Trial t7 is r13 with GR0, FA2 and FA3 in R180, which
the review of the bay proposed (unmix Design Review, B3).

1 Floorplan
===========

The south row leaves 454.02 um of the core's width over. The floorplan
script places it between GR0 and GR1 and between FA1 and FA2, so that the
free rows form a full-height bay where the lanes meet the centre channel::

    floorplan: solver bay 454.02 um wide after GR0 FA1
    floorplan: GR0 u_solver.u_gram_store.u_gram0.u_macro MX at (  743.22   39.66) top  456.20
    floorplan: GR1 u_solver.u_gram_store.u_gram1.u_macro MX at ( 1920.34   39.66) top  456.20
    floorplan: FA2 u_solver.u_factor_store.u_factor2.u_macro MX at ( 1920.34  784.86) top 1201.40
    floorplan: centre channel 466.20 to 774.86 um (308.66 um)

The placer filled the bay from the write channel down to the south strip,
and the east end beside FA3 kept room to spare.

2 Trials
========

The table gives each trial at ss_100C_1v60 with ideal clocks after
detailed placement, with the global-route estimate of the placement stage
(three extra rounds). Run r08 is the old floorplan at 0.60.

=====  =============================  =========  =========  ==========  =========
Trial  Change                         WNS ns     TNS ns     Overflow    Wire m
=====  =============================  =========  =========  ==========  =========
r08    old floorplan, 0.60            -1.346     -395.6     442,714     12.20
t1     bay, 0.60                      -1.164     -322.3     317,143     11.30
t2     bay, 0.70                      -1.321     -254.5     275,692     10.29
t3     t2, legalized before repair    -1.132     -104.8     277,705     n/a
t4     t1, legalized before repair    -1.074     -303.2     317,715     11.31
t5     t3, rebuffer chains removed    -0.285     -2.3       not run     n/a
r13    flow of t3 and t5              -0.659     -18.5      277,596     10.33
t7     r13, three macros in R180      -1.033     -49.4      274,552     10.49
=====  =============================  =========  =========  ==========  =========

The bay took 28% of the overflow away at 0.60 and 38% at 0.70, where the
wires are 16% shorter than in run r08. The overflow now lies where the bay
crosses the centre channel (x = 1.0 to 2.0 mm) and over the four macros
beside it, with the met1 estimate at 93% of its resource.

3 Repair
========

In t2 repair_timing reached -0.643 ns, and legalization of the still
overlapping global placement then lost 0.68 ns (243.6 um of largest move).
Legalizing first (t3) kept most paths, but one path of lane 1 into the
reduction stayed 0.34 ns worse than the repair's own figure. Its report
shows a chain of 35 rebuffer cells in series, each loaded by 3 to 6 fF::

    u_solver.lanes[1].u_lane.product[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
    rebuffer8555/X (sky130_fd_sc_hd__buf_2)     0.246    4.229
    ...
    rebuffer8483/X (sky130_fd_sc_hd__buf_2)     0.244   11.933
    rebuffers 570 chains 7 longest 35 11 10 5 5 2 2

Trial t5 removed the 66 cells in chains of four or more and repaired again
by sizing alone, then legalized (35.8 um of largest move)::

    worst slack max -0.832        (chains removed)
    final |  57 | 1359 | 0 | 5 | 420 | +0.1% | -0.232 | -25.5 | -1.0 | 14 |
    worst slack max -0.285
    tns max -2.278

The chains account for the loss that run r11 put down to legalization.
The flow now legalizes before its setup repair and, in every stage that
repairs setup, removes rebuffer chains of four or more and repairs again
by sizing.

In t7 the farthest half-cycle reads came out worse than in r13, from FA2
by 0.28 ns and from GR1, which did not move, by 0.35 ns, so the difference is
within the spread between placements, and the overflow fell by 1% only. The
macros stay in MX.

======  =================  =================
Macro   r13 worst read ns  t7 worst read ns
======  =================  =================
FA0     +0.371             +0.409
FA2     -0.001             -0.278
FA3     -0.060             -0.174
GR1     -0.056             -0.409
======  =================  =================

4 Wire by driver
================

The half-perimeter wirelength of t2's placement (6,197 mm) was given to the
register that drives each net, through the logic between. The vectors and
the sequencer's selects, indexes and strobes into them carry about 23% of
it, the lanes' products 6%, and no other group more than 3%.

==========================================  ======
Driving registers                           Share
==========================================  ======
vectors x, work and z                       11.7%
sequencer x_copy, x_index, x_shift_index    5.7%
sequencer lane_read_rows                    2.4%
sequencer work, r and write indexes         2.9%
lane products                               6.2%
lane results                                3.1%
reduction results                           4.8%
==========================================  ======

This supports review finding L1 as the next step for the overflow.

5 Not checked
=============

The trials were not taken through the clock tree. Trial t5 was not given a
global-route estimate, and t3 and t5 give no wirelength. The half-cycle read
figures of the trials are not compared here, because they changed with each
repair.
