================================================
Run r17: vector banks and the routing probe
================================================

Run r17 took the RTL with x, the work vector and z in four banks beside the
factor lanes (specification, section 8.3) through placement and the clock
tree on the unchanged outline and floorplan, and routed the clock-tree
database globally as the probe of the planned wiring change asks. The same
run first buffers every data port at placement and opens scan chain 0 with
the pclk registers and a lockup latch (run r16). Placement regions, the
other half of the planned change, were tried separately and not adopted
(section 3). Six threads were used to the clock tree, two for the probe.

1 Netlist
=========

The banks take the vectors' 40:1 multiplexers of x and the work vector and
the shift of x on a drop away, and add a 10:1 multiplexer in each bank and
4:1 selects at the reduction. The table compares the synthesized netlists.

==========================================  ===========  ===========
Figure                                      Frozen       Banks
==========================================  ===========  ===========
cells after synthesis                       116,599      115,287
``unmix_vectors``, by module, um2           195,892      188,740
one ``unmix_vector_bank``, by module, um2   n/a          37,620 to 38,090
scan flip-flops                             11,825       11,820
==========================================  ===========  ===========

The bench passes with the same cycle counts (2,478 and 299), and coverage
stays at 99.2% of lines and 98.8% of branches. Before the new bench events,
the default draw of mutants left one survivor in the banks (an x write
select inverted), and a second draw (seed 2) another (an x write select
held off). With the events that section 13 of the specification adds to
test=drops and test=numerics, the default draw catches 96.7% of all mutants
and 95.0% of the control mutants, and the second draw 90.0% and 85.0%. The
survivors of both draws are all in unchanged code: the reciprocal square
root's saturation and the reset of ``work_write`` (default draw), and the
APB acknowledge synchronizer, the factor read count, the vectors' clock-gate
enable, ``first2`` of the z row, the line search's winner select and an SRAM
read enable (seed 2).

2 Placement and clock tree
==========================

Placement met the stage's bar, and the half-cycle SRAM reads kept positive
slack. The first attempt, on the flow of commit 6beaeb0, failed twice in the
stitching after the spares, which meets a lockup latch for the first time:
on a buffer that placement repair had put between a synchronizer's stages,
and on the placement's lockup latch, which was still in place. Both were
fixed in flow/scan_chains.tcl, and the stitching and tree of that attempt
(a) ran outside make. The tree stage measured -2.027 ns before repair,
below its floor of -2.0 ns, so it skipped setup repair and ended at
-2.523 ns. Its worst paths lay inside the sequencer (``row`` into
``factor_read_dye``, ``k`` into ``drop_index``), and 98 of the 400 worst
endpoints were sequencer to sequencer, 70 from lane 0 into the reduction.
Such paths are repairable, so the floor went to -3.0 ns, and the netlist was
rebuilt by make from the floorplan through the tree on the landed
scripts, with that floor in flow/cts.tcl (b). Setup repair then took the same
-2.027 ns to -0.608 ns, and the stage ended at -0.899 ns after its
legalization, in 28 minutes on six threads. The stitching took 1,581
registers in the longest chain with one lockup latch. The placed layout is
runs/r17_placed.png. The table compares both with run r14.

===============================================  ==============  ==============  ==============
Figure                                           r14             r17 (a)         r17 (b)
===============================================  ==============  ==============  ==============
setup WNS, placed, ideal clocks                  -0.377 ns       -0.585 ns       -0.585 ns
setup TNS, placed                                -2.35 ns        -10.37 ns       -10.37 ns
least half-cycle read slack, placed (estimate)   +0.051 ns       +0.044 ns       +0.044 ns
congestion estimate at placement, overflow       277,991         185,256         185,256
setup WNS after the tree                         -1.104 ns       -2.523 ns       -0.899 ns
setup TNS after the tree                         -49.7 ns        -194.4 ns       -30.0 ns
hold after the tree                              +0.081 ns       +0.101 ns       +0.100 ns
hold buffers                                     863             749             750
===============================================  ==============  ==============  ==============

The vectors' clock-gate enable register is again a leaf of the tree, 3.50 ns
of setup skew from the gate that it drives.

3 Placement regions
===================

The regions of the planned change (its section 9) were built in a trial flow
on the frozen netlist, with the members found by name and cone as planned.
The installed OpenROAD treats an inclusive region as a fence: global
placement and legalization keep every cell outside a region's group out of
its boxes, whatever the region's type, and a box whose area is smaller than
the core's placement blockages does not converge (GPL-0305 after 2,010
iterations). A workaround placed and legalized the members first, fixed
them, and placed the rest around them. Its placement was far worse than run
r14's, as the table shows.

=============================================  =========  ==============
Figure, placed                                 r14        regions trial
=============================================  =========  ==============
setup WNS, ss_100C_1v60                        -0.377 ns  -9.087 ns
least half-cycle read slack (estimate)         +0.051 ns  -1.595 ns
congestion estimate, overflow                  277,991    1,000,468
=============================================  =========  ==============

Repair grew the lane members from 43,500 to 63,900 um2, 66% of the box rows,
so the boxes left no room for it, and 5,200 members ended outside their
boxes. The members grew by 1.11 to 1.15 from the by-module synthesis to the
scan-inserted netlist, not by the planned 1.4. The regions are therefore not
part of the flow, and the trial's scripts were not kept in the repository,
so its figures cannot be rebuilt from it.

4 Routing probe
===============

The clock-tree database was routed globally with the flow's adjustments,
one congestion round, no pin access and two threads (make route-probe).
The same script on run r14's clock tree gives run r15's first probe
exactly. The table compares both with the probe's limits.

===========================================  ===========  ===========  ===========  ==================
Result                                       r14          r17 (a)      r17 (b)      Limit or estimate
===========================================  ===========  ===========  ===========  ==================
global-route overflow                        328,101      230,447      237,621      235,000 or less
usage                                        79.2%        71.6%        72.3%
signal wire, half-perimeter                  6.641 m      6.009 m      6.066 m
wire at x = 1.0 to 2.5 mm                    4.559 m      4.029 m      4.077 m      about 3.4 m with
                                                                                    the regions
nets longer than 300 um                      5,384        4,587        4,602
listed overflow in the window                88.2%        89.4%        88.7%
setup WNS after the tree                     -1.104 ns    -2.523 ns    -0.899 ns    -1.104 ns or better
===========================================  ===========  ===========  ===========  ==================

The banks alone took about 0.5 m of wire out of the window (0.66 m
estimated) and 28% to 30% of the overflow, near the estimate of run r15 for
the banks alone. Each attempt meets one limit and misses the other: the
repair that brings setup within its limit adds cells and wire, and the
overflow then exceeds its limit by 2,621. The router's own lines for (b)::

    met1            391721        332586           84.90%            22 /  2 / 95409
    met2            404345        272789           67.46%             2 / 19 / 54337
    met3            393839        314048           79.74%            19 /  2 / 68108
    met4            251743        122251           48.56%             1 /  7 / 19767
    Total          1441648       1041674           72.26%            44 / 30 / 237621

met1 is still the fullest layer, and 89% of the listed overflow still lies
in the solver's window, so the routing miss stays listed. The next changes
are the probe's first candidates, the sequencer's per-lane selects decoded
in the lanes and the reduction placed between the lanes and the reciprocal
square root, now without regions.

5 Not checked
=============

The crossings check and the scan shift simulation first stopped in Yosys
and Icarus on (a)'s and (b)'s clock-tree netlists, because a reset tree
buffer and then the lockup latch shared a name with their nets. Both now
take names of their own. On a copy of (b)'s database with the latch's net
renamed, the crossings check passes (8 of 8) without the old crossing entry
for scan_out[0], and the shift simulation passes through all eight chains
(1,581 and 1,580 registers). The path from the lockup latch into the first
clk register, timed in func mode as pclk to clk, has +0.637 ns of hold and
+4.207 ns of setup at ss on placement parasitics; the fast corner was not
checked.

The banks' netlist was not routed in detail, and no sign-off run was made
on it. Five lanes were not placed.
