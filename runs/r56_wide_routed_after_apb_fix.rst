==================================================================
Run r56: the derivative routed after the APB fix (unmix_wide)
==================================================================

Run r54 built ``unmix_wide`` from a clean checkout of commit a13cfd0 (the
APB hold registers) through its clock tree and was stopped in its global
route. Run r56 took that clock-tree database as it stood, in the same
folder, moved the checkout forward to commit 2d0f475 (the commits between
change only the bench, the documents, the bench figures of the sign-off
configuration and signoff/pending, none of them an input of a layout stage,
so no stage before the route ran again) and ran ``make LEVEL=unmix_wide
THREADS=12 route``, with run r53's second sign-off runs on three threads
beside it.

1 Global route
==============

The route stage ran the router's rounds in sets of ten with
``-allow_congestion`` and pin access, 217 rounds in all, during which the
router took the non-default rule off 38 clock nets. It took 87 minutes and
ended at 10,499, against 10,028 in run r45 on the RTL before the fix::

    met1            846029        308352           36.45%             7 /  1 / 3388
    met2            871721        292068           33.50%             1 /  6 / 2339
    met3            833138        248373           29.81%             5 /  1 / 3721
    met4            542066        109758           20.25%             1 /  3 / 1051
    Total          3092954        958551           30.99%            14 / 11 / 10499
    [INFO GRT-0018] Total wirelength: 9153733 um

On global-route parasitics setup was -5.808 ns and hold -1.388 ns before
the antenna repair, and -6.128 ns (TNS -2,039 ns) and -1.463 ns after it,
against -4.941 ns and -0.854 ns in run r45 and +0.043 ns and +0.100 ns
after the tree on placement parasitics (run r54). The flow skips the repair
on global-route parasitics while the route overflows. Antenna repair
inserted 10,368 diodes in five rounds and left 43 nets.

2 Detailed route
================

The detailed route is held to rounds 0 to 10 for the derivative. It
started at 16:50 on twelve threads and took 3 h 29 min (9.7 GB at its
peak). Its violations fell as in run r45, still by 13% to 36% a round in
its last rounds:

=======  ===========  ==========  ===========
Round    Violations   Time        Run r45
=======  ===========  ==========  ===========
0        119,964      15.1 min    116,797
1        86,578       16.1 min    83,343
2        83,298       16.2 min    80,587
3        44,236       22.3 min    42,125
4        28,121       19.8 min    25,936
5        20,692       14.2 min    19,478
6        17,131       11.8 min    15,694
7        14,638       13.5 min    13,705
8        12,151       20.5 min    11,563
9        10,574       28.9 min    10,372
10       6,797        30.3 min    6,971
=======  ===========  ==========  ===========

The route ends at 6,797 violations against run r45's 6,971, with the same
mix: 2,703 met1, 1,136 met2, 642 met3 and 213 met4 shorts, 1,537 met1 and
361 met2 spacing::

    [INFO DRT-0199]   Number of violations = 6797.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing         10      0      2      0      1      0      1      0
    Metal Spacing        0   1537      0    361      0    136      0     53
    NS Metal             0      1      0      0      0      0      0      0
    Short                0   2703      1   1136      0    642      0    213
    Total wire length = 6765790 um.

The flow's antenna rounds after the detailed route run only on a route
without violations, so the 193 nets that check_antennas lists after it
(run r45: 208) stay as they are. The finish stage (the timing ECO stage
taking the routed database as it is, fill, the final database, netlist and
GDS) then ran in about a minute on fourteen threads; its layout picture is
r56_routed.png.

3 Own checks
============

The project's own checks ran on the final database, one thread each, side
by side: scan shift, spares, the floorplan check, the four-state reset
simulation and utilization passed::

    SCAN SHIFT PASS: 8 chains, 1605/1605/1605/1605/1605/1604/1604/1604 registers
    spares: 510 groups, 3570 gates, 1020 flops
    FLOORPLAN CHECK PASS
    XSTATE PASS: no unknown control output in 41 clk and 28 pclk samples, reset released at 323.0 ns
    UTILIZATION PASS

with the spares at 4.17% of the cell area, every row point within 126.4 um
of a group, and the final utilization at 23.3%. The clock report ran too
(it reports, and passes when it can read every figure): clk insertion 6.008
to 8.985 ns at ss (mean 7.425 ns) with 2.977 ns of skew, against 5.933 to
9.171 ns and 3.239 ns on run r45's route, and 2,780 clk pins over 150 ps at
ss, the worst 1.348 ns at an antenna diode. These figures are OpenROAD's
own extraction, not the sign-off command's.

4 What this run does not cover
==============================

No sign-off run and no revision B were made on this route, for time,
so the derivative's sign-off figures in signoff/pending and in the
README remain those of run r45's route (runs r50 and r52), built from the
RTL before the APB fix. The timing ECO stage is off for the derivative
(run r49).
