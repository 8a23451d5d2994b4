================================================
Run r18: clock tree from the floorplan
================================================

Run r18 replaced the stock clock tree of the clock-tree stage with one built
from the floorplan (specification, section 11.1) and ran the stage of commit
3f8ae14 on the stitched database of run r17b, with four threads. The stock
stage's database of run r17b, made from the same stitched database, is the
reference. Both were measured by scripts/clock_report.tcl on placement
parasitics (PARASITICS=placement) at ss_100C_1v60 and tt_025C_1v80, each in
a session of its own, in functional mode, and by the route probe.

1 Cause
=======

The stock builder grows one tree for the free-running registers and one
below each clock gate, from a root that it puts among the sinks. On the
3.8 mm strip the gated branches were not balanced against the free-running
one, the macros hung on whatever net matched their arrival, and the gates
stood at the top of their branches while the register that drives the lane
and vector gates' enable was a leaf. Sign-off of run r16 measured 5.153 to
6.306 ns of insertion with 1.153 ns of skew, 204 ps of clock slew at tt on
41 pins and one port register 0.544 ns from the mean.

2 Design
========

A buffer at the west pin and two trunk buffers carry ``clk`` along the middle
of the centre channel to the middle of the core. The root buffer and the
three gates take the last trunk segment. The root, and a buffer beside each
gate's output, drive binary trees of buffers on the channel down to four
columns of 962 um, with repeaters on branch wires over 650 um, and the tool
builds a tree from each of the 13 column taps (``clock_tree_synthesis
-clk_nets``). Delay buffers ahead of the early taps then balance the taps'
means. The stage's own lines::

    cts: clk sinks by column 261 689 1363 1456
    cts: clk_lanes sinks by column 338 1116 288 584
    cts: clk_mac sinks by column 0 2060 600 0
    cts: clk_vectors sinks by column 0 2752 128 920
    cts: built taps 5.009 to 5.969 ns
    cts: 29 delay buffers ahead of the taps
    cts: balanced taps 5.902 to 6.078 ns
    cts: enable register u_solver.u_sequencer.vectors_enable$_DFF_PN0_, gate lead 4.352 ns, input slack 0.086 ns, clock 6.033 ns to 6.033 ns
    cts: port registers within 0.397 ns of the mean, 0.329 ns after 6 moves

3 Results
=========

The table compares both trees on the same input. Insertion, skew and slew are
placement estimates, which read clock slew far above what sign-off extracted
from the routed stock tree of run r16.

===================================================  ======================  ======================
Figure                                               Stock (r17b)            Floorplan (r18)
===================================================  ======================  ======================
clk insertion at ss, min / mean / max                4.675 / 5.176 / 5.562   5.550 / 6.053 / 6.417
clk skew at ss                                       0.886 ns                0.867 ns
clk insertion at tt, min / mean / max                2.747 / 3.012 / 3.239   3.213 / 3.512 / 3.733
clk skew at tt                                       0.492 ns                0.520 ns
pclk insertion at ss, min / max                      1.629 / 1.824 ns        1.629 / 1.824 ns
SRAM clock pins at ss                                4.970 to 5.450 ns       5.885 to 6.529 ns
SRAM pins against capture registers at ss            -0.249 to +0.287 ns     -0.206 to +0.475 ns
worst clock-tree slew at ss                          0.923 ns                0.643 ns
worst clock-tree slew at tt                          0.637 ns                0.431 ns
clock-tree pins over 150 ps at tt                    1,222                   1,384
worst port-register offset at ss                     -0.500 ns               -0.503 ns
gate clock / enable register clock at ss             2.035 / 5.03 ns         1.682 / 6.033 ns
lane gate enable setup slack at ss                   +7.703 ns               +6.799 ns
projection gate enable setup slack at ss             +5.062 ns               +3.281 ns
clock buffers, area                                  1,283, 31,903 um2       1,652, 40,629 um2
setup WNS / TNS after the stage                      -0.899 / -30.0 ns       -0.875 / -26.9 ns
hold after the stage                                 +0.100 ns               +0.100 ns
hold buffers                                         750                     704
route probe overflow                                 237,621                 235,980
stage run time                                       28 min on 6 threads     24.7 min on 4 threads
===================================================  ======================  ======================

The tree balances the gated branches against the free-running one (the taps'
means lie within 0.18 ns) and lowers the worst slew by a third, but it misses
the specification's skew target of 0.40 ns by as much as the stock tree did,
and it adds 0.9 ns of insertion. The spread lies inside the columns' own
trees: the column taps span 0.6 ns each (clk_tap3 5.755 to 6.352 ns), with a
few registers on the upper levels of the builder's trees, because a column
holds up to 2,752 sinks over the full 1,265 um height. The enable register's
inputs have 0.086 ns of setup slack, so it could not be clocked earlier, and
the gates' lead grew from 3.0 to 4.35 ns. The macro clock pins are matched
less well than before (up to +0.475 ns against their capture registers,
against the 0.15 ns allowance of the half-cycle read), because the pins'
buffers tap nets chosen by the arrival at their drivers before the tap
balance settled. Setup, hold and the probe are about as before.

4 Not checked
=============

The report's port tracing follows buffers three deep from every data port,
as the stage does, and so counts about 5,800 registers, more than sign-off's
port paths hold. The shift mode, the fast corner and a sign-off run
of the new tree were not run. The new synthesis in trial was run through the
stage on three threads. Its placement already reads -7.68 ns with ideal
clocks, and before repair the stage read -7.66 ns, below the stage's floor,
so setup repair was skipped. Its taps were balanced from 4.668 to 5.796 ns
to 5.729 to 5.916 ns with 28 delay buffers, and the enable register could be
moved from 5.866 to 5.645 ns. The stage ended at -7.662 ns (TNS
-2,408.7 ns) with +0.100 ns of hold and 649 hold buffers. Its clock report
and probe were not run, nor the stock stage. No
global or detailed route was made beyond the probe.

The next candidates are a clone of each gate for each column, which would
cut the gates' lead to about one column tree, and more columns with fewer
sinks each, which the balance by delay buffers can then take.

5 Second round
==============

The first round's spread lay inside the tool-built trees: a column of
962 um held up to 2,752 sinks over the full height of the core, and its
tree spread its registers over 0.6 ns. Its gates stood at the middle of the
core, so they led their registers by a whole branch (4.35 ns), and the macro
pins and port registers were matched before the taps settled (+0.475 ns and
-0.503 ns).

The second round cuts each column of 481 um at the channel and cuts a half
again at the median of a clock with more than 700 sinks, which gives 23
regions. Each region gets its own taps at the centre of their sinks, and
every gate is cloned into each region that holds its registers (33 clones,
36 gate cells in all), so that a gate leads its registers by one region's
tree. Each branch now has its own buffer at the node that it leaves: the
first try, with one buffer driving both 964 um halves at the middle, took
0.86 ns with a 0.71 ns slew there, and one column buffer that drove 24 taps
had a 1.02 ns slew. The trunk spacing went from 650 to 1,000 um, which saves
one trunk stage and the first branch's repeater. The macro pins are hung
after the tap balance, each through up to four delay buffers, and are
corrected against the estimate that chose their feed. The port registers
get a second round, and the register that enables the lane and vector gates,
which is a port register by the stage's tracing, keeps its leaf. The test
enable nets that the clones load are repaired with scan_en's case analysis
lifted, which cleared the 52 SCE pins at 1.59 ns that the first try left.

Two more tries were dropped. Feeding the deepest taps from the branch one
level up loaded that branch and moved the latest tap from 6.37 to 6.63 ns.
Two more passes of the tap balance, adding and removing delay buffers against
measured steps, narrowed the tap means but gave 0.99 ns of skew at the
registers, against 0.72 ns from one pass on the same input.

The stage's own lines::

    cts: 23 regions over 8 columns
    cts: 59 region taps, 33 gate clones
    cts: built taps 4.107 to 4.935 ns
    cts: balanced taps 4.812 to 5.226 ns
    cts: 122 delay buffers ahead of the taps
    cts: SRAM clock pins, round 1, 6 feeds changed
    cts: SRAM clock pins, round 2, 0 feeds changed
    cts: 1641 port registers within 0.528 ns of the mean, 0.353 ns after 125 moves
    cts: 1641 port registers within 0.354 ns of the mean, 0.300 ns after 1 moves
    cts: enable register u_solver.u_sequencer.vectors_enable$_DFF_PN0_ is a port register and keeps its leaf at 5.056 ns

6 Second round results
======================

Both stages ran on the stitched database of the per-module synthesis that
will be adopted, with its views: the stock stage of commit 565a2ae and the
floorplan tree of commit 8575de2. Both were measured as in section 3. The
table compares them.

===================================================  ======================  ======================
Figure                                               Stock (r18b)            Floorplan (r18c)
===================================================  ======================  ======================
clk insertion at ss, min / mean / max                4.645 / 5.185 / 6.014   4.555 / 4.960 / 5.498
clk skew at ss                                       1.369 ns                0.943 ns
clk insertion at tt, min / mean / max                2.718 / 3.018 / 3.511   2.669 / 2.884 / 3.173
clk skew at tt                                       0.793 ns                0.504 ns
pclk insertion at ss, min / max                      1.034 / 1.070 ns        1.034 / 1.070 ns
SRAM clock pins at ss                                4.959 to 5.425 ns       4.890 to 5.165 ns
SRAM pins against capture registers at ss            -0.199 to +0.240 ns     -0.132 to +0.226 ns
worst clock-tree slew at ss                          0.912 ns                0.633 ns
worst clock-tree slew at tt                          0.631 ns                0.424 ns
clock-tree pins over 150 ps at tt                    1,213                   950
worst port-register offset at ss                     +0.805 ns               -0.385 ns
gate cells, clock at ss                              3, 2.033 to 2.995 ns    36, 3.229 to 4.376 ns
enable register clock at ss                          5.068 ns                5.056 ns
lane gate enable setup slack at ss                   +7.707 ns               +7.699 ns
projection gate enable setup slack at ss             +6.286 ns               +6.366 ns
clock buffers, area                                  1,229, 30,552 um2       1,480, 34,293 um2
setup WNS / TNS after the stage                      -6.917 / -1,333.5 ns    -7.029 / -1,392.7 ns
hold after the stage                                 +0.100 ns               +0.100 ns
hold buffers                                         810                     257
route probe overflow                                 156,523                 155,232
stage run time                                       3.7 min on 4 threads    5.0 min on 3 threads
===================================================  ======================  ======================

Against the targets of section 11.1, the tree meets the port-register margin
(0.385 ns against 0.45 ns) and comes within 0.08 ns of the macro pins'
allowance (+0.226 ns against 0.15 ns, at the ingress buffer's read port).
The mean insertion is 4.96 ns against 4.35 ns, of which about 0.3 ns are the
balance's delay buffers. The skew of 0.943 ns at ss misses the 0.40 ns
target. The gates lead their registers by 0.58 to 1.73 ns, against 1.2 ns.
Both setup figures are the logic's, because the stage skips setup repair
below -3.0 ns. The new tree's worst path is 0.11 ns worse than the stock
tree's. The clock-tree slew at tt still exceeds 150 ps on 950 pins, most of
them inside the tool-built trees (worst clkbuf_leaf_8_clk_5n/A).

The skew is not yet the taps' alone. The tap means span 0.41 ns after the
balance, because a delay buffer ahead of a tap far from its feed takes up to
0.33 ns against the 0.21 ns step, and the latest registers (5.498 ns) lie
0.27 ns after the latest tap's mean. The macro pins' delay chains and the
126 port-register moves add up to four loads to a leaf net, which may delay
that leaf's registers. A run of the same tree with the first round's macro
pin correction and without the test-enable repair measured 0.716 ns of skew
and 5.270 ns at the latest register. The cause of the difference was not
found in this round.

7 Not checked in the second round
=================================

The shift mode, the fast corner and a full sign-off run of the new tree
were not run. The sign-off command's equiv and structure checks were run
afterwards on the second round's clock-tree database against its synthesis,
from a scratch configuration that points the files at them: equiv passed
(6 of 6 items, the clones proved as enables in functional mode), and
structure passed (7 of 7) once the chain lockup latches were listed under
[[allow]] in signoff/unmix.toml. Before that it failed on
``scan_lockup_0_87``, the lockup latch of the new chain 0. The
latest registers were not traced to their leaves. The enable nets of the
clones are timed only on placement estimates. In shift mode scan_en toggles
at the 36 gates' SCE pins, and its timing there was not checked. The run
on r17b's database was not repeated for this round.

8 Round 3
=========

Round 3 (run r18d) ran the stage of commit bc71a7a on the stitched database
of run r21, which is also the input of run r21's tree, on four threads. Run
r21's own clock-tree database is the reference. Both were measured by
scripts/clock_report.tcl on placement parasitics in functional mode, at
ss_100C_1v60 and tt_025C_1v80, and the clk registers were traced from their
clock pins up to their taps.

8.1 Cause
---------

The 0.758 ns of run r21 is set by single registers at both ends. The
earliest, ``u_output.abundance[124]`` at 4.516 ns, hangs on the second level
of the builder's tree of clk_5n. The latest, three ``staged_data`` registers
and two spare flops at 5.274 ns, share one leaf of clk_2n whose sinks span
490 um from y = 770 to 1,232 um. Without the first register the skew is
0.617 ns.

Three things spread the body. In the finished tree the taps' means lie from
4.804 ns (clk_6n) to 5.173 ns (clk_2n), because one delay buffer takes 0.2
ns behind another buffer and up to 0.46 ns as the first of its chain, where
it takes the slow edge off the feed wire, against the 0.21 ns step. The
large free running regions spread their own registers (clk_5n 0.547 ns,
clk_7n 0.344 ns, clk_6n 0.214 ns with spare flops on sparse leaves at 4.66
ns), while the gated taps span 0.01 to 0.11 ns. And the taps of column 3
start up to 0.17 ns later than the others, because its eight feeds hang on
one column wire. The latest built tap sets the insertion: the builder's
trees take from 0.38 ns (one register) to 1.71 ns (clk_4n, 512 registers
over 477 x 598 um) from their taps.

The SRAM pins are matched before the trees settle and by an estimate that
misses by the new branch's wire and slew. Three rounds of correction still
changed five feeds in the last one, and GR0's port 0 ended at -0.250 ns.

8.2 Changes
-----------

* A region is cut across the longer side of its sinks' spread, at 450 sinks
  instead of 700. This gives 35 regions and 82 taps, and the vector regions
  of column 3 hold about 310 registers each.
* A column gets a column buffer for each eight feeds. Column 3 now holds 16
  regions, and on one column wire its taps started 0.27 ns after the others.
* The taps are trimmed against the latest tap without delay buffers, by
  whole buffers at the measured step (0.219 ns) and then by the size of each
  chain buffer (clkbuf_2 to clkbuf_16), judged at the tap's output. A first
  buffer is removed only where its measured share brings the tap nearer.
  Two rounds follow the balance, and one more follows the SRAM pins and the
  port-register moves. A pin that this last trim moves off its target then
  takes its delay count again on its own feed net.
* A register more than 0.17 ns from the clock mean moves to the leaf of its
  own clock and gate nearest the mean, where that gains at least 50 ps.
* An SRAM pin more than 0.08 ns off its target tries the twelve feeds and
  delay counts that the estimate ranks best, each timed on its own
  parasitics, and its buffers are then sized. Feeds come from the builder's
  trees only.

Two hazards were found on the way. A new master drops the estimated
parasitics of the cell's nets, so a size tried with ``swapMaster`` alone is
timed on bare pins and chose sizes that moved clk_2n 0.12 ns later. The
stage now estimates the cell's nets after each swap. And an SRAM branch hung
on a tap's delay chain shifts the whole tap after its trim: GR0's port 1 on
the chain of clk_3swsw made that tap 0.43 ns late.

The stage's own lines::

    cts: 35 regions over 8 columns
    cts: 82 region taps, 44 gate clones
    cts: built taps 3.689 to 4.932 ns
    cts: balanced taps 4.808 to 5.264 ns
    cts: tap target 4.925 ns, delay step 0.219 ns after the first buffer
    cts: trim 1 taps 4.702 to 4.954 ns
    cts: trim 2 taps 4.802 to 5.020 ns
    cts: 99 registers beyond 0.17 ns of their clock's mean, 47 moved
    cts: SRAM clock pins, 7 feeds chosen by timing
    cts: 2610 port registers within 0.353 ns of the mean, 0.297 ns after 44 moves
    cts: trim 3 taps 4.733 to 4.997 ns
    cts: SRAM clock pins, 4 off their targets after the final trim, delay counts chosen again

8.3 Results
-----------

The table compares run r21's tree with round 3 (run r18d) on the same input.

===================================================  ======================  ======================
Figure                                               Run r21                 Run r18d
===================================================  ======================  ======================
clk insertion at ss, min / mean / max                4.516 / 4.987 / 5.274   4.659 / 4.894 / 5.060
clk skew at ss                                       0.758 ns                0.401 ns
clk insertion at tt, min / mean / max                2.667 / 2.899 / 3.093   2.715 / 2.845 / 2.966
clk skew at tt                                       0.427 ns                0.251 ns
SRAM pins against capture registers at ss            -0.250 to +0.136 ns     -0.067 to +0.103 ns
worst port-register offset at ss                     -0.329 ns               -0.224 ns
clock-tree pins over 150 ps at tt                    998                     1,044
worst clock-tree slew at tt                          0.337 ns                0.339 ns
regions, taps, gate clones                           22, 61, 36              35, 82, 44
delay buffers ahead of the taps                      134                     160
clock buffers, area                                  1,539, 35,699 um2       1,688, 39,328 um2
setup WNS / TNS after the stage                      -1.115 / -12.2 ns       -0.707 / -5.7 ns
hold after the stage                                 +0.100 ns               +0.100 ns
hold buffers                                         216                     177
cell area                                            1.094 mm2               1.097 mm2
route probe overflow                                 155,140                 157,067
stage run time                                       13 min on 8 threads     16 min on 4 threads
===================================================  ======================  ======================

The skew is 1 ps over the specification's target of 0.40 ns, on placement
estimates. The earliest registers are now those of clk_4s (4.659 ns), which
lost its late registers to the moves, and the latest are those of clk_1s
(5.060 ns). The mean insertion fell by 0.09 ns but stays 0.54 ns above the
4.35 ns target, because the vector and free-running trees of about 300
registers still take 1.4 to 1.7 ns from their taps. Every SRAM pin lies
within the 0.15 ns allowance and every port register within 0.45 ns. The
worst path after the stage is still the reduction's (scale0_low), 0.41 ns
better, and the tree takes 39 fewer hold buffers. The clock-tree slew at tt
is over 150 ps on 1,044 pins, almost all inside the builder's trees (worst
clkbuf_leaf_7_clk_6ns/A).

Five tries were dropped. Trimming at the tap's input with sizes timed on
bare pins gave 0.837 ns, with clk_2n and clk_4nn 0.4 ns late and 505
registers moved. With the sizes timed correctly but SRAM feeds on any clock
net, it gave 0.817 ns (clk_3swsw late with GR0's port 1, clk_4s early). The
last trim placed before the SRAM pins instead of after the port registers
gave 0.600 ns, with a port register of clk_7sw at -0.419 ns. Matching the
SRAM pins once more after the last trim put all 18 within 0.08 ns of their
targets but gave 0.490 ns of skew, setup -0.707 ns and 180 hold buffers. Its
earliest registers sit on one leaf of clk_2s at 4.570 ns, most likely
because a feed that moved off that tap's tree lightened it. Without any
correction after the last trim (commit f81157b), two SRAM pins stayed early
beyond the allowance, SP1's port 0 at -0.182 ns and FA2's port 0 at -0.174
ns, with the same skew.

8.4 Not checked in round 3
--------------------------

The sign-off command's logic group (size, structure, crossings, equiv and
rtl) passed on the round's database from a scratch configuration that points
its files at it and at run r21's synthesis, in 11 minutes. The route probe
ran on two threads, against four for run r21. The shift mode, the fast
corner and extracted parasitics were not run, and the tree was not routed.
The skew is measured on placement estimates only, and it moved by up to 0.2
ns between tries that changed only the order of the steps after the balance.