=====================================================
Run r14: sizing rounds after each repair legalization
=====================================================

Run r14 repeated run r13 on six threads with the flow of the next commit,
which adds two rounds of sizing and legalization after the setup repair of
the placement and clock-tree stages, and lowers the clock-tree stage's setup
floor from -1.0 to -2.0 ns so that its repair runs. Everything up to the
first setup repair of the placement came out as in r13, line for line.

1 Placement
===========

The two rounds converged, and the last legalization moved cells by 16.8 um
at most::

    final |  53 | 1173 | 572 | 5 | 291 | +0.1% | -0.118 | -22.5 | -0.3 | 10 |
    final |  10 |  429 | 572 | 9 | 247 | +0.1% | -0.193 | -27.6 | -0.3 | 11 |
    final |   2 |   77 | 572 | 0 |  72 | +0.0% | -0.204 | -26.6 | -0.4 |  9 |
    worst slack max -0.377
    tns max -2.350

2 Clock tree
============

The setup repair ran from -1.18 ns and reached -0.625 ns, but at this stage
the rounds did not converge. Each legalization, which may move a cell up to a
macro's size, gave back more than the sizing won, and the hold buffers'
legalization moved cells by 221.8 um at most::

    final |  75 | 1033 | 111 | 9 | 438 | +0.1% | -0.625 |  -63.2 | -29.2 |  78 |
    final |   0 |   73 | 111 | 0 |  93 | +0.0% | -0.886 |  -91.7 | -35.3 | 116 |
    final |   0 |   23 | 111 | 0 |  29 | +0.0% | -0.989 | -101.9 | -43.4 | 118 |
    worst slack max -1.104
    tns max -49.721

The table compares r13 and r14 at ss_100C_1v60 on placement parasitics.

=====================================  ===========  ===========
Figure                                 r13          r14
=====================================  ===========  ===========
placed WNS, ideal clocks               -0.659 ns    -0.377 ns
placed TNS                             -18.5 ns     -2.35 ns
placement overflow estimate            277,596      277,991
WNS after the tree                     -1.471 ns    -1.104 ns
TNS after the tree                     -212.9 ns    -49.7 ns
hold WNS after the tree                +0.081 ns    +0.081 ns
hold buffers                           863          863
utilization after the tree             52.5%        52.8%
=====================================  ===========  ===========

The worst paths after the tree still run from the lane products into the
reduction (rsqrt_value and operand0). The clock-tree stage took 27 minutes.

3 Logic checks
==============

The sign-off command's logic checks were run on r14's clock-tree database::

    PASS  structure    7 of 7 items passed, 48 s
    FAIL  crossings    7 of 9 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  gatesim      20 of 20 items passed, 517 s
    PASS  rtl          7 of 7 items passed, 901 s

Chain 0 now ends on u_reset_apb.stage2, the APB reset synchronizer's second
stage, where run r09's ended on an APB slave register, so scan_out[0] was an
unlisted crossing and the entry for u_apb.* matched nothing. With the entry
naming u_reset_apb.* the check passed (9 of 9 items, 65 s).

4 Not checked
=============

The clock-tree stage's legalization with a macro's reach was not tried with a
smaller reach, and r14 was not taken to global routing.
