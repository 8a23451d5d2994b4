====================================================================
Run r07: wirelength-driven placement, timing repair and global route
====================================================================

Run r07 placed the netlist of commit 5b063da on the frozen outline (die
3,867 x 1,289 um) with wirelength-driven global placement, then stock
stitching, repair_design and detailed placement, on four threads. Two probes
followed on its database: repair_timing, and a global route with smaller
layer adjustments. The flow of commit 958d856 is this run with repair_timing
added to placement.

1 Timing
========

The worst placed path was not a functional one. The stock stitcher had put a
pclk register first in chain 0, so ``scan_in[0]``, timed against clk, met a
pclk register, and a clk synchronizer stage fed a pclk register's scan input.
With no common period the two clocks were taken 1 ps apart::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_apb.apb_rdata[9]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by pclk)
                                        46.190   data arrival time
                                        -7.675   slack (VIOLATED)

These links carry scan data only, and no register takes it while scan_en is
held low, so the func SDC now cuts the scan ports and scan links between clk
and pclk. Until then repair_timing stalled on that path after 200 passes.

The functional paths were 4 to 6.5 ns short before repair. The worst, in the
reduction unit, had 35 logic levels of small cells driving long wires, with
slews of 0.5 to 0.8 ns. Its arrival was 10.09 ns on the synthesized netlist
without wires and 18.91 ns placed. repair_timing, with the SDC change and no
pass limit, took 300 s, upsized 2,230 cells and added 0.2% of area.

=============================  ===========  ===================
Figure, ss_100C_1v60, func     placed       after repair_timing
=============================  ===========  ===================
WNS                            -6.46 ns     -2.31 ns
TNS                            -1,514 ns    -671 ns
endpoints below 0              780          678
endpoints below -0.67 ns       585          398
endpoints below -2 ns          289          37
=============================  ===========  ===================

After repair the misses are spread over the solver's datapath, each family
about 2 ns short: the lanes' first multiply stage (-2.30 ns), lane products
into the reduction (-2.24 ns), the reduction's scale stage (-2.22 ns), the
reduction back into the lanes (-2.06 ns), vector reads into the lanes'
operands (-1.98 ns), the reciprocal square root's Newton step (-1.89 ns) and
the half-cycle read from FA0 at the west end (-1.23 ns).

2 Congestion
============

repair_design took the cell area from 0.895 to 1.066 mm2 (51.8% of the free
rows). Global routing overflowed with the flow's adjustments and, in the
probe, with about half of them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            395586        503718          127.33%            24 /  3 / 221681
    Total          1442954       1352328           93.72%            44 / 31 / 442181

    met1            593257        596500          100.55%            17 /  2 / 147793
    Total          1813782       1526694           84.17%            35 / 26 / 336508

================================  ====================  ====================
Figure                            0.45/0.35/0.15/0.15   0.2/0.2/0.1/0.1
================================  ====================  ====================
usage, all layers                 93.7%                 84.2%
usage, met1                       127.3%                100.5%
total overflow                    442,181               336,508
wirelength                        12.17 m               not read
runtime                           1.5 min               42 min (30 rounds)
================================  ====================  ====================

The overflow lies between x = 750 and 2,000 um over the whole height, over
the macros as well as in the centre channel. More than half of it (51,927 of
91,999 in the markers) is on edges that the macros block, where the router
had no room left in the channel beside them. That stretch holds the solver,
whose cells spread from x = 650 to 3,300 um because its 0.75 mm2 does not
fit beside GR0, GR1, FA1 and FA2. Halving the adjustments left two thirds of
the overflow, so the placement cannot be routed by the router's settings.

3 What was not run
==================

No clock tree, detailed route or sign-off check was run on this placement.
