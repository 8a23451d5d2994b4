======================================================
Run r45: trial C routed with its overflow (unmix_wide)
======================================================

Three outlines of the derivative (trials A, C and G) kept overflow after
the router's own congestion rounds, so run r45 took the best of them,
trial C, through global and detailed routing with the overflow, as the
specification allows once a target has missed three attempts. It ran
``make LEVEL=unmix_wide finish`` at commit b91d506 on eight threads, from
trial C's clock-tree database of run r41 taken as built (``make -o``), in a
build folder of its own.

1 Global route
==============

The route stage ran the router's rounds in sets of ten with
``-allow_congestion`` and pin access, 235 rounds in all, during which the
router took the non-default rule off 41 clock nets. It took 72 minutes and
ended at 10,028, against the count of 10,008 of run r44 on four threads
without pin access::

    met1            845869        309771           36.62%             7 /  1 / 2926
    met2            871721        291899           33.49%             1 /  6 / 2154
    met3            833138        247174           29.67%             6 /  1 / 3739
    met4            542066        109223           20.15%             1 /  4 / 1209
    Total          3092794        958067           30.98%            15 / 12 / 10028
    [INFO GRT-0018] Total wirelength: 9150607 um

On global-route parasitics setup was -4.941 ns (TNS -1,649 ns) and hold
-0.854 ns, against +0.023 and +0.100 ns after the tree on placement
parasitics, and 8,529 pins missed the slew limit, the worst the scan
outputs (6.78 ns) and nets of the factor store's staging registers. The
flow skips the repair on global-route parasitics while the route overflows,
so those nets stayed as the detours left them. Antenna repair inserted
10,425 diodes and 835 jumpers in five rounds and left 12 nets.

2 Detailed route
================

The detailed route was held to rounds 0 to 10. It took 2 h 58 min on eight
threads (9.8 GB at its peak) and took the violations from 116,797 after
round 0 to 6,971 after round 10, still falling by 10% to 33% a round::

    [INFO DRT-0199]   Number of violations = 6971.
    Viol/Layer        mcon   met1    via   met2   via2   met3   met4
    Cut Spacing         17      0      2      0      2      0      0
    Metal Spacing        0   1736      0    389      0     62     33
    Min Hole             0      1      0      1      0      0      0
    NS Metal             0      1      0      0      0      0      0
    Short                0   2801      0   1054      1    648    223
    Total wire length = 6775592 um.

=======  ===========  ==========  =======  ===========  ==========
Round    Violations   Time        Round    Violations   Time
=======  ===========  ==========  =======  ===========  ==========
0        116,797      15.9 min    6        15,694       9.6 min
1        83,343       17.4 min    7        13,705       8.4 min
2        80,587       16.1 min    8        11,563       15.8 min
3        42,125       22.2 min    9        10,372       22.3 min
4        25,936       14.0 min    10       6,971        25.0 min
5        19,478       10.7 min
=======  ===========  ==========  =======  ===========  ==========

Unlike the frozen outline's route, where three rounds after round 0 took
534,951 only to 431,331 (run r33), this route converges, and more rounds
would take it lower. The flow's antenna rounds after the detailed route run
only on a route without violations, so the 208 nets that check_antennas
lists after it stay as they are.

3 Sign-off
==========

The timing ECO stage was started on the routed database and stopped as
soon as it began, because its own detailed route of up to eleven rounds
could not have ended within the session. A copy of the route was therefore taken through the finish stage
as it stood, in a build folder of its own (``make -o ... finish``, 75 s),
and ``make signoff-run THREADS=10 SIGNOFF_FLAGS=--record`` (38 minutes,
at commit c95e108) and the project's own checks ran on it. So the figures below describe the route
without the ECO's hold, slew and capacitance repair. The command's
verdict::

    SIGNOFF FAIL unmix_wide (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ==================================
Figure                                     Trial C routed (run r45)
=========================================  ==================================
global-route overflow, rounds              10,028 after 235
detailed-route violations                  6,971 after round 10
setup, func, ss                            -4.908 ns, 930 of 25,096
                                           endpoints, TNS -1,487 ns
setup, func, tt and ff; shift, every       met
corner
hold, both modes, ss / tt / ff             -0.886 / -0.530 / -0.349 ns
                                           (598 endpoints at ff)
output hold at out_data[51], ss            -0.167 ns
port skew of clk at ss                     1.706 ns against 0.5 ns
clk insertion at ss, mean and spread       7.316 ns, 5.933 to 9.171 ns
clk skew at ss (own clock report)          3.239 ns
SRAM clock pins against capture, ss        -1.458 to +1.618 ns
clock-pin slew over 150 ps                 3,142 pins at ss, 1,639 at tt,
                                           829 at ff (own clock report);
                                           464.5 ps worst at tt (command)
electrical slew and capacitance, ss        9,687 and 248 pins over
antennas                                   208 nets
static IR drop, VPWR and VGND              0.75% and 0.72% (estimate)
power of the sustained workload            158 mW (estimate)
DRC (kit deck)                             2,463 (m1.2 1,773, m2.2 467,
                                           m1.7 66, m3.2 52 and 9 more
                                           rules)
LVS                                        250 shorts, 7,710 places where
                                           a wire touches a 512x32
                                           SRAM's inner met1
=========================================  ==================================

The own checks passed: the scan shift simulation through all eight chains
(1,604 to 1,605 registers), the spare check (510 groups, 4.18% of the cell
area, every row point within 126.4 um of a group), the floorplan and
outline check, the four-state reset simulation and the utilization report,
23.2% of the free area and 47.3% of the core with the macros counted. The
clock report ran and gave the clock figures above. The first scan shift
and utilization runs failed because the copied folder lacked the chain
list and the scan database, and passed once they were copied.

The clock is far worse routed than placed (skew 0.390 ns and insertion
6.092 ns on placement parasitics). The router took the non-default rule off
41 clock nets to relieve the overflow, and the trunk's nets carry 345 to
369 fF at ss (``cts_trunk_1`` and ``cts_trunk_2``), so the routed clock nets
detour through the crowded channel. The setup miss at ss runs through long
repair-buffer chains that the skipped repair on global-route parasitics
left as the detours made them. Both, and the hold misses that the routed
skew makes, come from the overflow of row ``unmix_wide_global_route``.

4 Not run
=========

The timing ECO stage (hold, slew and capacitance repair on the routed
database) was stopped before it repaired anything, so it has not run on the
derivative. Revision B's changes on the routed database, its XOR and its
sign-off, and the hand-off views were not run.

The first places where a wire touches an SRAM's inner met1 lie well
inside FA1's outline, for example (2,539.43, 1,317.55) um, 352 um from its
west edge and 208 um above its south edge, so they are wires across the
macro rather than in the 0.62 um ring that the macro LEF leaves open at
its edges. Why the router put wires there was not found in this run.
The layout picture of the finished copy is ``runs/r45_routed.png``.

The DRC count was first given here as 2,461 over twelve rules; it left out
the two via2.2 markers, which the command's log gives only as "1 more in
report.json". The thirteen rules hold 2,463 (read again in run r52).
