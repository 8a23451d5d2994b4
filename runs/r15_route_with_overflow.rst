====================================================
Run r15: global-router resources and a dirty route
====================================================

Run r15 started from run r14's clock-tree database (commit 6649e3e, the
frozen netlist on the solver-bay floorplan). It first asked whether the
overflow of the placement could be a matter of the global router rather
than of the placement. When it was not, it took the database through global
and detailed routing with its overflow, on the flow of commit d0e67b2
(eight threads for global routing, twelve for detailed routing).

1 Global-router probes
======================

Each probe routed the clock-tree database once, without pin access, and
compared the router's own overflow counts. The layer adjustments of the
flow are 0.45, 0.35, 0.15 and 0.15 on met1 to met4. The second probe kept
back less (0.30, 0.20, 0.05 and 0.05), and the third used the CUGR router
that OpenROAD offers in place of FastRoute.

=================================  ==========  ========  ===========
Probe                              Overflow    Usage     Wire length
=================================  ==========  ========  ===========
flow adjustments, one round        328,101     79.2%     10.41 m
adjustments 0.30/0.20/0.05/0.05    248,224     65.9%     10.40 m
CUGR, flow adjustments             see below   n/a       11.53 m
=================================  ==========  ========  ===========

Lowering the adjustments adds 20% to the resources and takes 24% of the
overflow away, with met1 still at 78.7%, so no setting of the kept-back
tracks reaches zero. CUGR counts overflow in its own units (499,446) and
left 103,714 of its 129,628 nets with some overflow. Rounds of congestion
repair did not help either. Two probes of 20 rounds were stopped after 70
rounds without a result, because the router starts its rounds again each
time it drops a clock net's non-default rule.

With this run, three different attempts at a placement that routes have
missed: the placement settings, fences and channel closures of runs r10 and
r11 on the plan's floorplan, the solver bay of runs r12 to r14, and the
router's resources here. The specification then lists the miss with its
best figure and goes on from the best routed database, so the flow gained
the setting route_with_overflow.

2 Global route
==============

The stage routed the pin-accessed database with one congestion round::

    met1            391745        382076           97.53%            34 /  6 / 144715
    met2            404345        300578           74.34%             2 / 20 / 73747
    met3            393839        329622           83.69%            17 /  2 / 85881
    met4            251743        132322           52.56%             2 /  8 / 24996
    Total          1441672       1144598           79.39%            55 / 36 / 329339
    [INFO GRT-0018] Total wirelength: 10449021 um

A first attempt with five rounds ended at 394,993 (93.4% usage) and
12.40 m of wire, with setup at -6.031 ns and hold at -0.994 ns on its
parasitics, so the flow keeps one round. On the one-round route setup is
-4.612 ns (TNS -1,787 ns) and hold +0.028 ns. The repair on global-route
parasitics would buffer detours that the detailed route need not take, so
it is skipped while the route overflows. Antenna repair found 3,034
violations and inserted 10,486 diodes in five rounds, leaving 82. The
diodes add 0.026 mm2, so the cell area is 1.167 mm2.

3 Detailed route
================

The first detailed route was started with three rounds. Its round 0 reached
10% in 5.6 min and then no more in 16 min, so it was stopped, and the flow
now holds the route to rounds 0 and 1 while the route overflows (the
router's end round counts from 0, so the setting 1 runs two rounds). Round
0 took 1 h 53 min on twelve threads (21 h 19 min of processor time, 11.2 GB
at its peak) and left the layout far from clean::

    [INFO DRT-0199]   Number of violations = 2859880.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0   1143      0   1544      0   2905      0    615      0
    Metal Spacing        0      0  69627      0  70607      0  34372      0   9978
    Recheck            127      0   9750      0  11816      0  10590      0   2888
    Total wire length = 8396527 um.
    Total number of vias = 1158839.

The log runs the shorts row's columns together. Read against the total,
they are 1,086,634 on met1, 844,695 on met2, 483,353 on met3, 113,307 on
met4 and 105,885 on the cuts, 2,633,874 in all, which is 92% of the
violations. The detailed route thus confirms the global route's deficit
on every layer: met1 carries 3.02 m of wire against 2.53 m on met2, 2.02 m
on met3 and 0.82 m on met4. Round 1 ended about two hours later with
3,460,435 violations, more than round 0, and the antenna check of the routed
database found 367 nets (441 pins) in violation. The stage's own line
"35725 violations after the detailed route" counts the markers of the DRC
report, which holds fewer than the router counts, so that line understates
the count (it still stops the antenna rounds, as a clean route reports 0).

4 What the solver's wiring needs
================================

To find how much wire has to go, nets were deleted from an in-memory copy of
r14's clock-tree database and the design was routed globally again as in
the probes of section 1 (flow adjustments, one round, no pin access; the
scripts were not kept). The baseline gave the first probe's 328,101. Of
the design's 6.64 m of half-perimeter wire, 4.56 m lies in the window
between x = 1.0 and 2.5 mm (clock nets aside), and the nets of the vectors
carry 43% of that.

================================================  ===========  ========
Nets deleted                                      Window wire  Overflow
================================================  ===========  ========
none                                              0            328,101
vector nets longer than 300 um                    0.79 m       208,029
all vector nets                                   1.97 m       109,432
projection nets                                   0.45 m       295,529
output nets                                       0.02 m       303,747
vectors, projection and output                    2.44 m       61,123
the same, lane nets over 300 um and clock nets    2.85 m       30,506
random nets, 50% of the window's wire             2.28 m       64,704
random nets, 65% of the window's wire             2.96 m       31,642
================================================  ===========  ========

Deleting a net overstates what shortening it gives, so every row but the
first is a bound. Over the first 0.8 to 0.9 m removed, the overflow falls by
about 140 a millimetre. The restructuring of review finding L1 (a bank of
x, the work vector and z beside each lane with its own decode, x read
through the lane ports, no shift of x on a drop) would shorten the vector
wiring by an estimated 0.66 m, about 235,000 overflow (-20 to -35%), in line
with run r10's 25 to 40%. Not even the deletion of every vector net reaches
zero. The solver's region needs about 65% less wire, so L1 must come with
three more changes, each seen in these routes. The output unit has spread
west over FA2 and FA3 into the write channel, far from its pins, and leaves
20,000 to 26,000 overflow at the east end in every route. Projection has
0.117 mm2 of cells in the window, mostly in the bay. The lanes are split,
with the multipliers of lanes 1 to 3 at x = 0.63 to 0.98 mm and their
accumulators at 1.23 to 1.56 mm, so 831 lane nets (most of them 48-bit
products) are longer than 300 um.

5 Decision
==========

A route with 2.86 million violations after its first round will not be
brought near clean by the router's later rounds, and a GDS streamed from it
would be judged on its shorts rather than on the design. The overflow has
to come down at its cause. The global router's congestion report places
89% of the overflow that it lists between x = 1.0 and 2.5 mm, in the centre
channel, in the bay and along the macro faces beside them (the report
stops at 10,000 markers a direction and lists 114,068 of the 329,339). The
next change is therefore a set: L1 with the output unit held to the east
end, projection out of the solver's region and each lane placed whole. It
changes the architecture, so it needs the design review before its RTL,
and the routing probe of section 4 is to be repeated on its placed netlist.
A smaller netlist does not help by itself, because the outline follows the
frozen netlist at 45% utilization.

6 Not checked
=============

The probes and the routes of section 4 were not detail-routed or timed,
and the effect of lower layer adjustments on the detailed route was not
measured. The savings that section 4 gives for L1 are estimates for each
mechanism, not a placement of a banked design. No sign-off run was made
on this route. The finish stage ran on round 1's database: 0 unrouted nets, 367 antenna
violations, and a GDS with every cell's layout (picture r15_routed.png);
neither the GDS nor the final database was judged by the sign-off command.
