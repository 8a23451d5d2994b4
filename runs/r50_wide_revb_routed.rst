==========================================================
Run r50: revision B on the routed derivative, and hand-off
==========================================================

Run r50 applied both changes of revision B to the routed database of
``unmix_wide`` that run r45 signed off (trial C's route, finished without
the timing ECO stage), checked their spares and the XOR, built the
hand-off views of both revisions, and ran the sign-off command on revision
A with change 1 and on revision B. It ran ``make LEVEL=unmix_wide revb
eco-count xor-revb handoff handoff-revb`` on four threads at commit e6783fd
in run r45's finished build folder, with revision A's final database taken
as built (``make -o``). The sign-off of A with change 1 ran through ``make
revb-signoff`` on six threads (56 min), in the patched tree that the target
made from commit e6783fd. That target was stopped while it judged revision
B, which was then run alone in its patched tree with ``--record`` on eight
threads (47 min), so that the level's record rows exist (runs/signoff.csv,
17 rows of ``unmix_wide_revb``; A with change 1 had failed its record item
for the want of them).

1 Changes
=========

Both scripts found their spares and nets by query on the routed database,
as on the clock-tree database of run r48, and took the same cells::

    eco: eco1_clear           mux2     spare_g202_mux2               82.2 um from its nets
    eco: eco1_retire5         NOR2     spare_g187_nor2_0             52.5 um from its nets
    eco: 12 nets to route: _063071_, _063075_, net30249, net30801, ...
    eco: eco2_sticky          flop     spare_g057_flop_1             83.8 um from its nets
    eco: 25 nets to route: _013043_, acknowledge, hold_wdata\[2\], ...
    count_eco_spares: PASS, 5 gates and 0 flops
    count_eco_spares: PASS, 10 gates and 1 flops

Each change routed its nets with round 0 of the detailed router on the
stored route in about 11 minutes (7 minutes of pin access, 3 of routing),
and the router's count rose from revision A's 6,971 to 7,706 after change
1 and to 7,825 after change 2. The router did not stop on the stored wires
that stopped the timing ECO (run r49).

2 XOR and hand-off
==================

The XOR of revision B's GDS against revision A's through licon compared
21 layers and found no difference (``xor_base: PASS``). ``make handoff``
and ``make handoff-revb`` built GDS, LEF, Liberty and SPEF at ss, tt and
ff (one session a corner), both netlists and both SDC files, and for
revision B the ECO scripts and patches, in 5 minutes each on four threads.
None of them is committed.

3 A with change 1
=================

The command gave SIGNOFF FAIL (22 passed; failed routing, antenna, drc,
lvs, slack, clocks, electrical and record). Bench 15 of 15, gate
simulation 22 of 22, equivalence of the routed netlist to the patched RTL
6 of 6 (functional mode), the frozen check 6 of 6 and IR passed. The
misses are revision A's (run r45) with the change's nets added: setup
-4.907 ns at ss on revision A's worst path, hold -0.885 ns, 7,710 wires
touching FA1, FA2 and Gram1, 254 shorts against 250, DRC 2,477 against
2,463, the router's checker 6,904 rule markers and 1,132 shorts against
6,808 and 1,093, 208 antenna nets.

Change 1's own paths were timed with OpenSTA on the command's ss
parasitics of this run, against revision A's on run r45's::

    endpoint                                    revision A   A with change 1
    u_solver.u_sequencer.drop_index[5]/D        -1.66 ns     -3.56 ns
    u_solver.u_sequencer.drop_index[3]/D        -2.19 ns     -3.37 ns
    u_solver.u_sequencer.mask[14]/D             +1.65 ns     +2.22 ns

So change 1 misses setup by 3.565 ns at ss: its retire gates
(spare_g187) add about 0.9 ns, and the rest is the detour that already
makes revision A miss these endpoints by 1.66 and 2.19 ns. The frozen
outline's change 1 missed by 10.057 ns (run r37).

4 Revision B
============

The command gave SIGNOFF FAIL unmix_wide_revb (22 passed; failed routing,
antenna, drc, lvs, slack, clocks, electrical), with the bench 16 of 16,
gate simulation 24 of 24, equivalence of the routed netlist to the patched
RTL 6 of 6 (functional mode), the frozen check 6 of 6 (placement, base
layers, pins and outline of revision A) and IR passing, and its figures
written to the record::

    fail setup/func/ss_100C_1v60: -4.9076 ns (at least 0), u_solver.u_sequencer.work_index[3]$_DFFE_PN0P_/Q to u_solver.u_reduce.rsqrt_value[0]$_DFFE_PP_/D; 930 of 25097 endpoints miss, by 1491 ns in all
    fail hold/func/ss_100C_1v60: -0.88793 ns (at least 0), scan_lockup_0_87/Q to spare_g000_flop_0/SCD; 161 of 25094 endpoints miss, by 20.87 ns in all
    fail shorts: 265 shorts: ...
    SIGNOFF FAIL unmix_wide_revb (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

=====================================  ===========  ===========  ===========
Figure                                 revision A   A with       revision B
                                       (run r45)    change 1
=====================================  ===========  ===========  ===========
setup, func, ss                        -4.908 ns    -4.907 ns    -4.908 ns
hold, ss / tt / ff                     -0.886 /     -0.885 /     -0.888 /
                                       -0.530 /     -0.530 /     -0.530 /
                                       -0.349 ns    -0.349 ns    -0.349 ns
router's checker, rule markers         6,808        6,904        6,990
router's checker, shorts               1,093        1,132        1,168
DRC (kit deck)                         2,463        2,477        2,491
LVS shorts                             250          254          265
wires touching an SRAM's inner met1    7,710        7,710        7,710
antenna nets                           208          208          213
pins over the slew limit at ss         9,687        9,691        9,709
clk port skew at ss                    1.706 ns     1.706 ns     1.705 ns
=====================================  ===========  ===========  ===========

Change 1's paths are as in A with change 1 (-3.56 and -3.37 ns at
drop_index[5] and [3]). Change 2's paths meet setup and hold: OpenSTA on
revision B's ss parasitics gives +2.42 ns at ``u_regs.core_rdata[2]/D``
and +2.93 ns at the sticky flag's spare flop ``spare_g057_flop_1/D``, the
worst paths through its nets. Each miss of revision B is listed under
``unmix_wide_revb`` in signoff/pending, with revision A's row as its cause.
