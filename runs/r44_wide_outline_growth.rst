================================================
Run r44: route count and growth of unmix_wide
================================================

Run r44 counted the overflow that trial C's clock-tree database (run r41)
keeps after the router's own rounds, read where it lies and whose nets
cause it, and grew the outline once by the measured ratio, as
specification section 15.8 prescribes. Trial G is the grown outline.

1 Route count of trial C
========================

The route was run by ``scripts/route_probe.tcl`` with ``ROUNDS=10`` on
four threads, on ``build/wide_c/cts.odb`` of commit adcd3ba, with the
flow's layer adjustments and ``-allow_congestion`` so that it ends with a
count. The router does not stop after ten rounds while overflow is left.
It took the non-default rule off clock nets and began another set of ten,
24 sets in all (240 rounds, 37 clock nets released), and then ended::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            845869        307729           36.38%             6 /  1 / 3126
    met2            871721        290441           33.32%             2 /  6 / 2358
    met3            833138        247319           29.69%             5 /  1 / 3547
    met4            542066        108091           19.94%             1 /  3 / 977
    Total          3092794        953580           30.83%            14 / 11 / 10008
    [INFO GRT-0018] Total wirelength: 9100244 um
    [INFO GRT-0303] Global routing runtime = 01:09:00

So trial C's route does not converge: 10,008 overflow is left after 240
rounds, against 14,834 after the placement stage's three. A second count
with sets of 50 rounds on eight threads reached its third set after 2 h
and was stopped, since the router's sets continue in the same way.

2 Place and cause
=================

``scripts/congestion_map.tcl`` read the congestion report by 100 um bin
and unit. 94% of the listed overflow lies in x = 1.0 to 2.5 mm. The
horizontal overflow is highest at x = 1.3 to 1.5 mm and fills every band
of the centre channel from y = 0.4 to 1.1 mm, as listed below.

=====================  ===========  ==========================================
x band, um             Horizontal   Note
=====================  ===========  ==========================================
1,100 to 1,200         171
1,200 to 1,300         536
1,300 to 1,400         1,948        west of the bay, under FA2
1,400 to 1,500         2,091        the column edge of FA2 and GR1 at 1,426
1,500 to 1,600         510          bay mouth
1,600 to 1,700         589          bay mouth
=====================  ===========  ==========================================

The cut at x = 1,426 um is the east edge of the FA2 and GR1 column. West
of it lie lane 0 (registers' mean x = 1,088 um) and half of lane 2
(1,432 um). East of it lie the vectors (1,531 um, 31% of their registers
west of the cut), lanes 1 and 3 (1,628 and 1,755 um), the reduction
(1,832 um) and the sequencer (1,959 um). The nets in the overflowing cells
are driven by the vectors (22,766 net-cells), unnamed top-level logic
(20,363), the solver (13,934), the sequencer (8,951) and the reduction
(5,619). The lanes' operand buses cross that cut, so the overflow is a
shortage of horizontal tracks in the centre channel at the bay's west
side, not a local crowding that a lower density would relieve. Runs r40
B, D and F had already tried the placement fixes (a lower density,
routability-driven placement, padding on the solver's cells), and each made
the placement worse.

3 Growth
========

Over the overflowing cells of the report the horizontal demand is 53,679
against a capacity of 47,973, and another 935 lie on cells over the macros
that have no capacity, so the measured ratio is (53,679 + 935) / 47,973 =
1.138. The vertical ratio is 1.100 with 1,460 more over the macros. The
horizontal tracks that the cut needs come from the centre channel's height
(632.96 um), so it grows by 1.138, 87.5 um, rounded up to 33 rows, and the
width keeps 3:1, as the table below gives.

==============================  ========================  ========================
Figure                          Trial C                   Trial G
==============================  ========================  ========================
rows x sites                    584 x 10,458              617 x 11,043
die, um                         4,830.92 x 1,610.24       5,100.02 x 1,700.00
die area                        7.779 mm2                 8.670 mm2
centre channel, halo to halo    632.96 um                 722.66 um (1.142 times)
==============================  ========================  ========================

The macros keep their x positions, and the new height goes to the centre
channel, as for trial C. The die stays within the locked 8.8 mm2.

4 Clock slew probe
==================

Trial C's tree leaves 2,556 clock pins over 150 ps at ss (run r41), the
slowest at the inputs of leaf buffers, whose upper nets the builder loads
up to the buffer's own limit. A probe of the tree stage on trial C's
stitched database (three threads, scratch worktree) gave the builder
``-distance_between_buffers 100 -sink_clustering_max_diameter 50``. It
made the tree worse, as listed below, so it is not taken. The clock slew
stays open.

==========================================  ==========  ==========
Figure at ss on placement parasitics        Trial C     Probe
==========================================  ==========  ==========
tap target (latest region's mean)           6.051 ns    6.729 ns
delay buffers ahead of the taps             233         475
setup WNS after the tree stage              +0.023 ns   -0.662 ns
worst clock slew (flow's 1.0 ns check)      under 1.0   1.12 ns
==========================================  ==========  ==========

5 Trial G
=========

Trial G was built from commit 371bb9b's settings (the grown outline,
otherwise trial C's) on eight threads, from trial C's synthesized netlist.
Its figures are listed below against trial C, at ss on placement
parasitics.

=========================================  ====================  ====================
Figure                                     Trial C               Trial G
=========================================  ====================  ====================
setup WNS placed, TNS                      +0.045 ns, 0          -0.976 ns, -110.0 ns
least half-cycle read slack (estimate)     +0.062 ns (FA3)       -0.735 ns (FA3)
probe wirelength and overflow              7.74 m, 14,834        8.88 m, 49,469
cell area placed                           1.032 mm2             1.087 mm2
setup WNS after the tree, TNS              +0.023 ns, 0          -1.039 ns, -31.3 ns
hold WNS after the tree, hold buffers      +0.100 ns, 188        +0.097 ns, 164
cell area after the tree                   1.147 mm2             1.225 mm2
clk insertion mean, skew at the registers  6.092 ns, 0.390 ns    6.209 ns, 0.480 ns
SRAM clock pins against capture            -0.111 to +0.165 ns   -0.095 to +0.118 ns
clock pins over 150 ps at ss               2,556                 2,484
=========================================  ====================  ====================

The grown outline placed worse. Timing-driven placement split the
reduction: 94 of its registers (``scale0_high``, ``alpha_shift``) stand at
x = 4.1 to 4.4 mm beside the output unit in the write channel, while the
rest stay at the bay (median x = 1,977 um), so its own paths from
``select_pending`` to ``scale1_low`` cross 2 mm and miss by 0.98 ns. The
far group holds the scaling registers (``scale0_high``, ``scale_half``,
``scale_shift``, ``alpha_shift``), whose logic is wired mostly among
themselves, with a few nets back to the bay, so the placer moved it out of
the crowded bay into the empty rows at the output unit. The picture of trial
G's placement (``runs/r44_placed.png``, made by the placement stage) shows
the solver packed in the bay and the centre channel west of it, and that
group as a small block in the write channel east of FA3. In
trial C the reduction's registers lay within x = 1,144 to 2,487 um (10th
to 90th percentile). Lanes 1 and 3 moved west (median x 1,455 and 1,611 um
against 1,644 and 1,738 um), so FA3's read lengthened to 2,566 um. Of the
probe's overflow 19,710 lies on cells without capacity over the macros,
most over FA1 and FA3. In trial C's route the later rounds left 2,395 of
that kind, so the probe does not rank G against C.

6 Trial H
=========

Trial H added one site of placement padding east of each of the 68,386
cells of the vectors, lanes, sequencer and reduction on trial G's outline
(``solver_padding`` 1, scratch worktree). The global placer does not read
that padding: its first repairs came out exactly as trial G's, so only the
legalizer spread the cells. The registers of the lanes, whose names hold
escaped brackets, were not found by name and stayed unpadded (804
warnings). It placed with setup -1.050 ns (TNS -33.8 ns), FA3's read at
-0.236 ns, a probe of 8.99 m and 50,830 overflow, and 1.090 mm2 of cells,
no better than trial G, so it was not taken on.

7 Route counts at equal rounds
==============================

Trial G's route was first counted as trial C's was, but its sets of ten
rounds ran at about eight minutes a set on eight threads, so that count was
stopped after five sets, and the route stage itself (no
``-allow_congestion``, six threads) was stopped in round 36 of its first 50.
Neither printed a count. Both trees were then routed with the clock nets'
non-default rules taken off first (``NDR=none`` in
``scripts/route_probe.tcl``, which releases 169 and 159 nets), so that the
router ends after exactly 30 rounds, on four threads each::

    trial C  probe: overflow 19917, usage 34.50%, 1629 s on 4 threads
             [INFO GRT-0018] Total wirelength: 10203996 um
    trial G  probe: overflow 58088, usage 35.14%, 3025 s on 4 threads
             [INFO GRT-0018] Total wirelength: 11993214 um

The counts are listed below by layer.

=========  ===========  ===========
Layer      Trial C      Trial G
=========  ===========  ===========
met1       4,325        14,557
met2       9,378        22,776
met3       3,256        12,028
met4       2,958        8,727
total      19,917       58,088
=========  ===========  ===========

At equal rounds the grown outline overflows 2.9 times as much as trial C,
with 18% more routed wire and 15% more signal wire by half-perimeter (5.65
against 4.93 m). The growth gave the channel its tracks, but the placement
that it received lost more than it gained.

8 Reading
=========

Three outlines have now been routed with the router's own rounds, and each
keeps overflow: A, C and G. Trial C is the best, with 10,008 after 240
rounds and setup met after the tree, so the level's settings return to its
outline, and the miss stands in signoff/pending with these figures. The
grown outline failed on its placement, not on its tracks: the timing-driven
placer split the reduction between the bay and the output unit and drew
lanes 1 and 3 west, so its wire grew. A region that holds the reduction and
the lanes at the bay, on trial G's outline, is the attempt that the data
points to next. Not run here: any detailed route, and the count of trial G
after the full sets of rounds.
