=========================================
Run r10: why the placement does not route
=========================================

Run r10 is a study on run r07's placed database (the frozen netlist on the
frozen outline, before timing repair). Global routing was run again with
layer adjustments of 0.2, 0.2, 0.1 and 0.1 on met1 to met4, and the capacity
and use of every routing cell were read back. Each unnamed cell was given the
unit of the named registers that feed it. Eight trial placements from the
scan database followed, each routed globally the same way. None of them
included repair buffers, scan stitching or timing, so they are compared with
their own baseline (e0) only. The scripts were not added to the flow.

1 Cause
=======

The centre channel has about 1,208 horizontal tracks (met1 and met3, 328.7 um
between the macro faces, less the adjustments), of which about 935 are free
of rails and pin shapes. The table gives the signal nets whose pins span each
vertical cut of the strip.

=======  ==============  =================  ==============
x um     nets spanning   of them from the   demand over
         the cut         sequencer          free tracks
=======  ==============  =================  ==============
400      587             11                 0.42
750      961             137                0.72
1,100    2,506           1,126              2.01
1,430    2,841           1,059              2.14
1,800    2,069           366                1.63
2,150    1,432           274                1.07
2,500    1,274           334                0.99
2,900    1,407           452                0.58
3,300    1,257           176                0.54
=======  ==============  =================  ==============

Between x = 1,100 and 1,800 um the channel needs twice the tracks it has.
The wiring that does not fit is routed over the macros beside it, which is
61.5% of the overflow (203,921 of 331,581); 34.2% is in the centre channel
and none at the east end, which uses 29 to 47% of its horizontal tracks. The
marker files of the flow's reports stop at 10,000 markers a direction, so
the maps of runs r07 and r08 show only part of it.

The centre channel's horizontal demand, spill over the macros included, is
132% of its free tracks. Its largest shares are given below.

=============================================  ======
Driver to main load                            Share
=============================================  ======
lanes, within each lane                        22.4%
vectors to vectors (read trees)                17.9%
sequencer to vectors (3,295 selects, strobes)  13.0%
sequencer to sequencer                         12.5%
projection                                     6.5%
reduction                                      5.3%
=============================================  ======

The vectors and their controls thus take about a third of the channel. The
vector registers sit split by vector, not by entry (x and the work vector
near x = 1,170 um, z in the north channel, r at the east end), so one entry's
96 registers span 2.2 mm. The placer also split each lane: the multipliers
of lanes 1 to 3 lie at x = 160 to 780 um and their accumulators at 1,900 to
2,650 um, with the 48-bit product between them.

2 Trials
========

The trials changed one thing each against e0 (density 0.60, the flow's
setting).

===  =====================================================  ========  =========
Run  Change                                                 Overflow  Against e0
===  =====================================================  ========  =========
e0   none                                                   288,679
e1   density 0.75                                           274,948   -4.8%
e2   density 0.90                                           241,683   -16%
e3   two sites of padding on every cell                     713,219   +147%
e5   north channel closed to logic                          278,423   -3.6%
e4   four lanes fenced at x = 1,150 to 2,850 um (1 round)   465,871   +62%
e6   vectors fenced in the north-east end, 0.75 (1 round)   226,177   -22%
e7   vectors fenced in the north-east end, density 0.90     191,302   -34%
===  =====================================================  ========  =========

More global-route rounds did not help either (331,581 after 5 rounds against
336,508 after 30). No placement setting came near zero overflow. At density
0.90 the densest bins reach 0.47 pins/um2 at 91% cell area, a risk for
detailed routing, and the fenced vectors of e7 moved the output, projection
and reciprocal square root away from their pins and macros.

3 Conclusion
============

The outline, fixed by the specification from the frozen netlist, is routable
only if the centre channel's demand falls by about a half. That needs a
change of the vectors' structure, which is an architectural change and needs
the design review of the specification first. The study points to three
parts of it. Entries 4k + l are written and read by lane l alone, so they can
stand as one bank beside each lane. The scalar reads of x, the work vector
and r can be taken from the lane ports through a 4:1 multiplexer instead of
three 40:1 multiplexers. The compaction of x on a drop can be steered by a
few local strobes rather than broadcast to all 960 registers. Their effect
is estimated at 25 to 40% of the overflow and was not run. A fence or region
for the vectors needs cells named by unit, which the flat synthesis does not
give.

4 What was not checked
======================

The trials were not timed, carried no repair buffers or scan chains, and were
not detailed-routed. Trials e4 and e6 (vectors fenced at density 0.75)
report one global-route round only.
