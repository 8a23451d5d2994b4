================================================
Run r16: first full sign-off of the routed block
================================================

Run r16 judged run r15's routed database with every check of the sign-off
command in both modes, and then ran the project's own checks on the same
layout. The finish stage of commit 7542a7d wrote the final database, the
netlist and the GDS from run r15's detailed route (round 1, 3,460,435
violations) in one minute. ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
then ran the command with twelve cores in 50 minutes. Its verdict is
SIGNOFF FAIL, and every failed item is now a row of signoff/pending.

1 Verdict by check
==================

The table lists every check that failed, with its main figure. The 22 other
checks passed, among them the bench, coverage, mutants, equivalence,
crossings, the power grid and static IR drop.

=============  ==================================================================
Check          Result
=============  ==================================================================
routing        725,513 shorts, 61,737 markers of the router's checker
drc            361,614 violations (m1.2 131,608, m2.2 108,130, m1.7 49,829)
lvs            2,231 shorts, 205,274 wires touching the SRAMs' inner met1
antenna        367 nets over the ratio, worst 477.54 against 400
slack          setup at ss in func, output hold at scan_out[0] in shift
clocks         port skew 0.544 ns at one register, clock slew 204 ps at tt
electrical     slew and capacitance at every corner, 199 ports without buffer
=============  ==================================================================

The drc check took 25 minutes of the 50, in the KLayout deck.

2 Timing
========

Timing is on the parasitics that the command extracted from the shorted
route, so the figures below describe this layout only. The table gives the
worst slack of each mode and corner.

=====  ============  ==========  ==========  ============  ============
Mode   Corner        Setup ns    Hold ns     Output hold   TNS ns
=====  ============  ==========  ==========  ============  ============
func   ss_100C_1v60  -5.936      +0.106      +0.634        -2,108
func   tt_025C_1v80  +1.663      +0.031      +0.300        0
func   ff_n40C_1v95  +3.196      +0.000181   +0.179        0
shift  ss_100C_1v60  +0.809      +0.106      -2.939        0
shift  tt_025C_1v80  +7.264      +0.031      -1.682        0
shift  ff_n40C_1v95  +9.768      +0.000181   -1.091        0
=====  ============  ==========  ==========  ============  ============

The setup miss at ss is the lane-product path into the reduction that run
r14 left at -1.104 ns after the tree, lengthened by the route's detours.
1,425 of 24,853 endpoints miss. The worst path::

    setup/func/ss_100C_1v60: -5.9357 ns (at least 0),
    u_solver.lanes[1].u_lane.product[38]$_DFF_P_/Q to
    u_solver.u_reduce.operand0[1]$_DFFE_PP_/D;
    1425 of 24853 endpoints miss, by 2108 ns in all

The output hold miss in shift mode is not a layout effect. Chain 0 ended on
the pclk registers, so scan_out[0] leaves the APB reset synchronizer's
second stage at 1.97 ns, while the port is held to clk's mean insertion of
5.45 ns::

    u_reset_apb.stage2$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_1)   1.2567
    u_reset_apb.stage2$_DFF_PN0_/Q   (sky130_fd_sc_hd__sdfrbp_1)   1.9710
    scan_out[0] (out)                                              2.2895
    u_output.abundance[666]$_DFFE_PP_/CLK                          5.1789
    slack (VIOLATED)                                              -2.9395

The stitching now opens chain 0 with the pclk registers and a lockup latch,
so that scan_out[0] leaves a clk register, as every other scan output does.
That change takes effect from the next placement.

3 Power and IR drop
===================

The grid and IR checks passed. With the supplies fed only over the met5
pins at the west edge and each SRAM taken at 5 mW, the static drop is
0.834% (15.0 mV) at tt_025C_1v80 against the specification's 3%. The
workload's power is 153.2 mW, of which the SRAMs take 81.2 mW and the clock
30.5 mW. Both figures rest on the SRAMs' typical-only views and are
estimates.

4 Ports without buffers
=======================

The electrical check found 199 ports that meet logic with no buffer
between, among them apb_addr[2] to apb_addr[13]. The flow buffered only the
scan outputs and the clock roots. buffer_ports is added to the placement
stage, and the miss stays listed until a placed run shows it closed.

5 Own checks
============

After the command, ``make signoff`` ran the project's own checks on the final
database and netlist. Four passed and one failed, as listed below.

==================  =======  ============================================================
Check               Result   Figures
==================  =======  ============================================================
scan shift          pass     8 chains of 1,581 registers (one of 1,580), 10 minutes
spare cells         pass     3.38% of 1,167,625 um2, every row within 126.4 um of a group
clock report        pass     clk at ss: insertion 5.153 to 6.306 ns, skew 1.153 ns;
                             pclk 1.360 to 1.565 ns; SRAM clock pins -0.205 to +0.599 ns
                             against their capture registers
four-state reset    pass     no unknown control output after reset
utilization         fail     frozen netlist with spares and taps 43.4%, final 52.8%
==================  =======  ============================================================

The utilization miss is the listed one (frozen_utilization). The clock
report has no limit on clock-path slew to apply, because the SDC sets none.
Its worst clock slew is 1.168 ns at the input of clkbuf_0_clk at ss.

6 What was not run
==================

The hand-off views were not written, because their extraction on a route
with 725,513 shorts would describe no real layout. The density rules of the
kit's deck were not checked by the drc check, as its note says.
