==============================================================
Run r58: antenna ratios and the kit's rules read on the GDS
==============================================================

The sign-off command judges antennas on the database, where a macro is only
its LEF and two nets that the layout shorts stay two nets, and its DRC keeps
the kit's SRAMs as black boxes. The GDS of ``unmix`` can therefore break
the kit's rules where the command sees nothing: cuts of the route that fall
on a macro's own cuts merge into cuts that are not rectangles, and metal
that the layout joins counts toward one gate. Run r58 rebuilt ``unmix``
from a clean checkout of commit 561fb35 and read its GDS with the two own
checks added for this (flow/gds_checks.mk):

- ``make gds-antenna``: scripts/gds_antenna.py forms the nets of the GDS
  layer by layer from poly and diff up to each metal, so that a driver or
  diode counts only from the metal that joins it, and holds each metal's
  side area over its net's gate area to the technology LEF's
  ANTENNADIFFSIDEAREARATIO; the metal and gates inside the cells and the
  SRAMs count, and so do pin and fill shapes. scripts/antenna_nets.py then
  names the database's nets whose wires lie under each marker.
- ``make gds-drc``: scripts/gds_kit_drc.py runs the kit's sky130A_mr.drc
  on a copy of the GDS with pin and fill shapes on the drawing layers and
  the SRAMs' own layouts in place, on the whole die or on a window.

Both checks fail their bad small layouts and pass the good ones in CI
(``make ci-gds-checks``; runs/own_checks.rst, section 2.11).

1 Build
=======

``make LEVEL=unmix THREADS=10 build/unmix/final/unmix.odb`` in an empty
folder, 3 h 25 min from synthesis to the GDS; the detailed route took
1 h 8 min for its round 0, slower than run r53's 41.6 minutes, with the
bench of CI running beside it for 23 minutes.

=====================  ==============================================
Stage                  Figures
=====================  ==============================================
placement              WNS -0.000 ns on placement parasitics, cell
                       area 0.982 mm2, 46.9% of the rows (as run r53)
clock tree             WNS -0.249 ns, TNS -3.652 ns, hold +0.101 ns with
                       142 hold buffers (run r53: -0.249 ns, -5.938 ns,
                       141 buffers)
global route           overflow 101,214 (run r53: 101,058)
detailed route         530,548 violations after round 0 (run r53:
                       535,147)
finish                 234 nets over the antenna ratio in the flow's
                       check_antennas (run r53: 245), GDS
=====================  ==============================================

The flow's inputs are those of run r53 (commit a13cfd0); the layout differs
from run r53's in detail. The timing ECO stage is off for this level, so
the routed database is the final one.

2 The sign-off command's layout checks on this route
====================================================

``signoff run signoff/unmix.toml --only drc,antenna,routing,lvs`` on run
r58's final database (five threads):

    SIGNOFF PARTIAL unmix (not signed off): 0 passed; open: routing, antenna, drc, lvs

Its antenna check lists 234 nets; its DRC (3 of 31 items passed, 70
minutes) keeps the SRAMs as black boxes, and its routing check flags the
route's own overlapping cuts of two nets as cut shorts (17 on mcon, 2,154
on via, 1,450 on via2). The DRC's 28 broken rules include via4.1 (the
grid's own overlapping via4 arrays at SP1's corners) and via2.1a (the
route's own via2 cuts), and neither via.1a nor via3.1: every cut of those
two rules that is not a rectangle is one merged with a macro's own cut.

3 Cuts that are not rectangles
==============================

The GDS's cut layers were merged and their non-rectangular cuts counted,
once with the SRAMs' own shapes and once without them (a KLayout count
beside the checks):

=====  ======================  ====================  ==========================
Cut    Not rectangular         Of the route's or     Only with a macro's own
       in the GDS              grid's cuts alone     cuts
=====  ======================  ====================  ==========================
mcon   10                      10 (outside macros)   0
via    16                      0                     16: FA2 8, GR1 7, FA3 1
via2   7                       5 (outside macros)    2: FA1, IB
via3   83                      0                     83: SP1 66, FA2 9,
                                                     GR1 6, GR0 2
via4   4                       4 (SP1's corners)     0
=====  ======================  ====================  ==========================

The reported via3 at (696.905, 412.455) um is one of GR0's two: a
``M3M4_PR`` via of a routed net lies on the macro's own via3
(``contact_33``) 6.3 um inside its east edge, where the SRAM's LEF
obstructs met1 to met3. The via cuts of FA2 and GR1 are ``M1M2_PR``
vias of routed nets over the bit-cell array (for instance at (1013.995,
917.767) and (1062.880, 344.520) um), on the macro's own via1 cuts. These
are the wires inside the macros that the LVS check already counts (99,016
and 5,724 places where a wire touches a macro's inner met1 on this route),
and that the overflowing global route guides across the macros (run r38).
The kit's deck on each SRAM layout alone finds no marker of the back-end
and grid rules.

SP1's 66 via3 and 4 via4 come from the power grid, not the route. SP1 is
turned by a quarter, and the grid joins its ring's upright met3 sides to
the met5 straps by stacked vias (``VIA_via4_5_1740_4320_10_4_400_400``,
a 10 x 4 array of via3). Where a strap crosses the ring's corner, that
array lies on the macro's own via3 array (``contact_39``) that joins the
ring's met3 and met4 sides, and the grid's two via4 arrays there
(``VIA_via5_6_1740_4320_2_1_1600_1600`` and the one along the met4 side,
``VIA_via5_6_413820_1740_1_258_1600_1600``) overlap each other. The
remedy is a grid that keeps the straps' stacks off the ring's corners or
joins the turned macro through its met4 sides alone; it changes the grid
stage, and every stage after it must run again, which this run did not do.

The windowed form of the stand-in, ``gds_kit_drc.py ... 2 beol,offgrid
X1,Y1,X2,Y2`` on 100 x 100 um windows about the two reported places,
found via3.1 twice at (696.8 to 697.0, 412.3 to 412.6) um (173 markers in
24 rules in the window) and via.1a at (1013.845 to 1014.145, 917.63 to
917.905) um (700 markers in 12 rules); cutting a window adds markers on its
edges and in cut via cells, so only the whole-die run counts.

``make gds-drc`` on the whole die (feol, beol and offgrid, five threads)
had not ended when this record was written; its figure is open.

4 Antenna ratios on the GDS
===========================

``make gds-antenna`` (four threads, about 30 minutes)::

    gds_antenna: met1: 39 nets over, worst 14475 against 3131 at (2166.670, 454.620) um, gate area 0.1260 um2
    gds_antenna: met2: 4 nets over, worst 798 against 400 at (2876.930, 47.075) um, gate area 1.7325 um2
    gds_antenna: met3: 38 nets over, worst 7534 against 6273 at (2817.105, 1251.375) um, gate area 0.1590 um2
    gds_antenna: met4: 0 nets over
    gds_antenna: met5: 0 nets over
    gds_antenna: FAIL, 81 nets over the side-area ratio (worst 14475 on met1)
    antenna_nets: 81 markers, 33 on the metal of two or more nets, 0 on no DEF wire

The worst, net5915, reaches its diodes only above met1. Of the 81
markers, 33 lie on the metal of two or more of the database's nets, which
the route's shorts join, and 8 are single nets that the command's check
(234 nets) passes; the rest are nets that it lists as well.

5 Open
======

- None of these faults is mended. The route's cuts inside the macros and
  the shorted antennas follow from the global-route overflow of the frozen
  outline (rows global_route and detailed_route), and the grid's cuts at
  SP1's corners need a grid change and a full rebuild.
- The GDS checks ran on revision A's GDS of this run only: not on revision
  B, whose changes reroute a few nets on the same route, nor on the
  derivative, whose GDS was not rebuilt in this run.
- The antenna check leaves out li1, the cut layers' area ratios and the
  cumulative ratios, which the command's check judges on the database, and
  judges a net with more diode area than the rule's last point against a
  higher limit than the rule's.
- The rest of the sign-off command's checks were not run on this build;
  the figures of revision A and B in signoff/pending and the README stay
  those of run r53, whose layout this run reproduces within the counts of
  section 1.
