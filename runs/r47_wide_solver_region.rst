=====================================================
Run r47: solver region on the grown outline (trial I)
=====================================================

Trial I placed ``unmix_wide`` on trial G's grown outline (5,100.02 x
1,700.00 um, run r44) with the solver's lanes, reduction, vectors and
sequencer held in a region over the solver bay during global placement. It
was built in a scratch worktree, whose region script and settings are not
kept in the flow, with ``make LEVEL=unmix_wide cts`` on four threads, from trial C's views and synthesized netlist taken as built
(``make -o``). The placement missed far more than trial G's, so the clock
tree stage was stopped about three minutes after it started and the route
count was not run.

1 Region
========

The region was created from the unit labels of the placement stage's unit
report and released after global placement, as the projection fence is. The global placer keeps every cell outside a group out
of the group's box, so the units that share most nets had to go in
together. The net counts of trial G's placed database are listed below.

==============================  ======
Units                           Nets
==============================  ======
vectors and reduction           1,798
vectors and sequencer           750
vectors and lanes 0 to 3        804
sequencer and reduction         122
square root and reduction       111
square root and vectors         48
==============================  ======

The vectors and the sequencer therefore joined the lanes and the reduction,
and the square root and the stores stayed free. At the centre channel's
height the bay has 535,360 um2 of rows, fewer than the 546,110 um2 of these
cells, and a box widened into the channel would have needed about 780 um
more, over the GR1 and FA2 column or into projection's fence. The box was
therefore given the bay's full column, as listed below.

=========================================  ===================================
Figure                                     Trial I
=========================================  ===================================
box, um                                    (1,436.32, 10.88) to
                                           (2,177.14, 1,689.12)
rows in the box, taps among them           1,242,676 um2, 20,657 um2
members at creation                        69,837 cells, 546,110 um2, 43.9%
                                           of the rows (45.6% with taps)
members as the placer counts them          608,714 um2, 56.7%
cells inside the box after placement       89,415 cells, 646,086 um2, 52.0%
=========================================  ===================================

The placer's own figure charges the region with 170,079 um2 of fixed area,
the taps and the core's soft blockages::

    [INFO GPL-0032] ---- Initialize Region: solver
    [INFO GPL-0015] Region area:                1243273.757 um^2
    [INFO GPL-0017] Fixed instances area:       170079.370 um^2
    [INFO GPL-0018] Movable instances area:     608713.662 um^2
    [INFO GPL-0019] Utilization:                    56.720 %

2 Results
=========

The figures are listed below against trials C and G (run r44), at
ss_100C_1v60 on placement parasitics. Hold is taken with ideal clocks.

=========================================  ==============  ==============  ===============
Figure                                     Trial C         Trial G         Trial I
=========================================  ==============  ==============  ===============
setup WNS placed, TNS                      +0.045 ns, 0    -0.976 ns,      -8.484 ns,
                                                           -110.0 ns       -924.1 ns
least half-cycle read slack (estimate)     +0.062 ns       -0.735 ns       -0.665 ns
                                           (FA3)           (FA3)           (FA1)
hold WNS placed                            +0.611 ns       +0.615 ns       +0.456 ns
cell area placed                           1.032 mm2       1.087 mm2       1.134 mm2
probe wirelength                           7.74 m          8.88 m          11.33 m
probe overflow                             14,834          49,469          208,415
lanes 0 to 3, median x of registers, um    1,115, 1,644,   977, 1,455,     1,697, 2,039,
                                           1,422, 1,738    1,477, 1,611    1,808, 1,960
reduction, x of registers (10th to 90th)   1,144 to 2,487  1,184 to 4,291  1,731 to 2,145
reduction registers east of x = 2.5 mm     56              136             0
square root, median x of registers, um     1,863           1,799           1,121
setup WNS after the tree                   +0.023 ns       -1.039 ns       not run
global route, 30 rounds, no clock rules    19,917          58,088          not run
=========================================  ==============  ==============  ===============

The probe's overflow by layer was 73,397 on met1, 79,535 on met2, 36,726 on
met3 and 18,757 on met4. FA0 and FA3 read at -0.605 and -0.640 ns. The
stages took 1.4 minutes for the floorplan, under a minute for the power
grid and scan, 56.7 minutes for placement and under a minute for spares and
stitching.

3 Cause
=======

The region held what it was given: no register of the reduction stands east
of the bay, and lanes 1 and 3 sit east of lanes 0 and 2. The placement
failed for three other reasons.

The trial repair of the timing-driven placer inserts buffers that join no
group, so the placer keeps them out of the box. The whole delta went to the
top level, whose movable area was 159,084 um2::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 87776.562 um^2 (+55.18%)

Of the 17,766 kept buffers only 6,231 stand inside the box's x span, and
7,252 stand in the centre channel between x = 750 and 1,250 um, west of
the GR1 and FA2 column's edge (trial G had 9,680 and 2,787 there). Every
buffered net of the solver then leaves the bay across the cut and comes
back, which the probe shows as 4.2 times trial G's overflow. The placement
picture (``runs/r47_placed.png``) shows that block in the channel west of
the bay.

The reduction also spread over the column's full height (registers from
y = 343 to 1,556 um). Its worst path, from ``select_pending`` to
``scale0_high[29]``, runs through 36 cells from (2,150, 305) to
(1,949, 1,657) um, 6.58 mm from cell to cell, with one buffer at
(2,641, 476) um outside the box, and its weak gates reach 1.05 ns of slew.
Global placement diverged in the region and went back to an iteration with
more overflow than trial G's (0.161), which left more to the legalizer::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  393 overflow: 0.248 HPWL: 5836310486

The square root, left free, was pushed out of the bay (median x 1,121 um,
90th percentile 4,552 um), and its paths into the reduction miss by
3.704 ns.

A region is worth another trial only if the trial buffers stay with their
nets, for example with global placement by wirelength inside the region, or
with the timing mode told to keep no trial buffer
(``-keep_resize_below_overflow``). Neither was tried. The square root then
belongs in the box as well.

4 Not run
=========

The clock tree stage was stopped before it wrote a report, so there are no
``cts_*`` reports, no hold after the tree and no clock figures. The
30-round route count, any global route with the router's own rounds and any
detailed route were not run. The box at the channel's height with fewer
members, and the placer options above, were not tried.
