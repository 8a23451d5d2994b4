==========================================================
Runs r28 to r32: paired lane operands and the macro order
==========================================================

Runs r28 to r32 asked whether a solver with fewer bits into each lane, and a
macro order that keeps each unit beside the macros it reads, takes the
wiring off the solver bay's edges. Each change was reviewed before it was
built (unmix Design Review, sections 8 to 10). The runs used the flow of
the branch named with each, by make, in a build folder of their own, from
synthesis through the clock tree and the route probe, with the figures at
ss_100C_1v60 on placement parasitics.

1 Paired lane operands
======================

Each lane took every factor macro's read word, every bank's z and every
Gram entry of a group through 4:1 rotation multiplexers, although only the
four kinds of the Givens downdate ever rotated (run r26). Lane l now reads
FA l and bank l, and on its b and z paths also FA (l XOR 2) and bank
(l XOR 2), chosen by one bit (specification, section 7.10). The reduction
rotates its pair adders by the column pair's c mod 4, the start and pivot
items take the four-lane sum, and only lanes 0 and 1 keep the feedback
register. The inputs of each lane fell from 492 to 345 bits. The bench
gives the same results and cycle counts (event 2,478, drop 299, 14 of 14
runs), coverage is 99.22% of lines and 98.77% of branches, and the mutants
check catches 29 of 30 and 19 of 20, with the two survivors of run r24. Ten
hand-made mutants of the new selects were each caught by the bench on a
scratch copy.

Once the lanes took parameters, Yosys named them ``$paramod...\unmix_lane``,
and the settings' pattern ``unmix_lane`` no longer matched, so the first
builds mapped the lanes for area with a warning only. The pattern is now
``*unmix_lane*``, the synthesis stops on a pattern that matches nothing
(runs/own_checks.rst, section 2.10), and ABC's delay script orders the
network (``topo``) before buffering, since it otherwise stopped on a node
without fanout in the feedback lanes. Mapped as before, the netlist has
99,071 cells against 100,463.

2 Trials
========

Before the flow runs, trials of global placement and legalization (four
threads, ``scripts/placement_trial.tcl``, entries of runs/r28_trials.tcl)
were probed with one congestion round. Their netlist had the lanes mapped
for area by the pattern fault of section 1 (92,034 cells), except B0, which
is the netlist of run r27. The floorplans other than r27's were set by
editing the macro rows of the settings in a scratch copy.

=====  ===========================================  ========  ======  ============
Trial  Netlist and floorplan                        Overflow  Usage   Window share
=====  ===========================================  ========  ======  ============
B0     run r27 netlist and floorplan                53,792    54.02%  90.1%
PR     paired, r27 floorplan                        49,991    51.38%  86.7%
PF     paired, FA2 west and FA1 east of the bay     52,565    51.68%
SW     run r27 netlist, SP0 east of the bay         61,677    53.88%  84.9%
SWP    paired, SP0 east of the bay                  51,504    50.62%  80.1%
PE     as SWP, projection in a region east of the   42,815    51.05%  77.6%
       bay in the centre channel
PE2    as PE, the region down to the south strip    111,504   58.63%  38.8%
RD     as PR, routability-driven global placement   53,162    55.49%  79.2%
=====  ===========================================  ========  ======  ============

In PR the projection's logic drew 0.455 m of the window's 3.09 m of wire
(x = 1.0 to 2.5 mm), the most of any unit, because the placer put it in the
south bay between SP0 at the west end and SP1 and IB at the east end
(median of its registers at x = 1,776 um). Moving SP0 east alone left it
there, held by the b buffer's reads into the lanes. A region in the centre
channel east of the bay took it out. RD lengthened the wire by 7% and
raised the overflow, as on the upright floorplan (run r20). Two trials that
padded the bank registers with ``set_placement_padding -instances`` gave a
placement identical to PR, because the global placer does not read that
padding, so they decided nothing.

3 Flow runs
===========

The flow runs are listed below. r28 is the paired RTL on run r27's
floorplan (commit 1eb5046) and was stopped after placement, once its
congestion estimate showed no gain. r29 adds GR0 and GR1 west of the bay,
SP0 east of it and the projection fence (commit 152622f). r30 adds FA2 west
and FA1 east of the bay (commit 46cbdae). r31 adds the Gram map that serves
lanes 1 and 3 from GR1 (commit 662ce36). Each ran on eight threads, except
r29 and r31 on six.

The figures of run r27 (the flow before these changes) are given for
comparison. Run r32 is r29's floorplan with r31's Gram map (commit 1b532ee,
eight threads), which asks whether the Gram map alone closes r29's reads.
The probe is the one-round route probe of the clock-tree database, and the
half-cycle read is the least slack of any macro's read at placement, an
estimate on the typical model (FA3 in every run but r28, whose least is
FA0).

======================================  ========  ========  ========  ========  ========  ========
Figure                                       r27       r28       r29       r30       r31       r32
======================================  ========  ========  ========  ========  ========  ========
cells after synthesis                    100,463    99,071    99,071    99,071    99,062    99,062
setup, placed, ideal clocks (ns)          +0.027    +0.012    -0.375    +0.033    -0.035    -0.775
placement's congestion estimate           68,011    71,045    64,624    75,522    74,664    64,303
least half-cycle read, placed (ns)        +0.054    +0.052    -0.345    +0.057    +0.054    +0.057
cell area, placed (mm2)                    0.996     0.993     0.986     0.984     0.983     0.983
cell area after the tree (mm2)             1.103       n/r     1.086     1.088     1.087     1.085
setup after the tree (ns)                 -0.124       n/r    -0.729    -0.449    -0.058    -1.067
TNS after the tree (ns)                    -0.29       n/r     -21.5     -11.7     -0.07     -26.4
hold after the tree (ns)                  +0.100       n/r    +0.100    +0.101    +0.100    +0.100
hold buffers                                 228       n/r       151       168       203       188
route probe after the tree               100,298       n/r    91,554   104,166   100,498    94,521
probe's signal HPWL (m)                    5.314       n/r     5.353     5.402     5.368     5.389
probe's HPWL in the window (m)             3.718       n/r     3.575     3.625     3.613     3.583
======================================  ========  ========  ========  ========  ========  ========

In run r29 the worst setup path after the tree ran from the sequencer's
work index into the reciprocal square root operand, and at placement lane
1's partner read from FA3 ran 2.97 mm and missed its half cycle::

    FA3  dout1[22]    2966.7    -0.139  dout1[1]     -0.345  u_solver.lanes[1].u_lane.operand_b[22]$_DFF_P_/D

Lane 1 then read GR0 at the west end, FA1 west of the bay and FA3 at the
east end. Run r30 put FA1 east of the bay, and run r31 also served lanes 1
and 3 from GR1 beside the bay, so that every read met its half cycle and
setup after the tree came within 0.058 ns::

    FA3  dout1[13]    2270.0     0.097  dout1[16]     0.054  u_solver.lanes[1].u_lane.operand_b[13]$_DFF_P_/D
    worst slack max -0.058
    tns max -0.071

Run r32 met every read at placement as well, and kept most of r29's lower
overflow (94,521), but its worst path, the same work index into the
reciprocal square root operand, lost 1.067 ns after the tree. In r29 and
r32 the sequencer, the banks and the reduction stand farther apart, and
that path passes a bank's 10:1 and the reduction's 4:1 work multiplexers
within one cycle (specification, section 7.9).

4 Diagnosis
===========

The paired operands removed 147 input bits from each lane and 1,392
cells, but on run r27's floorplan the placement's congestion estimate rose
by 4% (r28), so the rotations were not what held the wiring, as run r26 had
estimated. Taking projection out of the bay helped most: with SP0 beside IB
and SP1 and projection fenced east of the bay, the probe after the tree
fell by 8.7% to 91,554 (r29), the lowest of any run on the frozen outline,
but lane 1's reads then spanned the strip and setup after the tree fell to
-0.729 ns. Putting each lane pair's factor macros on one side and its Gram
macro beside the bay closed the reads and brought setup after the tree to
-0.058 ns (r31), and the overflow came back to run r27's level. The Gram
map on r29's factor order (r32) kept 94,521 but missed setup by 1.067 ns,
so r31 is the one that the flow keeps. With FA1
east of the bay, the reduction and the vectors in the bay take the products
and results of two lanes from each side, and the probe's window wire is
0.04 m longer than in r29. None of the runs comes near a route: the
overflow stays between 91,554 and 104,166, and 70% to 76% of the listed
overflow lies at x = 1.0 to 2.5 mm. The remedy stated in run r23 stands:
the solver's wire in the window must fall by about a quarter, or the
outline must grow.

5 Not checked
=============

The trials were not repaired, clock-tree built or routed beyond the probe.
The clock report, the spare check and the floorplan check were not run on
the databases of runs r28 to r30. Five lanes were not built on the new
floorplan, which the specification says needs one of its own.
