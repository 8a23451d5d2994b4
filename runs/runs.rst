========
Run list
========

Each run below was made on the full-size design. Timing is at
ss_100C_1v60 with ideal clocks before the clock tree; "n/r" means the stage
was not reached.

=====  ========  ========  ============  =========  ===========  =======  ========  =========  ==========
Run    Commit    Stage     Outline um    WNS ns     TNS ns       Hold ns  Overflow  DRC        Cell area
=====  ========  ========  ============  =========  ===========  =======  ========  =========  ==========
r01    b2d979c   placed    3480 x 1160   -20.913    -8,133.6     n/r      not run   n/r        1.044 mm2
r02    bdf2759   placed    3720 x 1240   -7.380     -1,490.1     n/r      516,971   n/r        1.137 mm2
r03    bdf2759   cts       3720 x 1240   -21.26     -8,482       +0.100   not done  n/r        1.138 mm2
r06    958d856*  global    3867 x 1289   n/r        n/r          n/r      n/r       n/r        n/r
r07    958d856*  placed    3867 x 1289   -6.46      -1,514.3     n/r      442,181   n/r        1.066 mm2
r08    958d856   placed    3867 x 1289   -1.346     -395.6       n/r      442,714   n/r        1.077 mm2
r09    55c5ae5   cts       3867 x 1289   -2.063     -566.3       +0.100   not run   n/r        1.175 mm2
r10    study     global    3867 x 1289   n/r        n/r          n/r      331,581   n/r        1.066 mm2
r11    a4a5ce1*  placed    3867 x 1289   -3.501     -313.3       n/r      438,361   n/r        1.054 mm2
r12    study     placed    3867 x 1289   -0.285     -2.3         n/r      274,552   n/r        n/r
r13    0838862   placed    3867 x 1289   -0.659     -18.5        n/r      277,596   n/r        1.041 mm2
r13    858bbf6   cts       3867 x 1289   -1.471     -212.9       +0.081   n/r       n/r        1.133 mm2
r14    6649e3e   placed    3867 x 1289   -0.377     -2.35        n/r      277,991   n/r        1.043 mm2
r14    6649e3e   cts       3867 x 1289   -1.104     -49.7        +0.081   n/r       n/r        1.141 mm2
r15    d0e67b2   grt       3867 x 1289   -4.612     -1,787.4     +0.028   329,339   n/r        1.167 mm2
r15    f305ec3   route     3867 x 1289   n/r        n/r          n/r      329,339   2,859,880  1.167 mm2
r16    7542a7d   signoff   3867 x 1289   -5.936     -2,108       -2.939   329,339   361,614    1.131 mm2
r17    6beaeb0*  placed    3867 x 1289   -0.585     -10.37       n/r      185,256   n/r        1.017 mm2
r17    6beaeb0*  cts       3867 x 1289   -2.523     -194.4       +0.101   230,447   n/r        n/r
r17b   flow      cts       3867 x 1289   -0.899     -30.0        +0.100   237,621   n/r        n/r
r18    3f8ae14   cts       3867 x 1289   -0.875     -26.9        +0.100   235,980   n/r        n/r
r18b   565a2ae   cts       3867 x 1289   -6.917     -1,333.5     +0.100   156,523   n/r        n/r
r18c   8575de2   cts       3867 x 1289   -7.029     -1,392.7     +0.100   155,232   n/r        n/r
r19    trials    cts       3867 x 1289   n/r        n/r          n/r      239,042   n/r        n/r
r20    95f83c8   placed    3867 x 1289   -0.092     -0.096       n/r      106,032   n/r        0.993 mm2
r20    95f83c8   cts       3867 x 1289   -0.742     -6.6         +0.100   156,888   n/r        n/r
r21    20d6460   placed    3867 x 1289   -0.092     -0.096       n/r      106,032   n/r        0.993 mm2
r21    20d6460   cts       3867 x 1289   -1.115     -12.2        +0.100   155,140   n/r        1.094 mm2
r18d   bc71a7a   cts       3867 x 1289   -0.707     -5.7         +0.100   157,067   n/r        1.097 mm2
r22    ae40a78   placed    3867 x 1289   -0.125     -0.136       n/r      117,547   n/r        0.990 mm2
r23    trials    global    3867 x 1289   n/r        n/r          n/r      88,425    n/r        n/r
r23    trials    global    4350 x 1450   n/r        n/r          n/r      23,075    n/r        n/r
r25    trials    global    3867 x 1289   n/r        n/r          n/r      58,275    n/r        n/r
r25    db0542f   placed    3867 x 1289   +0.022     0.000        n/r      72,437    n/r        0.985 mm2
r25    db0542f   cts       3867 x 1289   -0.307     -1.7         +0.100   110,926   n/r        1.088 mm2
r25    db0542f*  cts       3867 x 1289   -0.069     -0.07        +0.100   100,282   n/r        1.100 mm2
r27    505044f   placed    3867 x 1289   +0.027     0.000        n/r      68,011    n/r        0.996 mm2
r27    505044f   cts       3867 x 1289   -0.101     -0.17        +0.100   100,645   n/r        1.102 mm2
r27    3b91880   cts       3867 x 1289   -0.124     -0.29        +0.100   100,298   n/r        1.103 mm2
r28    trials    global    3867 x 1289   n/r        n/r          n/r      42,815    n/r        n/r
r28    1eb5046   placed    3867 x 1289   +0.012     0.000        n/r      71,045    n/r        0.993 mm2
r29    152622f   placed    3867 x 1289   -0.375     -8.68        n/r      64,624    n/r        0.986 mm2
r29    152622f   cts       3867 x 1289   -0.729     -21.5        +0.100   91,554    n/r        1.086 mm2
r30    46cbdae   placed    3867 x 1289   +0.033     0.000        n/r      75,522    n/r        0.984 mm2
r30    46cbdae   cts       3867 x 1289   -0.449     -11.7        +0.101   104,166   n/r        1.088 mm2
r31    662ce36   placed    3867 x 1289   -0.035     -0.09        n/r      74,664    n/r        0.983 mm2
r31    662ce36   cts       3867 x 1289   -0.058     -0.07        +0.100   100,498   n/r        1.087 mm2
r32    1b532ee   placed    3867 x 1289   -0.775     -15.6        n/r      64,303    n/r        0.983 mm2
r32    1b532ee   cts       3867 x 1289   -1.067     -26.4        +0.100   94,521    n/r        1.085 mm2
r33    3efe831   grt       3867 x 1289   -3.088     -1,686.6     +0.042   101,060   n/r        n/r
r33    3efe831   route     3867 x 1289   n/r        n/r          n/r      101,060   534,951    n/r
r33    3efe831   signoff   3867 x 1289   -3.248     -1,533       -0.001   101,060   63,484     1.069 mm2
r34    trials    global    3867 x 1289   n/r        n/r          n/r      49,479    n/r        n/r
r35    3efe831*  placed    3867 x 1289   -0.207     -1.78        n/r      n/r       n/r        n/r
r35    3efe831*  cts       3867 x 1289   -0.484     -8.46        +0.100   119,639   n/r        n/r
r36    study     global    3867 x 1289   n/r        n/r          n/r      41,540    n/r        n/r
r37    7c37ac7   placed    3867 x 1289   -0.035     -0.092       n/r      n/r       n/r        0.983 mm2
r37    7c37ac7   cts       3867 x 1289   -0.058     -0.071       +0.100   n/r       n/r        n/r
r37    7c37ac7   route     3867 x 1289   n/r        n/r          n/r      100,837   527,206    n/r
r37    7c37ac7   signoff   3867 x 1289   -3.544     -1,509       -0.004   100,837   66,551     1.069 mm2
r38    study     global    3867 x 1289   n/r        n/r          n/r      10        n/r        n/r
r40A   f31bca8   placed    4823 x 1608   +0.051     0.000        n/r      30,301    n/r        1.023 mm2
r40B   f31bca8*  placed    4823 x 1608   -0.983     -59.99       n/r      87,178    n/r        1.125 mm2
r40C   319d91b   placed    4831 x 1610   +0.045     0.000        n/r      14,834    n/r        1.032 mm2
r40D   7e2c787*  placed    4831 x 1610   -1.872     -148.4       n/r      105,322   n/r        n/r
r40F   4393478*  placed    4831 x 1610   -9.180     -1,365       n/r      321,389   n/r        n/r
r42    bd093c8   placed    3867 x 1289   -0.035     -0.092       n/r      n/r       n/r        n/r
r42    bd093c8   cts       3867 x 1289   -0.039     -0.053       +0.100   n/r       n/r        n/r
r41A   f31bca8   cts       4823 x 1608   +0.017     0.000        +0.100   n/r       n/r        1.139 mm2
r41C   adcd3ba   cts       4831 x 1610   +0.023     0.000        +0.100   n/r       n/r        1.147 mm2
r44C   adcd3ba   global    4831 x 1610   n/r        n/r          n/r      10,008    n/r        1.147 mm2
r44G   371bb9b   placed    5100 x 1700   -0.976     -110.0       n/r      49,469    n/r        1.087 mm2
r44G   371bb9b   cts       5100 x 1700   -1.039     -31.33       +0.097   n/r       n/r        1.225 mm2
r44H   371bb9b*  placed    5100 x 1700   -1.050     -33.78       n/r      50,830    n/r        1.090 mm2
r44C   adcd3ba   global    4831 x 1610   n/r        n/r          n/r      19,917    n/r        1.147 mm2
r44G   371bb9b   global    5100 x 1700   n/r        n/r          n/r      58,088    n/r        1.225 mm2
r46    f827d15*  cts       4831 x 1610   -0.948     -1.386       +0.098   n/r       n/r        n/r
r47    f827d15*  placed    5100 x 1700   -8.484     -924.1       n/r      208,415   n/r        1.134 mm2
r45    b91d506   global    4831 x 1610   -4.941     -1,649       -0.854   10,028    n/r        n/r
r45    b91d506   route     4831 x 1610   n/r        n/r          n/r      10,028    6,971      n/r
r45    b91d506   signoff   4831 x 1610   -4.908     -1,487       -0.886   10,028    2,463      1.147 mm2
r48    b91d506   eco       4831 x 1610   n/r        n/r          n/r      n/r       n/r        n/r
r49    e6783fd*  eco       4831 x 1610   -4.055     n/r          -0.636   10,028    1,306,926  n/r
r50    e6783fd   signoff   4831 x 1610   -4.908     -1,491       -0.888   10,028    2,491      1.089 mm2
r51    736719e*  cts       4831 x 1610   +0.038     0.000        +0.100   n/r       n/r        n/r
r52    b1cb5b2   signoff   4831 x 1610   -4.908     -1,487       -0.886   10,028    2,463      1.089 mm2
r53    a13cfd0   placed    3867 x 1289   -0.000     -0.000       n/r      n/r       n/r        0.982 mm2
r53    a13cfd0   cts       3867 x 1289   -0.249     -5.938       +0.101   n/r       n/r        n/r
r53    a13cfd0   route     3867 x 1289   n/r        n/r          n/r      101,058   535,147    n/r
r53    732476b   signoff   3867 x 1289   -3.911     -1,567       -0.070   101,058   64,335     1.067 mm2
r54    a13cfd0   placed    4831 x 1610   +0.045     0.000        n/r      n/r       n/r        n/r
r54    a13cfd0   cts       4831 x 1610   +0.043     0.000        +0.100   n/r       n/r        n/r
r56    2d0f475   global    4831 x 1610   -6.128     -2,039       -1.463   10,499    n/r        n/r
r56    2d0f475   route     4831 x 1610   n/r        n/r          n/r      10,499    6,797      n/r
r57    a442bd3   signoff   4831 x 1610   -6.318     -1,669       -1.176   10,499    2,731      1.092 mm2
r58    561fb35   route     3867 x 1289   n/r        n/r          n/r      101,214   530,548    n/r
B1     flow      eco       3867 x 1289   n/r        n/r          n/r      329,339   n/r        n/r
B2     flow      eco       3867 x 1289   n/r        n/r          n/r      329,339   n/r        n/r
B3     49760ad   eco       3867 x 1289   n/r        n/r          n/r      n/r       n/r        n/r
B4     b05a9e3   eco       3867 x 1289   n/r        n/r          n/r      n/r       n/r        n/r
B5     03e22a5   eco       3867 x 1289   n/r        n/r          n/r      n/r       n/r        n/r
=====  ========  ========  ============  =========  ===========  =======  ========  =========  ==========

The flow of r06 and r07 differs from commit 958d856 (marked \*) in global
placement only: r06 placed timing-driven and was stopped in repair_design, r07
placed by wirelength without repair_timing. A probe of repair_timing on r07
gave -2.31 ns and -671 ns, and a global route of r07 with half the layer
adjustments overflowed by 336,508. r07 and r08 are timed on the func SDC of
958d856.

r01 stopped its global-route estimate at the 22nd extra iteration, so its
overflow was not counted. r03 ran the back-end stages on a copy of r01's
placement, and its timing is propagated at ss after the clock tree. Records:
r01_trial_placement.rst, r02_trial_placement.rst, r03_backend_on_r01.rst; the
layout of r02 is r02_placed.png. Records of the later runs:
r06_timing_driven_placement.rst, r07_wirelength_placement.rst,
r08_frozen_placement.rst, r09_clock_tree.rst, r10_congestion_study.rst,
r11_density.rst; the
layout of r08 is r08_placed.png. r09 is timed with propagated clocks after
the tree, and r10 routed r07's placement globally with half the layer
adjustments. r11 is the flow of a4a5ce1 at a placement density of 0.75.
r12 (r12_solver_bay.rst) is a set of seven placement trials on the
solver-bay floorplan: its WNS is trial t5's, its overflow trial t7's, the
best of each. r13 (r13_bay_flow.rst, layout r13_placed.png) is the flow of
0838862 on that floorplan, taken through the clock tree with the reset and
scan enable trees of 858bbf6. r14 (r14_sizing_rounds.rst) adds rounds of
sizing after each repair legalization and runs the clock tree stage's
setup repair. r15 (r15_route_with_overflow.rst) routed r14's clock tree with
its overflow: its grt row is timed on global-route parasitics, and its DRC
figure is the detailed router's count after its first round. r16
(r16_first_signoff.rst) is the sign-off command's run on r15's route after
its second round, with extracted parasitics: its hold figure is the output
hold of scan_out[0] in shift mode, its DRC figure the kit deck's count, and
its cell area the command's. r17 (r17_vector_banks.rst) is the RTL
with vector banks: its placed overflow is the placement stage's estimate, its
cts overflow the one-round route probe. Its first tree (r17, marked \*) ran
outside make on scripts fixed during the run and skipped setup repair; r17b
is the rebuild by make on the landed flow with the tree stage's setup floor
at -3.0 ns.

r18 (r18_clock_tree.rst) is the clock tree built from the floorplan on
r17b's stitched database, timed and probed as r17b. r18b and r18c ran the
clock tree stage on the stitched database of run r20's trial t_permod, r18b
with the stock tree and r18c with the tree's second round. r18d ran the
tree's third round on r21's stitched database, probed on two threads.

r19 (r19_overflow_diagnosis.rst) probed the trial netlists t_mixed and t_d58
with the route probe, t_d58 also with lower layer adjustments; its overflow
is t_d58's with the flow's adjustments, and its timing was not recorded.

r20 (r20_synthesis_by_module.rst) compared synthesis scripts, placement
densities and routability-driven placement in trials from synthesis to the
route probe; its rows are trial t_permod2, whose synthesis the flow took up
at commit 95f83c8 (the trial ran that flow before the commit). Its placed
overflow is the placement stage's estimate, its cts overflow the probe.

B1 (revb_eco_trial.rst) is the change 2 script of revision B on a copy of
r16's final database, whose overflow it keeps. It moved no cell, touched 25
nets and passed the XOR through licon and the frozen check.

B2 (revb_eco_trial.rst) is both changes of revision B as landed, on a copy
of r16's final database (12 and 25 nets routed again, none outside the
changes, XOR and frozen check passed), and without routing on the checkout's
clock-tree database, where both stages are proved equivalent to the patched
RTL.
r21 (r21_landed_flow.rst) is the landed flow of 20d6460 built by make
through the clock tree and the route probe; its cts overflow is the probe's.
B3 (revb_eco_trial.rst) rewired run r21's clock-tree database with both
changes of revision B and proved each stage equivalent to its patched RTL.
r22 (r22_projection_east.rst) placed r20's netlist with projection fenced
east of the solver's window for global placement. Its overflow is the
placement stage's estimate. The route probe on its placed database gave
125,139, and the clock tree was not run.
r23 (r23_cut_capacity.rst) placed run r21's scan database globally in
trials of unit regions and densities, and on two taller outlines in a
scratch build, each probed before repair and the clock tree. Its first row
is trial B0, the flow's settings (67,594 after 30 congestion rounds), and
its second the 1,450 um strip at density 0.55 (3,879 after 30 rounds).

B4 (revb_eco_trial.rst) did the same on run r27's clock-tree database,
with SP1 turned, and both stages were proved again.
B5 did the same on run r31's clock-tree database, with the paired lane
operands and the new macro order.

r24 (r24_mutant_tests.rst) ran the bench, coverage and two draws of mutants
on the RTL alone, so it has no row in the table.

r39 (r39_bench_status_and_mutants.rst) made a failing bench run exit with
status 1 in Verilator and vvp, saw ``make ci`` fail on a corrupted case, and
proved three of run r24's seven surviving mutants to change nothing, on the
RTL alone, so it has no row in the table.

r43 (r43_mutant_proofs.rst) proved mutants 5, 12 and 104 to change
nothing, with the rotation operand's floor from the reference model and the
factor read property split into eight checks, and found that mutant 10
changes the design where no test at the specified clocks can show it. It
ran on the RTL alone, so it has no row in the table.

r53 (r53_apb_fix_relayout.rst, layout r53_routed.png) rebuilt ``unmix``
from a clean checkout of commit a13cfd0, the APB hold registers, to its
GDS with both changes of revision B, and ran the sign-off command on both
revisions and every own check, with the sign-off runs at commit 732476b.
Its signoff row is revision A's run, with the command's cell area and
its DRC count of the kit's deck.

r54 (r54_wide_after_apb_fix.rst) rebuilt ``unmix_wide`` from the same
commit through its clock tree beside run r53; its global route was stopped
for time.

r56 (r56_wide_routed_after_apb_fix.rst) routed run r54's clock-tree
database with the derivative's flow: global route with its overflow and
eleven rounds of detailed route, without a sign-off run.

r57 (r57_wide_signoff_after_apb_fix.rst) ran the sign-off command on run
r56's final database, applied both changes of revision B to it with the
spare count, the XOR through licon and the hand-off views of both
revisions, and ran the sign-off command on A with change 1 and on revision
B. Its row is revision A's run, with the command's cell area and its DRC
count of the kit's deck.

r55 (r55_mutant_survivors.rst) proved mutants 23 and 110 of the draw that
followed the APB hold registers to change nothing, each with a wrong
variant refuted, and ran the mutant check once (29 of 30 and 18 of 20). It
ran on the RTL alone, so it has no row in the table.

r25 (r25_turned_sp1.rst, layout r25_placed.png) turned SP1 into the
south-east corner, which widens both halves of the solver bay to
720.82 um. Its first row is trial SE, placed globally from run r21's
synthesis and probed before repair (42,041 after 30 rounds). The other two
rows are the flow of db0542f on that floorplan, built by make through the
clock tree with run r18d's tree and probed after it, and the row marked \*
is the same flow with the placement density at 0.60 in a scratch copy of
the settings, whose clk skew rose to 0.613 ns.

r27 (r27_density_and_trim.rst, layout r27_placed.png) is the flow of
505044f, density 0.60 with the tree's final target raised to the latest tap
without a delay chain, built by make through the clock tree and probed
after it. Its last row is the tree stage run again on the same placement at
3b91880, which cuts a region at a gap of 150 um between its sinks.

r28 to r32 (r28_paired_operands.rst, layout r31_placed.png) are the paired
lane operands and the macro orders that follow them, each built by make
through the clock tree and probed after it, except r28, which was stopped
after placement. r32 is a side branch that the flow does not keep, merged
into main's history without its change so that its commit stays
reachable. The trials row is trial PE, the paired netlist with the
lanes mapped for area, SP0 east of the bay and projection in a region east
of it, placed globally and probed before repair. The tree databases' cell
area was not reported.

r33 (r33_routed.rst, layout r33_routed.png) routed run r31's netlist
with its overflow by make at commit 3efe831 and ran the sign-off command,
the project's own checks, revision B's changes and the hand-off on it. Its
hold figure is at ff, and the DRC count of the route row is the router's
own after round 0.

r34 (r34_column_pairs.rst) placed run r31's netlist globally on a
floorplan that stacks each lane pair's factor macros in one column, and on
the landed floorplan at densities 0.50 and 0.45, each probed before repair.
Its row is trial CP2, the column pairs with projection in a region east of
the bay, against 57,483 for the landed floorplan with the same region. r35
took the column pairs through the tree by make from a scratch copy of the
settings at 3efe831 (marked \*), and the probe after the tree rose to
119,639.

r36 (r36_wire_bound.rst) deleted random nets from run r31's clock-tree
database until a share of the window's wire was gone and probed the rest.
Its row is the deletion of a quarter of that wire.

r37 (r37_release.rst, layout r37_routed.png) is the release build: one
``make signoff`` from a clean checkout of commit 7c37ac7, then the hand-off
views. Its signoff row is revision A's; revision B's setup was -10.057 ns
and its DRC count 66,576. The DRC count of the route row is the router's
own after round 0.

r38 (r38_macro_nets.rst) kept only the nets that reach a macro pin on run
r31's clock-tree database and routed them globally. Its row is the route
with 30 congestion rounds; one round gave 1,187.

r40 (r40_wide_placement.rst) placed the derivative ``unmix_wide`` three
times: trial A on the rule's first outline at the frozen level's settings,
trial B (marked \*) with the placement density at 0.45 in a scratch
worktree, trial C on the outline rounded up, placed timing-driven, and
trial D (marked \*) with routability-driven placement as well, and trial F
(marked \*) with padding on the solver's cells. Its
overflow is the placement stage's probe of three rounds.

r42 rebuilt the frozen level ``unmix`` from a clean checkout of bd093c8 to
its clock tree on fourteen threads, to see that it still builds as in
release 1.0. Placement, spares and chains equal run r37's. The tree stage
came out 19 ps better in WNS with one hold buffer fewer, although its script
is unchanged, and the cause was not found.

r41 (r41_wide_global_route.rst) built the clock trees of trials A and C and
routed them globally with the router's own rounds. Its rows are timed on
placement parasitics after the tree. Trial C's route did not reach zero
overflow in 150 rounds, nor trial A's in 100, and the
router gives no count between its sets of rounds, so the overflow column is
empty.

r44 (r44_wide_outline_growth.rst) counted trial C's global route with
``-allow_congestion``: 10,008 overflow after 240 rounds. Its row is that
count, with the tree's cell area. It then grew the outline by the measured
ratio of 1.138 (trial G), placed and built the tree of trial G, and placed
trial H (marked \*), trial G with padding on the solver's cells in a
scratch worktree. Its last two global rows are both trees routed for
exactly 30 rounds with the clock nets' non-default rules taken off.

r45 (r45_wide_routed.rst, layout r45_routed.png) routed trial C with its
overflow and ran the sign-off command and the own checks on a copy of the
route finished without the timing ECO stage, which was stopped for time.
Its global row is timed on global-route parasitics, and its route row gives
the router's violations after round 10.

r46 (r46_wide_clock_slew.rst) read the slow clock nets of trial C's tree
and ran the tree stage with a clock slew repair of the region trees in a
scratch worktree (marked \*). It cut the clk pins over 150 ps at ss from
2,556 to 423 but raised the skew to 0.974 ns and missed setup, so the
repair is not kept. Its row is that tree on placement parasitics.

r47 (r47_wide_solver_region.rst) placed trial I, trial G's outline with the
lanes, reduction, vectors and sequencer held in a region over the bay during
global placement, in a scratch worktree (marked \*). The placer's trial
buffers joined no group and were kept out of the box, so it placed far
worse than trial G and was stopped in the tree stage.

r48 (r48_wide_revb_logic.rst) applied both changes of revision B to trial
C's clock-tree database without routing and proved each step equivalent to
the patched RTL in the functional mode.

r49 (r49_wide_timing_eco.rst) ran the timing ECO stage on run r45's route,
first at commit e6783fd, where the detailed router stopped on stored wires
with wire extensions (DRT-1010), then with the fix that clears those nets
(marked \*, landed with the record). Its row gives the timing before the
repair on OpenROAD's own extraction and the router's violations after
round 0 of the second attempt, which was stopped; the stage is off for the
derivative since. The run also read why run r45's wires lie inside three
SRAMs.

r50 (r50_wide_revb_routed.rst) applied both changes of revision B to run
r45's routed derivative, with the XOR, the hand-off views of both
revisions and the sign-off of A with change 1 and of revision B. Its row is
revision B's sign-off run, with the command's cell area, which gives 1.089
mm2 for revision A too (r45's rows give the flow's own report).

r51 (r51_wide_clock_characterization.rst) ran trial C's tree stage with the
tree builder's characterization held to 150 ps in a scratch worktree
(marked \*). It took the clk pins over 150 ps at ss only from 2,556 to
2,218, with a worse worst pin, so it is not kept. Its row is that tree on
placement parasitics.

r52 (r52_wide_signoff_open.rst) ran the sign-off command again on both
derivative revisions with every miss listed: SIGNOFF OPEN for each. Its row
is revision A's run, with the command's cell area. Two runs at once ran out
of memory, so ``make signoff`` now runs them one at a time.

r26 (r26_solver_buses.rst) measured the nets of r25's clock-tree database
across the bay's cuts and the lanes' operand rotations in the bench, so it
has no row in the table.
