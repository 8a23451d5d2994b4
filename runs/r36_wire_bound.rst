=====================================================
Run r36: how much solver wire the window has to lose
=====================================================

Run r36 asked how far the overflow falls when wire leaves the solver's
window (x = 1.0 to 2.5 mm), to size the remedy that the global-route miss
names. It read run r31's clock-tree database (commit 662ce36), deleted
random signal nets that reach into the window until a given share of the
window's half-perimeter wire was gone (seed 7, nets without dont_touch),
and routed the rest globally as the route probe does, with one congestion
round on three threads. The script was a scratch one and is not kept; it
repeats the probe of ``scripts/route_probe.tcl`` after the deletion.

1 Results
=========

The overflow for each share of the window's 3.606 m that was deleted is
listed below.

======================  ========  ========  ========
Window wire deleted     Nets      Overflow  Usage
======================  ========  ========  ========
none                           0   100,498    63.70%
25% (0.902 m)             20,252    41,540    52.11%
40% (1.442 m)             31,946    26,002    45.15%
55% (1.983 m)             43,742    20,090    38.46%
70% (2.524 m)             55,951    17,886    31.87%
======================  ========  ========  ========

With 70% gone, the listed overflow lies in the centre channel at
x = 0.6 to 1.0 mm, where bank 0 and lane 0 stand beside GR0 and FA0, and on
grid cells over the macros' pin edges (8,885 of the 18,283 listed, on cells
of no capacity).

2 Diagnosis
===========

A deleted net also takes its wire outside the window, so each row is a
bound on what shortening the same nets would give. The first quarter of the
window's wire carries about 59% of the overflow, and the rest falls slowly:
beyond 40% the overflow stays near 20,000 in the west channel and at the
macro pins, which no change inside the window reaches. A solver with a
quarter less wire in the window would therefore leave about 40,000, and a
route without overflow needs that change together with room for bank 0 and
lane 0 west of the bay and pin access along the macro edges.

3 Not checked
=============

The deleted nets were chosen at random, so the rows do not say which
units' wire should go. No run checked the grid cells over the macro pins
against a detailed route.
