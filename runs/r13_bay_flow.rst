==============================================
Run r13: the solver-bay flow to the clock tree
==============================================

Run r13 took the frozen netlist (5b063da) through floorplan, power grid,
scan replacement, placement, spares, stitching and the clock tree with the
flow of commit 0838862 on eight threads, and through the stitching and clock
tree again with the reset and scan-enable trees of the next commit. Timing
is at ss_100C_1v60, with ideal clocks at placement and propagated clocks
after the tree, on placement parasitics.

1 Placement
===========

The placement stage legalized the global placement, repaired setup,
removed the rebuffer chains and repaired again by sizing::

    final |  170 | 3130 | 572 | 6 | 471 | +0.4% | -0.790 |  -98.5 | -76.5 | 296 |
    repair: 66 buffers in rebuffer chains removed
    final |   53 | 1173 | 572 | 5 | 291 | +0.1% | -0.118 |  -22.5 |  -0.3 |  10 |
    max displacement           35.8 u
    worst slack max -0.659
    tns max -18.535

The last legalization lost 0.54 ns on one path from lane 1's product into
the reduction's operand register, about 40 cells deep. The worst half-cycle
reads, an estimate on the typical macro view, are given below.

======  ===========  ==========
Macro   farthest um  worst ns
======  ===========  ==========
FA0     2,115.6      +0.371
FA2     1,391.6      -0.001
FA3     2,201.7      -0.060
GR1     1,563.8      -0.056
======  ===========  ==========

The other five macros meet their reads by 0.7 ns or more. Utilization is
49.8% and the placement stage's global-route estimate overflows by 277,596,
76.8% of the resources, with met1 at 93.4%.

2 Reset tree
============

After the first clock tree the worst setup path was a recovery check of the
core reset, -3.286 ns::

    u_reset_core.stage2$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_2)      7.077
    wire9093/X (sky130_fd_sc_hd__buf_12)                      7      7.927
    load_slew4875/X (sky130_fd_sc_hd__buf_12)                31     10.675
    ...
    wire9061/X (sky130_fd_sc_hd__buf_16)                     41     21.758
    -3.286   slack (VIOLATED)

repair_design had buffered the core reset's 2,250 loads as a chain of 26
buffers, and the 822 spare flops added along it took it from +3.47 ns at
placement to -2.86 ns. The stitching stage now builds a tree for the core
reset and for scan_en by recursive bisection of their loads, 16 loads a
buffer, before its repair_design::

    stitch: core_rst_n, 2250 loads, 71 buffers removed, 272 in 2 levels
    stitch: scan_en, 12650 loads, 900 buffers removed, 1092 in 3 levels

The reset paths then had 5.66 ns to spare after the tree.

3 Clock tree
============

=========================================  ===========  ===========
Figure, after the tree                     first tree   reset tree
=========================================  ===========  ===========
setup WNS, func                            -3.286 ns    -1.471 ns
setup TNS, func                            -645.0 ns    -212.9 ns
hold WNS, ss and ff together               +0.086 ns    +0.081 ns
hold buffers                               830          863
clk mean insertion                         5.335 ns     5.331 ns
pclk mean insertion                        1.569 ns     1.561 ns
port registers from the mean               0.553 ns     0.546 ns
=========================================  ===========  ===========

The stage skips setup repair below -1.0 ns, so the figures are the tree's
own. The worst path is still lane 1's product into the reduction, 0.8 ns
worse than at placement. The clock-gate enable register of the lanes and
vectors is a leaf of the tree (5.42 ns) and its gates stand at 1.76 ns, and
its net has a slew of 1.73 ns against the 1.0 ns limit, as in run r09.

4 Probes
========

Two probes on r13's databases, on four threads, decided the next flow
change. Each legalization after a repair gave back about half of it, and
sizing again converged::

    placed.odb, sizing only:  -0.659  ->  -0.193 before,  -0.332 after legalization  (80 s)
    cts.odb, setup repair:    -1.471  ->  -0.700 before,  -1.319 after legalization  (1,034 s)

The worst path after both is lane 1's product into the reduction's operand
register. The reduction sums the four 48-bit lane products and subtracts
them from its 54-bit accumulator in one cycle, through about 40 cells. The
netlist was not read to see whether the sum is built as adders in series. A
carry-save tree with one final adder is the likely fix, and is an RTL change
that was not made.

5 Global route
==============

The global-route stage (flow/route.tcl, 100 rounds of congestion repair) was
started on the clock-tree database of the first tree, on eight threads. Pin
access took 5 minutes, and after 46 rounds the router took the non-default
rules off the clock trunks and began its rounds again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk10357
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [INFO GRT-0102] Start extra iteration 45/100

It was stopped there after 1 hour 57 minutes, and printed no overflow figure,
so the stage's overflow after the tree is not known.

6 Not checked
=============

The stages after the tree were judged on placement parasitics only. The
power grid, spares and scan figures were not compared with run r09 beyond
the lines above (411 spare groups, 3.66% of the cell area; chains of 1,580
and 1,581 registers).
