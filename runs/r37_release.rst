=============================================
Run r37: release 1.0 from a clean checkout
=============================================

Run r37 is the release build. It cloned main at commit 7c37ac7 into an
empty folder and ran ``make signoff THREADS=14 SIGNOFF_FLAGS=--record
REVB_SIGNOFF_FLAGS=--record``, which built revision A from the RTL to the
GDS, applied both changes of revision B to that database and ran the
sign-off command and the project's own checks, then ``make handoff
handoff-revb`` for the views of both revisions. No stage database of an
earlier run was used.

1 Build
=======

The stages took 85 minutes on fourteen threads from synthesis to revision
A's GDS, and their figures equal those of runs r31 and r33 wherever both
exist, so the flow repeats from a clean checkout.

=====================  ==========  ==========================================
Stage                  Ended       Figures
=====================  ==========  ==========================================
synthesis              21:28       99,053 cells as the sign-off command counts
placement              22:06       WNS -0.035 ns, TNS -0.092 ns (r31: same)
spares and stitching   22:07       390 groups
clock tree             22:23       WNS -0.058 ns, TNS -0.071 ns, hold +0.100 ns
                                   with 203 hold buffers (r31: same)
global route           22:27       overflow 100,837 (r33: 101,060), 7,557
                                   antenna diodes in five rounds
detailed route         22:52       527,206 violations after round 0, in
                                   21.6 minutes (r33: 534,951)
finish                 22:53       212 nets over the antenna ratio, GDS
=====================  ==========  ==========================================

2 Sign-off
==========

``make signoff`` ran revision A's sign-off run, the own checks and revision
B's chain side by side. Revision B's chain then ran both of its sign-off
runs at once, so that three runs of the command stood together on five
threads each. The command itself held 10 to 14 GB in each run, besides
its tools, the machine's 47 GB ran out, and commands on the machine
stalled for about 40 minutes. Change 1's
run was stopped by hand, and the kernel then ended revision A's run
(``Out of memory: Killed process 2643 (python3)``). Revision A's run was
made again, beside revision B's, with ``make signoff-run THREADS=6 SIGNOFF_FLAGS=--record``
on the same final database (49 minutes), and change 1 was judged on its
equivalence and frozen checks (``--only equiv,frozen``), then by a whole
run after the build (section 5). The flow now runs
revision B's two runs one after the other, beside revision A's, on half of
the threads each (commit e867aa4).

The verdicts::

    SIGNOFF OPEN unmix (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL unmix_revb (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

Revision A's verdict is OPEN, because every check that fails stands in
signoff/pending. Revision B's is FAIL, because its patched trees held no
copy of signoff/pending, so its rows under ``unmix_revb`` were not read
there. The trees now get that file (commit 059a704). Change 1 alone gave
equiv 6 of 6 and frozen 6 of 6.

The figures of both revisions are below. Timing is on the command's own
extraction of the shorted route.

=========================================  ====================  ====================
Figure                                     Revision A            Revision B
=========================================  ====================  ====================
cells after synthesis                      99,053                99,112
cell area                                  1.069 mm2             1.069 mm2
setup, func, ss (ns)                       -3.544 (TNS -1,509,   -10.057 (TNS -1,831,
                                           1,095 endpoints)      1,135 endpoints)
setup, func, tt / ff (ns)                  +1.871 / +3.229       +0.841 / +3.229
setup, shift, ss / tt / ff (ns)            +4.911 / +9.301 /     +4.350 / +9.025 /
                                           +10.921               +10.759
hold, ss / tt / ff (ns)                    +0.169 / +0.052 /     +0.169 / +0.053 /
                                           -0.004427             -0.004074
port skew, clk at ss (ns)                  0.385                 0.385
clock skew and mean insertion, ss (ns)     0.795 and 5.220       0.794 and 5.221
clock slew at tt (ps)                      281.5 at 157 pins     281.6 at 157 pins
pins over the slew limit, ss               15,429                15,489
pins over capacitance, ss                  127                   133
router's checker markers                   56,258                56,297
shorts between nets (routing check)        133,842               133,963
DRC (kit deck)                             66,551                66,576
LVS shorts                                 3,054                 3,051
wires touching the SRAMs' inner metal      104,319               104,319
antenna nets                               212                   213
IR drop (estimate)                         0.861%                0.861%
power (estimate)                           154.9 mW              154.9 mW
bench, gatesim, equiv (items)              14/14, 20/20, 6/6     16/16, 24/24, 6/6
coverage lines and branches                99.2%, 98.8%          99.2%, 98.8%
mutants, all and control                   96.7%, 95.0%          96.7%, 95.0%
=========================================  ====================  ====================

The worst setup path of revision A runs inside the sequencer
(``alpha_best[1]`` to ``alpha_best[12]``), and that of revision B from
``step[0]`` into ``drop_index[5]``, through the nets that change 1 routed
again: ``spare_g215_mux2/X`` drives 496.4 fF at ss. The hold miss is the
scan hop between the two flops of spare group g196, as in run r33.

3 Own checks and revision B
===========================

Scan shift, spares, the clock report, the four-state reset simulation and
utilization passed on revision A's final database::

    SCAN SHIFT PASS: 8 chains, 1575/1575/1575/1575/1575/1574/1574/1574 registers
    spares: 390 groups, 2730 gates, 780 flops

Change 1 took 5 gates and no flop and routed 13 nets in 340 s, and change
2 took 10 gates and one flop and routed 22 nets in 355 s::

    count_eco_spares: PASS, 5 gates and 0 flops
    count_eco_spares: PASS, 10 gates and 1 flops

The XOR of revision B's GDS against revision A's compared 21 layers
through licon and found no difference::

    xor_base: PASS, 21 layers through licon compared, none differs

``make signoff`` took 215.7 minutes from the clone to its last check,
including the stall, and failed in ``signoff-run`` (ended by the kernel)
and ``revb-signoff`` (change 1 stopped, revision B FAIL)::

    signoff: FAIL in signoff-run revb-signoff

``make handoff handoff-revb`` then wrote the views of both revisions in
15.1 minutes, one session a corner: GDS, LEF, the netlists with and
without supplies, Liberty and SPEF at ss, tt and ff, the SDC of both modes,
and for revision B the ECO scripts and patches.

4 Release bars
==============

``signoff run --release`` ran once on each configuration after the record
was written, on seven threads each and side by side: revision A from the
clone's root (45.6 minutes) and revision B in its patched tree (48.7
minutes). Both fail, since the release bars fail every open item, and
both pass the record check::

    SIGNOFF FAIL unmix (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL unmix_revb (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults

The lock check reads not applicable in the clone, which has no copy of the
locked limits beside it; ``signoff lock`` passes in the working checkout.

5 Change 1 again
================

Change 1's own run was made again after the build, alone on eight threads
in its patched tree, with ``--record`` (39.8 minutes)::

    SIGNOFF FAIL unmix_revb (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

It passed bench 15 of 15, gatesim 22 of 22, equiv 6 of 6, frozen 6 of 6,
coverage, mutants and rtl 7 of 7, and missed as revision B does: setup
-10.057 ns at ss (+0.841 ns at tt), hold -0.004074 ns at ff on the spare
hop, DRC 66,572, 3,053 LVS shorts and 213 antenna nets. Its tree, built
from commit 7c37ac7, had no copy of signoff/pending either. Its record
went to the tree's own copy and was not merged, since both stages record
under the name ``unmix_revb`` and the committed rows are revision B's.
