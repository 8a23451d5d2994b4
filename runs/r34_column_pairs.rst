=============================================================
Runs r34 and r35: factor macros stacked by lane pair, density
=============================================================

Run r34 asked whether a floorplan that stacks each lane pair's two factor
macros in one column, with the pair's Gram macro beside it, takes the
solver's wiring off the bay's edges, and whether a placement density below
0.60 does. Each trial placed run r31's netlist (99,062 cells) globally and
legalized it on four threads (``scripts/placement_trial.tcl`` with the
entries of runs/r34_trials.tcl), and was then probed with one congestion
round (``scripts/route_probe.tcl``), without repair or a clock tree.

1 Floorplans
============

The landed floorplan is run r31's scan database (commit 662ce36). The
column-pair floorplan was built by make to the scan database from a scratch
copy of the settings at commit 3efe831, with the rows below and the bay
after FA2 and FA0. The macros keep run r31's positions, so only the
assignment of macros to the slots changes.

=====  ==============  ==============  ===========================================
Slot   North           South           Readers
=====  ==============  ==============  ===========================================
1      GR0 (MX)        SP0 (MX)        lanes 0 and 2 (GR0), projection (SP0)
2      FA0 (MX)        FA2 (R0)        lanes 0 and 2
bay    free rows       free rows       reduction, sequencer, vectors, rsqrt
3      FA1 (MX)        FA3 (R0)        lanes 1 and 3
4      GR1 (MX)        IB (R0)         lanes 1 and 3 (GR1), projection (IB)
east   output          SP1 (R270)      output, projection (SP1)
=====  ==============  ==============  ===========================================

FA2 and FA3 stand upright so that their read ports face the centre channel,
which puts their write ports on the south strip. The strip's soft blockages
were kept under SP0 only, and the result pins moved to the east of GR1.

2 Results
=========

Each trial is listed below with the probe's overflow, its wire in all and
between x = 1.0 and 2.5 mm, and the nets across the bay's west edge
(x = 1,430 um) and its east edge (x = 2,187 um) from the trial's net list
(``scripts/cut_count.py``).

=====  =============  ========================  ========  ======  ======  =======  =======
Trial  Floorplan      Placement                 Overflow  HPWL m  Window  x=1430   x=2187
=====  =============  ========================  ========  ======  ======  =======  =======
C0     landed         density 0.60                60,915  4.493   3.147     1,547      862
C0     column pairs   density 0.60                60,229  4.613   3.350     1,260      914
BP     landed         projection region east      57,483  4.392   3.061     1,172      518
CP2    column pairs   projection region east      49,479  4.523   3.287     1,014    1,073
D50    landed         density 0.50                73,753  5.024   3.136       n/r      n/r
D45    landed         density 0.45                95,977  5.490   3.084       n/r      n/r
=====  =============  ========================  ========  ======  ======  =======  =======

Trial CP, with projection held east of x = 2,900 um, stopped at its region
check, because projection's 139,540 um2 of cells would fill 79.7% of the
rows there.

3 Diagnosis
===========

A lower density moved the overflow out of the window (56% and 44% of the
listed overflow, against 90%) but lengthened the wire by 12% and 22%, and
the overflow rose by 21% and 58%. Density 0.60 stays.

The column pairs took 14% off the overflow once projection was held east
of the bay (CP2 against BP), and nothing without that region, where
projection lay in the bay on both floorplans. The wire in the window grew
by 7%, since the reduction and the sequencer in the bay now take products
and controls from lanes on both sides: the bay's east edge carries twice
the nets. Across the bay's centre (x = 1,800 um) both trials still carry
about 1,900 nets, 1,270 to 1,410 of them inside one unit (the reduction,
rsqrt, lanes and banks). The floorplan moves the crossing from one edge to
the other but does not thin the solver's own wiring, which is the cause
listed with the global-route miss.

The plan has costs that the trials do not judge. The reduction reads the
Gram word of the entering dye, and from GR0 at the west end that read ran
2.33 mm at the floorplan stage's estimate, with +0.380 ns of its half
cycle against +1.175 ns on the landed floorplan. The write ports of FA2 and
FA3 lie on the 18 um south strip. Projection has only the channel over IB
and SP1.

On the landed floorplan the probe after the tree (run r31, 100,498) stands
1.75 times above trial BP. At that ratio CP2 would reach about 87,000,
short of a route.

4 Flow run r35
==============

The column-pair floorplan was then taken by make through placement, the
clock tree and the route probe on six threads, from the same scratch
settings, with the projection fence's west edge held at x = 2,500 um as in
trial CP2. Its figures against run r31 are below.

=====================================  ==========  ==========
Figure                                 r31         r35
=====================================  ==========  ==========
setup, placed, ideal clocks (ns)       -0.035      -0.207
TNS, placed (ns)                       -0.09       -1.78
least half-cycle read, placed (ns)     +0.054      +0.082
setup after the tree (ns)              -0.058      -0.484
TNS after the tree (ns)                -0.07       -8.46
hold after the tree (ns)               +0.100      +0.100
route probe after the tree             100,498     119,639
probe's signal HPWL (m)                5.368       5.590
=====================================  ==========  ==========

The trial's gain did not survive repair and the tree: the probe rose by
19%, with met2 and met4 carrying 13,272 and 4,678 more overflow, and GR0's
reads into lane 0 and the reduction ran 2.19 mm. The column pairs are not
taken.

5 Not checked
==============

The trials were not repaired, clock-tree built or timed beyond the
placement estimate of the SRAM reads; run r35 was not routed beyond the
probe. Pin access of the south write ports
was not tried. The column-pair floorplan had no design review, because it
was not taken.
