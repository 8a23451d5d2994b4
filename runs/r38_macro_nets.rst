===================================================
Run r38: the macro nets alone on the frozen outline
===================================================

Run r36 left part of its residue on grid cells of no capacity over the
macros' pin edges, and named pin access at the macro edges as part of the
remedy. Run r38 asked whether those cells are a floor that the floorplan
sets, whatever the solver's size. It read run r31's clock-tree database
(commit 662ce36), deleted every signal net that reaches no macro pin
(dont_touch nets of the spares kept), and routed the 2,987 nets that remain
globally as ``scripts/route_probe.tcl`` does, on four threads. The
deletion was a scratch addition to that script and is not kept.

1 Results
=========

The table gives the route of the macro nets with the probe's one
congestion round and with 30 rounds.

=========================================  ==========  ==========
Figure                                     1 round     30 rounds
=========================================  ==========  ==========
overflow                                        1,187          10
usage                                           4.32%       4.53%
listed overflow on cells of no capacity         1,153         n/r
=========================================  ==========  ==========

The tool's lines of the one-round probe::

    met1            390857         21834            5.59%             1 /  0 / 392
    met4            252380          7363            2.92%             0 /  1 / 618
    Total          1442184         62245            4.32%             2 /  3 / 1187

and of 30 rounds::

    met2            405239         14965            3.69%             0 /  1 /  5
    met3            393708         19495            4.95%             2 /  0 /  3

Of the 1,182 listed after one round, 1,116 lie inside the macro outlines,
half of them more than 120 um in from the nearest edge and FA1 with 382,
on nets whose pins stand on the far side of their macro. Every macro uses both of its ports, so one
long side of each faces the centre channel and the other faces the north
channel or the south strip. The nets of the far side cross the macro in
the first round, where its obstructions leave no track, and go round it
once the rounds that follow price the overflow.

2 Diagnosis
===========

The cells of no capacity are not a floor. They are shortcuts that the
one-round probe leaves over the macros, and 30 rounds remove all but 10
of them. Run r36's residue on those cells at 70% deletion therefore says
nothing about pin access, and the remedy in the global-route row is a
solver with much less wire in the window, with room for bank 0 and lane 0
west of the bay, or a larger outline.

The same shortcuts reach the layout. The routed design of run r37 has
98,275 places where a wire touches the inner met1 of a 512x32 macro, the
first of them at (2528.94, 1049.07) in FA1, on the grid row where the
one-round route of the macro nets crossed FA1 with
``u_solver.u_factor_store.staged_address[34]``. The flow routes with one
congestion round (settings, Routing), so its guides cross the macros too,
and more rounds are a fix to try on the next global route, although they
raised the overflow of run r15's much larger netlist.

3 Not checked
=============

A probe of the whole design with 30 rounds was started on the same
database. It ended after about 70 minutes, in its second set of rounds,
without a final report, while the machine's memory ran short during run
r37, and the cause of its end was not found. No detailed route was made of the macro nets alone.
