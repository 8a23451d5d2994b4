======================================================
Run r06: timing-driven placement on the frozen outline
======================================================

Run r06 placed the netlist of commit 5b063da on the outline of the frozen
netlist (die 3,867 x 1,289 um, unmix Specification, section 9.1). The flow
was that of commit 958d856 except for global placement, which was
timing-driven and discarded the trial buffers of its repair rounds
(``-keep_resize_below_overflow 0.0``). No routing layer adjustments were set
before global placement. It ran on eight threads and was stopped in
repair_design after 95 minutes, so it gave no timing or congestion figures.

1 Cause
=======

Each timing-driven round runs a virtual repair_design and a rebuffering pass
over the whole netlist. At this size a round took about 30 minutes, almost all
of it on one thread::

    [INFO GPL-0101]    Iter: 366, overflow: 0.485, keep resizer changes at: 0, HPWL: 8069049937
    [INFO RSZ-0038] Inserted 7060 buffers in 6354 nets.
        98100 |     +2.0% |    8879 |    25533 |     11293
    [INFO GPL-0101]    Iter: 411, overflow: 0.283, keep resizer changes at: 0, HPWL: 7974475999
    [INFO RSZ-0038] Inserted 7946 buffers in 7951 nets.

The two rounds did not shorten the wiring. The final half-perimeter
wirelength was 6.94 m, against 6.89 m for the wirelength-driven placement of
run r07 on the same outline.

2 Result
========

The table compares the global placement of the two runs.

============================  =============  ================
Figure                        r06 (timing)   r07 (wirelength)
============================  =============  ================
global placement time         about 70 min   about 8 min
HPWL at 10% overflow          6.94 m         6.89 m
threads                       8              4
============================  =============  ================

3 Fix
=====

Placement is driven by wirelength, and setup is repaired with repair_timing
on the placed cells, which run r07 showed to recover more (runs/r07
wirelength placement record).
