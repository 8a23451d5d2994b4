=====================================
Run r46: clock-pin slew of unmix_wide
=====================================

Trial C's clock tree (run r41) puts 2,556 of its 16,512 clk tree pins over
the specification's 150 ps at ss_100C_1v60 on placement parasitics, 1,376
at tt_025C_1v80 and 682 at ff_n40C_1v95. Run r46 read the slow nets, built
a repair of them into the tree stage and ran that stage twice from trial
C's ``stitched.odb`` on four threads.

1 Cause
=======

Every clock net of the tree is driven by a clkbuf_16, the largest clock
buffer of the kit, so no net can be mended by sizing. At ss a clkbuf_16
reaches 135 ps at about 0.067 pF, which is some 250 um of clock wire
(0.2365 fF/um on met3 in the estimate) beside a few pins. The slow nets
carry far more. The nets traced from the clock ports that are over 150 ps
at ss on trial C's database are listed below.

=====================================  =======  =============  ==========
Driver of the net                      Nets     Pins over      Worst
=====================================  =======  =============  ==========
builder buffer                         226      2,159          0.509 ns
feed buffer, channel to the taps       36       72             0.394 ns
trunk, its input buffer and branches   21       63             0.421 ns
=====================================  =======  =============  ==========

Of the builder's nets, 148 drive leaf buffers and 77 drive registers. The
worst, ``clknet_2_3_0_clk_6nss``, drives 11 leaf buffers over 1,049 um
of wire (0.248 pF of 0.335 pF) and reaches 0.509 ns. Region 6nss holds 215
registers spread over about 500 x 700 um, and the builder ends its H-tree
with up to 15 leaf buffers on one net. The builder takes the buffer's own
slew limit of 1.5 ns, and repair_design and repair_clock_nets leave clock
nets alone, so nothing in the stage holds these nets to 150 ps. The
clkbuf_2 nets that a count by driver had listed are repair_design's
buffers on signal nets: none of them lies on the traced clock tree.

The spare flops' leaves are slow for their wire. The spare groups stand
every 110 um or so wherever rows are, also north of the factor macros and
in the east, where no other register is. The builder clusters them with the
functional registers of their region and drives them straight from a level
buffer at its H-tree node. On run r37 the slowest leaves all hold spares
(``clknet_3_2_0_clk_5n``, 11 registers of which 5 spares over 786 um, 0.291
ns at ss), and on trial C ``clknet_3_5__leaf_clk_4ne`` has its driver 470
um south of its 15 registers.

2 Repair
========

A clock slew repair was written into the tree stage of a scratch worktree,
after the builder and before the tap balance. It is not kept in the flow,
since no version of it met the stage's setup bar. The loads of each slow net are cut in two along their
longer side until every group holds at most 0.065 pF, each
group gets a clkbuf_16 at its centroid, and the driver takes those buffers
in the same way, with repeaters toward loads that lie far away.

The first version cloned the driver inside the region trees. Clones move
their load to the parent net, which reached 1.96 ns after one round, and
that run was stopped. The second version, which only adds buffers below a
net, also repaired the trunk, branches and feeds. It brought the nets over
135 ps from 298 to 29, but its repeaters every 241 um raised the tap inputs
from 4.1 to 7.8 to 9.1 ns, setup after the tree to -5.399 ns and the hold
buffers to 770. The third version leaves the trunk, branches and feeds as
built and repairs the region trees only.

=========================================  ==============  ==============
Figure (placement parasitics)              trial C         third version
=========================================  ==============  ==============
clk pins over 150 ps, ss                   2,556 / 16,512  423 / 19,448
worst clk pin slew, ss                     0.509 ns        0.421 ns
clk pins over 150 ps, tt                   1,376           111
worst clk pin slew, tt                     0.342 ns        0.284 ns
clk pins over 150 ps, ff                   682             44
worst clk pin slew, ff                     0.267 ns        0.223 ns
pclk pins over 150 ps, ss                  20              4
clk insertion mean, ss                     6.092 ns        7.109 ns
clk skew at the registers, ss              0.390 ns        0.974 ns
SRAM clock pins against capture            -0.111 to       -0.106 to
                                           +0.165 ns       +0.073 ns
setup WNS / TNS after the tree             +0.023 / 0.000  -0.948 / -1.386
hold WNS after the tree                    +0.100 ns       +0.098 ns
hold buffers                               188             572
delay buffers ahead of the taps            235             476
clock buffers and inverters                1,842           3,321
their area                                 42,326 um2      76,336 um2
design area after the tree                 3,613,784 um2   3,653,433 um2
run time of the stage                      16 min, 8 thr.  17 min, 4 thr.
=========================================  ==============  ==============

The worst pin left is ``cts_trunk_1/A`` on the trunk, which the third
version does not touch. The repair raised the skew, because a region's
branches get different numbers of new stages, so 872 registers lay more
than 0.17 ns from the mean and 506 of them were moved. Setup repair after
the tree ended at -0.948 ns::

    final |  20 |  717 |  100 |  10 |  271 |  +0.1% |  -0.948 |  -27.0 |  -4.3 |  27 | u_apb.apb_rdata\[9\]$_DFFE_PN0P_/SCD
    [WARNING RSZ-0062] Unable to repair all setup violations.

So the third version misses the stage's bar of about 0.1 ns from +0.023
ns, and the tree stage of both levels stays as in run r41.

3 Open
======

The clock-pin slew of unmix_wide is still missed. A tree that meets 150 ps
at ss needs a clkbuf_16 every 250 um or so, and on this strip, fed from the
west edge, the second version showed that this costs about 4 ns of
insertion on the trunk alone. Two things were not tried: inverter repeaters
on the trunk and feeds, and a region split that caps each region's spread,
so that the builder's trees stay balanced within the slew limit. The
measurements are on placement parasitics and the func mode only. The
third version was run through a wrapper that caught a failure of
``report_check_types``, which had stopped the second version at its last
report (``STA-0562``, cause not found).
