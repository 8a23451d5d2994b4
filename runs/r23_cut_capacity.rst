===========================================================
Run r23: cut capacity of the solver's window, unit regions
===========================================================

Run r23 asked whether any placement of the present netlist on the frozen
outline can route, by counting the nets that cross the macro columns at the
edges of the solver bay, by confining the solver's units to regions that
keep each unit on one side of those edges, and by placing the same netlist
on taller outlines. Every trial starts from the scan database of run r21
(netlist mapped by module, commit 20d6460) and runs
``scripts/placement_trial.tcl`` with one entry of ``runs/r23_trials.tcl``:
global placement on four threads, legalization, no repair and no clock
tree. Each result is then probed with ``scripts/route_probe.tcl`` (one
congestion round, no pin access, the flow's layer adjustments, four
threads). The figures are therefore lower than the probe of a clock-tree
database (run r21: 155,140 against 88,425 here for the same placement
settings), and compare the trials with each other only.

1 Cut capacity
==============

Over the macro columns a vertical cut meets only the centre channel, the
north channel and the south strip, 456 um of height, which the router's
resources give as about 1,010 horizontal tracks (unmix Routing Change 2,
section 2). In the bay the cut meets the full core height, about 2,860
tracks. The nets of trial B0 (the landed placement settings) that cross
each cut are counted below by ``scripts/cut_count.py``, with the share whose
pins all lie in one unit (a unit is a register group and the logic that
only it loads, flow/unit_regions.tcl).

=========  ===============  ===========  ============  =================
Cut x      Meets            Nets across  Inside one    Tracks (router's
(um)                                     unit          figure)
=========  ===============  ===========  ============  =================
1,300      macro columns    1,108        577           about 1,010
1,400      macro columns    1,371        715           about 1,010
1,650      bay              2,477        1,512         about 2,860
2,000      macro columns    1,028        505           about 1,010
2,100      macro columns    831          495           about 1,010
=========  ===============  ===========  ============  =================

Each net needs at least one track, so the cuts at the bay's west edge are
over their capacity before any detour, and the east edge is at it. Half of
the crossing nets lie inside one unit. At x = 1,350 um they are internal
nets of the four lanes (173, 115, 99 and 72 for lanes 0, 2, 3 and 1), and
at x = 2,000 um internal nets of the reduction (140), vector bank 3 (122)
and the sequencer (73). The placer draws each lane across the edge of the
bay, because the lane's operands come from the banks and the reduction in
the bay and its factor reads from the macros on either side.

2 Unit regions
==============

If every unit stood on one side of the edges, the internal nets would leave
the cuts. The trials below give the units regions (inclusive for the global
placer, released before legalization) in the bay, at full height, and in
the centre channel beside it. The global placer charges every region with
all the soft blockages of the core (137,954 um2), so the blockages are
lifted while a trial with regions is placed and put back before
legalization. A region box that took in macro area as well let the placer
put cells over the macros, which the legalizer then moved up to 485 um, so
the boxes hold only rows.

======  ================================================  ========  ======  =======  =====================
Trial   Regions                                           Overflow  Usage   HPWL     Nets across x = 1,400
                                                                            (m)      and 2,000 um
======  ================================================  ========  ======  =======  =====================
B0      none, density 0.70 (the flow's settings)          88,425    52.49%  4.400    1,371 and 1,028
B60     none, density 0.60                                97,262    57.27%  4.793
B55     none, density 0.55                                105,678   60.00%  5.044
L1b     lanes and reduction in the bay, banks 0 and 1     209,501   66.23%  5.464    2,694 and 1,811
        west of it, banks 2 and 3 east, projection east
L2b     lanes 0 and 1 with their banks west of the bay,   diverged
        2 and 3 east, reduction, sequencer, stores and
        rsqrt in the bay, projection east
L3      lane 1 and bank 1 under FA1, lane 2 and bank 2    290,464   74.60%  6.081    1,574 and 3,088
        under FA2, lanes 0 and 3, banks 0 and 3 and the
        reduction in the bay, sequencer east
L3b     as L3, sequencer free                             254,031   75.72%  6.272    2,362 and 2,055
======  ================================================  ========  ======  =======  =====================

The HPWL is the probe's figure for the signal nets. L2b stopped in global
placement on each of two attempts::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The placement of L1b is shown in r23_L1b_placed.png (lanes and reduction
in the bay, the banks' boxes in the channel either side of it, projection
at the east end), drawn by flow/layout_image.py from the trial database.

Every region set made the overflow worse, by 2.4 to 3.3 times. Confining a
unit removes its internal nets from the edge, but the nets between units are
far more than the units' port lists suggest, because the logic that several
units share (the banks' read selection, the lanes' operand selection, the
reduction's operand and scale selection) has to stand somewhere, and in L1b
1,654 nets between units crossed x = 1,300 um against 531 in B0. A lower
density spreads the solver further along the channel and adds wire faster
than it lowers the peak.

3 Taller outlines
=================

To find whether the outline or the netlist sets the overflow, the same
netlist was placed on two taller 3:1 strips. Only the die height of the
floorplan settings was changed (1,450 and 1,650 um for 1,289), and the
floorplan, power grid and scan stages were run again on run r21's synthesis
in a scratch build. The floorplan derives the rest from the height: the
centre channel grows and the south row leaves a wider bay.

==============  ==========  ========  =======  =======  ========  ======  =========
Die (um)        Area (mm2)  Bay (um)  Channel  Density  Overflow  Usage   30 rounds
                                      (um)
==============  ==========  ========  =======  =======  ========  ======  =========
3,867 x 1,289   4.98        494       309      0.70     88,425    52.49%  67,594
3,867 x 1,289   4.98        494       309      0.55     105,678   60.00%  stopped
4,350 x 1,450   6.31        977       467      0.70     36,494    33.22%
4,350 x 1,450   6.31        977       467      0.55     23,075    35.62%  3,879
4,950 x 1,650   8.17        1,577     667      0.70     29,571    24.41%
4,950 x 1,650   8.17        1,577     667      0.55     17,545    25.25%  1,561
==============  ==========  ========  =======  =======  ========  ======  =========

The bay is the gap between GR0 and GR1, the channel the rows between the
macro rows' halos. The last column is the probe with 30 congestion rounds
in place of one (``ROUNDS=30``), which took 19 to 21 minutes each. On the
frozen outline the extra rounds took the overflow from 88,425 to 67,594 and
added 33% of wire (7.04 m to 9.33 m routed), so the router cannot spread the
demand that the single round leaves. At density 0.55 on the frozen outline
the router stopped in its 20th round::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
    (208, 64) usage=65535 limit=2200

so that trial has no 30-round figure. On the taller strips at density 0.55
they left 3,879 (1,450 um) and 1,561 (1,650 um), so a global route nearly
converges there. With one round the 1,650 um strip still shows a hot spot at
x = 1,950 to 2,300 um and y = 1,000 to 1,300 um, where the nets belong to
bank 2 (1,737 nets), lanes 2, 0, 3 and 1 (1,195, 1,122, 631 and 429), the
reduction (968) and the sequencer (405). The extra rounds spread it into the
room that the taller strip leaves round the solver.

The two taller strips were then taken at density 0.55 through the landed
placement, spare, stitch and clock-tree stages of commit 0401fcc (four and
three threads), with run r21 on the frozen outline for comparison. Setup is
at ss_100C_1v60 on placement parasitics, and the probe is of the clock-tree
database.

==============  =======  ==============  ==============  ========  ======  =========
Die (um)        Density  Setup placed    Setup after     Probe,    Usage   30 rounds
                         (ns, TNS)       the tree        1 round
==============  =======  ==============  ==============  ========  ======  =========
3,867 x 1,289   0.70     -0.092, -0.096  -1.115, -12.2   155,140   63.40%  not run
4,350 x 1,450   0.55     -0.260, -0.409  -0.623, -8.588  49,677    41.39%  stopped
4,950 x 1,650   0.55     -0.138, -0.360  -0.617, -4.898  43,137    30.06%  stopped
==============  =======  ==============  ==============  ========  ======  =========

Repair and the tree raise the one-round probe 2.2 and 2.5 times on the
taller strips and 1.75 times on the frozen outline (88,425 to 155,140).
The 30-round probes of the two clock-tree databases were stopped after 93
and 118 minutes. Each time its 30 rounds ended, the router took the
non-default rules off the clock nets to reduce congestion and began another
30 rounds, which it does only while overflow remains. It had begun its
fourth set (97 rounds on the 1,650 um strip, 114 on the 1,450 um strip)
without an overflow figure, so neither strip is shown to route after the
tree.

4 Diagnosis
===========

The frozen outline is too small for the solver's wiring, and the taller
strips tried here are not shown to be large enough once the design is
repaired and clocked. The solver's nets need more tracks than the rows
round the crossing of the bay and the centre channel give, and the 456 um of
height over the macro columns beside the bay carry a quarter fewer tracks
than the nets that cross its west edge. Before repair and the tree, the same
placement on a strip 27% larger in area (1,450 um high) nearly routes
globally at density 0.55 once the router may detour. No macro arrangement of
the frozen outline adds that room: the south row holds 3,212 um of macros
in a core 3,847 um wide, so with every other channel narrowed to its two
10 um halos the bay would hold at most 535 um of rows, against 474 um
today. Confining the units made the overflow worse (section 2), and so did
a lower density on the frozen outline.

The specification sizes the outline from 45% utilization of the frozen
netlist, and the netlist of 100,463 cells is 2.6 times the plan's estimate.
The remedy is therefore either a solver whose wire fits the frozen outline
(fewer nets across each edge of the bay than its 1,010 tracks, and about a
quarter less demand in the window), which is a change of the
microarchitecture, or an outline of more than 4,350 x 1,450 um, which the
specification's sizing rule and the frozen outline do not allow.

5 Not checked
=============

The trials of sections 1 and 2 were not repaired, clock-tree built or
routed beyond the probe. The taller strips of section 3 ran the scripts of
commit 0401fcc with the die height and, for the runs through the tree, the
placement density edited in a scratch copy of the settings, which is not
committed. Their floorplan, spare, utilization and signoff checks were not
run, and they were not routed beyond the probe. The probe's single congestion round leaves routes over
the macros, where the capacity is 0, which counts against every trial alike.
