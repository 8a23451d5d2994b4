===========================================================
Run r08: placement of the frozen netlist with timing repair
===========================================================

Run r08 is the flow of commit 958d856 on the netlist of commit 5b063da, at
which the RTL is frozen, on eight threads: floorplan on the frozen outline
(3,867 x 1,289 um), power grid, scan replacement, wirelength-driven global
placement, stock stitching, repair_design, repair_timing and detailed
placement. Global placement took 2 minutes, repair_design about 25 and
repair_timing 5. The layout is r08_placed.png.

1 Timing
========

Timing is at ss_100C_1v60 with ideal clocks, 5% OCV, the 10% SRAM derate and
0.4 ns uncertainty, on placement parasitics (place_summary.rpt)::

    worst slack max -1.346
    tns max -395.629

repair_timing upsized 2,955 cells and added 341 buffers for 0.3% of area. It
left WNS at -1.094 ns before detailed placement, which moved cells by 2.6 um
on average and 229.6 um at most and cost another 0.25 ns. The misses are the
solver's datapath families of run r07, now 1.1 to 1.35 ns short
(place_units.rpt):

==================================================  =========  =========
Start unit to end unit                              endpoints  worst ns
==================================================  =========  =========
u_rsqrt to u_reduce (scale operand)                 24         -1.346
lanes to u_reduce (products into the sum)           23 to 58   -1.336
u_rsqrt internal (Newton step)                      68         -1.323
lanes internal (first multiply stage, accumulate)   46 to 55   -1.318
u_reduce internal (scale stage)                     66         -1.294
u_reduce to lanes                                   12         -1.277
u_sequencer to lanes (vector reads into operands)   16 to 23   -1.274
u_factor0 to lanes (half-cycle read from FA0)       6 to 27    -1.095
==================================================  =========  =========

The farthest half-cycle SRAM reads, with the placed repeaters, are given in
place_sram_read.rpt. FA0, at the west end of the north row, is the only macro
whose reads fail:

=====  ============  =============
Macro  farthest um   worst slack ns
=====  ============  =============
FA0    789.8         -1.095
FA1    907.6         -0.103
FA2    1,605.9       +0.987
FA3    2,353.8       +0.104
GR0    2,296.6       +0.743
GR1    1,820.0       +1.529
SP0    2,294.9       +0.626
SP1    247.6         +4.282
IB     1,120.9       +2.397
=====  ============  =============

2 Congestion
============

Repair took the cell area to 1.077 mm2, 52.3% of the free rows. The global
route estimate with the flow's adjustments overflowed as in run r07::

    met1            395451        504921          127.68%            23 /  2 / 222866
    Total          1442819       1355746           93.97%            41 / 28 / 442714

Of 91,218 overflow units in the markers, 52,179 lie on edges over the
macros. The overflow spans x = 750 to 2,000 um, where the solver lies.

3 Before and after
==================

The table compares the run with r02, the last placement on the earlier
outline.

=============================  ===============  ===============
Figure                         r02              r08
=============================  ===============  ===============
outline                        3,720 x 1,240    3,867 x 1,289
utilization at placement       67.0%            52.3%
WNS, func                      -5.53 ns         -1.346 ns
TNS                            -1,490 ns        -395.6 ns
global-route usage             118.9%           94.0%
global-route overflow          516,971          442,714
=============================  ===============  ===============

4 What is open
==============

WNS misses the -0.67 ns bar of this stage by 0.68 ns, and the placement does
not route. Both come from the solver's size. Its 0.75 mm2 of cells does not
fit beside the four macros that feed the lanes, so it spreads along 2.6 mm of
the strip, and its wires both slow the datapath and fill the centre channel.
The spares, stitching and clock tree were run on this database (run r09).
