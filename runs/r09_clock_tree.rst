================================================
Run r09: spares, stitching and clock tree on r08
================================================

Run r09 took run r08's placement through the spare cells, the scan chains
stitched by location and the clock tree, on eight threads. The scripts were
those of commit 55c5ae5, with one difference in the func SDC: the scan link
from chain 0's last clk register into the pclk registers was cut by a false
path, which the commit replaced by a one-period bound, because sign-off
wants every crossing bounded. The link is a few microns long, so the figures
below hold for both. The clock tree stage times with propagated clocks on
placement parasitics, at ss_100C_1v60 and ff_n40C_1v95 together.

1 Spares and chains
===================

The spares stage placed 445 groups (two NAND2, two NOR2, two inverters, a
2:1 multiplexer and two resettable scan flops each), three beside the
argmax and two beside the status register for revision B::

    spares: 445 groups, 42872 um2, 3.83% of 1120226 um2 of cells
    stitch: lengths 1590 1590 1590 1589 1589 1589 1589 1589, spread 0.06%, 0 lockup latches, 307.8 mm between registers

No chain passes from pclk to clk, so no lockup latch was needed.

2 Clock tree
============

The tree stage reported the mean arrivals below, and the SRAM clock pins
were held to the registers that capture their read data
(cts_sram_clock.rpt: every pin within +0.44 and -0.07 ns of its target)::

    cts: clk mean arrival 5.576 ns over 12628 registers
    cts: pclk mean arrival 1.332 ns over 87 registers
    cts: leaf stage 0.493 ns
    cts: port registers within 0.550 ns of the mean, 0.550 ns after 81 moves

The clk insertion of 5.6 ns comes from a 3.9 mm strip fed from the west end.
Hold repair added 1,019 buffers in func mode and none in shift mode.

=========================================  ===============
Figure, after the tree                     Value
=========================================  ===============
setup WNS, func                            -2.063 ns
setup TNS, func                            -566.3 ns
hold WNS, both corners                     +0.100 ns
clk skew check, gate enable                4.08 ns
slew over 1.0 ns                           31 pins
standard-cell area                         1.175 mm2
=========================================  ===============

The setup miss grew from -1.346 ns at placement, because the stage skips
setup repair below -1.0 ns. The worst path runs from the reduction back into
lane 0's multiplier. The clock gates stand at the top of their branches
(1.94 ns), while the registers that drive their enables are leaves
(5.70 ns), so each enable path loses 3.8 ns. The enable net of the lanes and
vectors gates has a slew of 2.27 ns, and the scan_out ports up to 2.18 ns;
the global-route stage's repair_design is where those are meant to be
repaired, and it was not run.

3 Own checks on this database
=============================

The project's own checks were run on the clock-tree database and on a netlist
written from it without taps, in build/unmix/r09_checks:

=======================  ===============================================================
Check                    Result
=======================  ===============================================================
check_spares.tcl         ok, 3.64% free spares, every row point within 104.2 um of a group
utilization.tcl          pass, frozen netlist 43.9%, layout 54.8%
xstate_sim.tcl           XSTATE PASS, 41 clk and 28 pclk samples
scan_shift.tcl           SCAN SHIFT PASS, 8 chains of 1,589 and 1,590 registers
clock_report.tcl         not run: the database has no routing to extract
=======================  ===============================================================

4 Sign-off logic checks on this database
========================================

``signoff`` was run with --only on a copy of signoff/unmix.toml that names
the clock-tree database in place of the final one. equiv passed (6 of 6),
rtl passed (7 of 7) in 679 s, and gatesim, the bench on the synthesized
netlist and on the clock-tree netlist from three random starts and from all
ones, passed (20 of 20) in 614 s.
structure failed on two unread inputs, ``apb_addr[1:0]``, which the
specification ignores (unmix Ports and Registers, section 4.1), and crossings
failed on one unlisted crossing, from ``u_apb.apb_slverr`` at the end of
chain 0 to ``scan_out[0]``::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1]
    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.apb_slverr (pclk) to scan_out[0] (clk).

signoff/unmix.toml now allows the two inputs and lists the crossing with its
reason, and both checks then passed (7 of 7 and 9 of 9).

5 What was not run
==================

Global and detailed routing were not run, because the placement's global
route overflows (runs r08 and r10).
