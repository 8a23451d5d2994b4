=================================================
Run r27: density 0.60 and the tree's final target
=================================================

Run r27 asked whether the lower placement density that gave trial SE60 of
run r25 its lower overflow holds through repair and the clock tree, and
what it costs the tree. It ran the flow of commit 505044f by make (eight
threads) from synthesis through the clock tree on the turned-SP1
floorplan, with the tree stage run a second time once its final target was
changed, then the route probe (four threads) and the clock report on
placement parasitics at ss_100C_1v60.

1 Cause
=======

At density 0.60 the first build of the tree (the r25 settings with the
density changed) gave 0.613 ns of clk skew. The port register moves that
follow the second tap trim loaded the tree of the vectors gate's own
region, and the final trim only adds delay ahead of early taps towards the
target of the first trim, so that tap stayed 0.28 ns above the others::

    cts: trim 2 taps 4.766 to 5.023 ns
    cts: 2526 port registers within 0.510 ns of the mean, 0.435 ns after 31 moves
    cts: trim 3 tap clk_vectors              input 3.344 ns, registers 5.282 ns
    cts: trim 3 taps 4.799 to 5.282 ns

2 Fix
=====

flow/settings.tcl sets the density to 0.60. Before the final trim,
flow/cts.tcl raises the target to the latest tap that has no delay chain,
since such a tap cannot be made earlier. The tree stage's own lines::

    cts: final tap target 5.285 ns
    cts: trim 3 taps 5.199 to 5.355 ns

3 Results
=========

The figures are listed below against run r25 (density 0.70 on the same
floorplan).

==========================================  ===================  ===================
Figure                                      r25                  r27
==========================================  ===================  ===================
setup, placed, ideal clocks                 +0.022 ns, TNS 0     +0.027 ns, TNS 0
placement stage's congestion estimate       72,437               68,011
utilization after placement                 47.1%                47.6%
setup after the tree                        -0.307 ns, TNS -1.7  -0.101 ns, TNS -0.17
hold after the tree (hold buffers)          +0.100 ns (245)      +0.100 ns (255)
clk skew at ss (clock report)               0.332 ns             0.422 ns
clk insertion, mean                         5.122 ns             5.305 ns
SRAM clock pins against capture registers   -0.092 to +0.125 ns  -0.123 to +0.146 ns
port registers against the mean             within 0.156 ns      within 0.240 ns
route probe after the tree, one round       110,926              100,645
probe's signal HPWL                         5.048 m              5.314 m
cell area after the tree                    1.088 mm2            1.102 mm2
least half-cycle read, placed (estimate)    +0.051 ns (FA3)      +0.054 ns (FA3)
==========================================  ===================  ===================

The worst path after the tree is still the sequencer's work index into the
reciprocal square root operand of the reduction::

    Startpoint: u_solver.u_sequencer.work_index[2]$_DFFE_PN0P_
    Endpoint: u_solver.u_reduce.rsqrt_value[23]$_DFFE_PP_
                                        -0.101   slack (VIOLATED)

The probe's layers are met1 73.45% (overflow 42,680), met2 59.98% (20,392),
met3 70.12% (28,808) and met4 40.51% (8,765), and 83.6% of the listed
overflow lies in x = 1.0 to 2.5 mm. On the clock-tree database the floorplan
check (50.1% with the channels free), the spare check (390 groups, 3.40%,
every row point within 104.1 um) and the utilization check (51.0%) pass.

4 Diagnosis
===========

The lower density spreads the solver over the whole bay and the channel
(r27_placed.png), which lengthens the signal wire by 5% and lowers the
overflow by 9%. Setup after the tree comes within 0.11 ns, whose cause was
not analysed beyond its worst path. The later target
costs 0.18 ns of mean insertion, which the specification's 4.35 ns already
missed, and leaves 0.422 ns of skew, 22 ps over the specification's 0.40 ns,
from the spread of registers within the taps (5.123 to 5.545 ns). Setup is
the figure that the skew target serves, so the density is taken, and the
skew stays listed as a miss. The overflow of 100,645 still forbids the
detailed route.

A second pass of the outlier moves after the final trim was tried on the
same database and left it unchanged, because by the tree stage's own
survey no register then lies beyond 0.17 ns of the mean::

    cts: 0 registers beyond 0.17 ns of their clock's mean, 0 moved

On the finished stage the latest registers are the ingress registers under
IB (u_ingress.buffer_enable at 5.545 ns) and the earliest the register
block's at the west end (u_regs.table_word[2] at 5.123 ns). The survey does
not see that spread at the point of the second pass, and where it arises
was not traced. The pass is not kept.

6 The ingress registers
=======================

The ingress registers under IB lie about 400 um south of the centre
channel, in the raised strip, and shared the south half of column 6 with
the channel's sinks, so the builder's tree of that region reached them
late. flow/cts.tcl now cuts a region first wherever its sinks leave a gap of
more than 150 um from south to north, which gives the strip under IB its
own region (6sb, 127 clk sinks) and a few small regions of spare flops in
the strips. The tree stage ran again on the same placement (commit
3b91880), and its figures replace those of section 3 in the README::

    cts: region 6sb clk 127
    cts: 84 region taps, 39 gate clones
    cts: trim 3 taps 5.216 to 5.353 ns

==========================================  =====================  =====================
Figure                                      r27, section 3         r27, gap rule
==========================================  =====================  =====================
clk skew at ss (clock report)               0.422 ns               0.378 ns
clk insertion (min, mean, max)              5.123, 5.305, 5.545    5.123, 5.317, 5.501
setup after the tree                        -0.101 ns, TNS -0.17   -0.124 ns, TNS -0.29
hold after the tree (hold buffers)          +0.100 ns (255)        +0.100 ns (228)
SRAM clock pins against capture registers   -0.123 to +0.146 ns    -0.126 to +0.097 ns
port registers against the mean             within 0.240 ns        within 0.195 ns
route probe after the tree, one round       100,645                100,298
cell area after the tree                    1.102 mm2              1.103 mm2
==========================================  =====================  =====================

The skew now meets the specification's 0.40 ns on placement estimates, and
the worst path is the same work-index path. The floorplan, spare and
utilization checks pass on the new database (3.39% of spares, 51.0%).

7 Not checked
=============

Hold and setup were judged on placement parasitics only. The clock report
at tt_025C_1v80 on the final tree gives 1,042 clock pins over 150 ps (worst
339 ps at cts_clk_5n/A) and 0.217 ns of skew. No 30-round probe of this database
was run.
