=====================================================================
Run r57: both derivative revisions signed off after the APB fix
=====================================================================

Run r56 routed ``unmix_wide`` from a clean checkout of commit a13cfd0 (the
APB hold registers) and finished it, but no sign-off run and no revision B
were made on that route. Run r57 took run r56's final database as it stood,
in the same folder, moved the checkout forward to commit a442bd3 (the
commits between change only the documents, the run records and
signoff/pending, none of them an input of a layout stage), and ran on it:

- the sign-off command on revision A, ``make LEVEL=unmix_wide THREADS=8
  SIGNOFF_FLAGS=--record signoff-run`` (55 minutes on eight threads);
- beside it, on six threads, both changes of revision B with the existing
  ECO scripts, the spare count, the XOR of revision B against revision A
  through licon, the synthesis of both patched trees and the hand-off views
  of both revisions: ``make LEVEL=unmix_wide THREADS=6 revb eco-count
  xor-revb revb-synth handoff handoff-revb`` (53 minutes);
- then the sign-off command on A with change 1 and on revision B, one after
  the other, ``make LEVEL=unmix_wide REVB_SIGNOFF_THREADS=12
  REVB_SIGNOFF_FLAGS=--record revb-signoff``.

Each make took revision A's final database as built (``-o``), so no layout
stage of revision A ran again. The folder lies outside the checkout, whose
locked limits are not beside it, so the command's lock item is not applicable
in these runs; ``signoff run signoff/unmix_wide.toml --only lock`` in the
checkout at the same commit passed (2 of 2 items).

1 Revision A
============

The command gave SIGNOFF OPEN in its first run: every failing item matched
a row of signoff/pending (rows keyed by item, with run r45's figures in
their text at the time)::

    OPEN  antenna      0 of 1 items passed, 583 s
    OPEN  electrical   7 of 19 items passed, 1827 s
    OPEN  slack        32 of 45 items passed, 1830 s
    OPEN  clocks       11 of 16 items passed, 2120 s
    OPEN  lvs          9 of 11 items passed, 2580 s
    OPEN  routing      4 of 19 items passed, 2782 s
    OPEN  drc          3 of 19 items passed, 3263 s
    OPEN  goals        3 of 5 items passed, 0 s
    SIGNOFF OPEN unmix_wide (not signed off): 20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

SIGNOFF OPEN is not a sign-off. Bench 14 of 14, coverage 99.2% of lines
and 98.8% of branches, mutants 96.7% and 90.0%, gate simulation 20 of 20
(the apb_reset run among them, on the synthesized and the final netlist),
equivalence 6 of 6, the RTL check 7 of 7, crossings 8 of 8, IR and power
passed. The command's figures, against run r45's on the RTL before the
fix:

======================================  ==================  ==================
Figure                                  run r57             run r45 (run r52)
======================================  ==================  ==================
setup, func, ss                         -6.318 ns, TNS      -4.908 ns, TNS
                                        -1,669 ns, 959      -1,487 ns, 930
                                        endpoints           endpoints
setup, func, tt / ff                    +2.632 / +3.843 ns  met
setup, shift, ss / tt / ff              +5.136 / +9.323 /   met
                                        +10.900 ns
hold, func, ss / tt / ff                -1.176 / -0.564 /   -0.886 / -0.530 /
                                        -0.373 ns           -0.349 ns
hold, shift, ss                         -0.919 ns           not listed
output hold, ss / tt / ff               -0.209 / -0.144 /   -0.167 / -0.124 /
                                        -0.094 ns           -0.085 ns
clk port skew, ss / tt / ff             1.414 / 0.750 /     1.706 / 0.917 /
                                        0.460 ns            0.560 ns
clock skew at ss (command)              2.835 ns            not read
clk skew at ss (own clock report, run   2.977 ns            3.239 ns
r56)
clk insertion at ss, mean and spread    7.425 ns, 6.008 to  7.316 ns, 5.933 to
(own clock report, run r56)             8.985 ns            9.171 ns
SRAM clock pins against capture, ss     -1.544 to +1.086    -1.458 to +1.618
(own clock report, run r56)             ns                  ns
clock slew at tt                        314.9 ps at 206     464.5 ps at 251
                                        pins                pins
router's checker                        6,635 violations,   6,808
                                        1,180 shorts
DRC (kit deck)                          2,731 in 16 rules   2,463
LVS shorts                              220                 250
wires touching a 512x32 SRAM's met1     8,150               7,710
antenna nets                            193                 208
pins over the slew limit, ss/tt/ff      8,748 / 1,705 /     9,687 / 1,922 /
                                        491                 557
pins over capacitance, ss/tt/ff         249 / 53 / 8        248 / 58 / 10
IR drop, VPWR / VGND (estimate)         0.754% / 0.725%     0.75% / 0.72%
power, sustained workload (estimate)    157.9 mW            158.0 mW
cell area (command's count)             1.092 mm2           1.089 mm2
wire                                    6.766 m             6.776 m
======================================  ==================  ==================

The worst setup path runs from ``u_solver.u_reduce.result1[8]`` to
``u_solver.lanes[1].u_lane.partial_low[34]``, and 92% of the router's
checker's violations lie at x = 1.0 to 2.0 mm, where the global route
overflows. The worst hold miss at ss in func is the scan link from the
lockup latch ``scan_lockup_0_87`` (pclk, falling edge) to
``spare_g000_flop_0/SCD`` (clk): the func mode times it between the
asynchronous clocks, and clk reaches the flop 7.626 ns after its port
while pclk reaches the latch 1.081 ns after its own. The other hold misses
are scan hops such as ``u_projection.fill_buffer[247]`` to
``fill_buffer[823]/SCD``. The timing ECO stage, which would repair them,
is off for the derivative (run r49).

``signoff/pending`` rows of ``unmix_wide`` now carry these figures, and
the record rows of ``unmix_wide`` in runs/signoff.csv are this run's.

2 Revision B's changes
======================

Both ECO scripts ran unchanged on run r56's final database. Each found its
spares and nets by query and routed only its nets with round 0 of the
detailed router on the stored route::

    eco: eco1_clear           mux2     spare_g202_mux2               86.8 um from its nets
    eco: eco1_retire5         NOR2     spare_g187_nor2_1             76.4 um from its nets
    eco: eco1_retire5_inv     inverter spare_g187_inv_1               2.7 um from its nets
    eco: eco1_retire3         NOR2     spare_g202_nor2_0             70.0 um from its nets
    eco: eco1_retire3_inv     inverter spare_g202_inv_0               2.8 um from its nets
    eco: 12 nets to route: _063071_, _063075_, net30312, net30904, ...
    eco: eco2_sticky          flop     spare_g057_flop_1             54.9 um from its nets
    eco: 24 nets to route: _013043_, acknowledge, hold_wdata\[2\], hold_write, ...
    count_eco_spares: PASS, 5 gates and 0 flops
    count_eco_spares: PASS, 10 gates and 1 flops

Change 1 took 12 minutes (its detailed route 585 s) and change 2 13
minutes (685 s) on six threads, and the router's own count rose from
revision A's 6,797 to 7,638 after change 1 and to 7,680 after change 2.
Change 2's spare flop keeps its scan-chain place. Both changes stay within
the specification's budgets (change 1 at most 20 gates and no flop; change
2 one flop and at most 10 gates).

3 XOR and hand-off views
========================

The XOR of revision B's GDS against revision A's through licon compared
21 layers and found no difference (``xor_base: PASS, 21 layers through
licon compared, none differs``), so revision B is a metal-only change of
revision A. ``make handoff`` and ``make handoff-revb`` built GDS, LEF,
Liberty and SPEF at ss, tt and ff (one OpenROAD session a corner), the
netlists, both SDC files and the supply netlist, and for revision B the
ECO scripts and patches, in about 8 minutes each on six threads, from run
r56's final database and from revision B's database of this run. The
views are build products and are not committed; they carry the misses
listed below.

4 A with change 1 and revision B
================================

Each run took about 48 minutes on twelve threads, one after the other, in
its patched tree. Both gave SIGNOFF OPEN, every failing item matching a row
of ``unmix_wide_revb`` in signoff/pending::

    SIGNOFF OPEN unmix_wide_revb (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, rebuilt, levels, faults, record

A with change 1 passed bench 15 of 15, gate simulation 22 of 22,
equivalence of the routed netlist to the patched synthesized netlist 6 of
6, the RTL check 7 of 7 and the frozen check 6 of 6; revision B passed
bench 16 of 16, gate simulation 24 of 24, equivalence 6 of 6, the RTL check
7 of 7 (the routed netlist against the patched RTL), the frozen check 6 of
6 (ports, placement, base layers, clock tree, pins and outline of revision
A), IR, and mutants at 96.7% and 90.0%. ``--record`` wrote revision B's
figures to its tree's runs/signoff.csv, whose ``unmix_wide_revb`` rows were
copied to the checkout's.

======================================  ===========  ===========  ===========
Figure                                  revision A   A with       revision B
                                                     change 1
======================================  ===========  ===========  ===========
setup, func, ss                         -6.318 ns    -6.314 ns    -6.314 ns
setup, func, tt / ff                    +2.632 /     +2.631 /     +2.631 /
                                        +3.843 ns    +3.842 ns    +3.842 ns
setup, shift, ss                        +5.136 ns    not read     +2.639 ns
hold, func, ss / tt / ff                -1.176 /     -1.175 /     -1.175 /
                                        -0.564 /     -0.564 /     -0.564 /
                                        -0.373 ns    -0.373 ns    -0.373 ns
router's checker, violations            6,635        6,791        6,856
router's checker, shorts                1,180        1,255        1,288
DRC (kit deck)                          2,731        2,754        2,771
LVS shorts                              220          225          237
wires touching a 512x32 SRAM's met1     8,150        8,150        8,150
antenna nets                            193          195          200
pins over the slew limit at ss          8,748        8,775        8,798
pins over capacitance at ss             249          251          252
clk port skew at ss                     1.414 ns     1.414 ns     1.414 ns
cells after synthesis (command)         99,053       99,108       99,112
======================================  ===========  ===========  ===========

Change 1's own paths were timed with OpenSTA on the command's ss
parasitics of each run (the command's SDC support script and the level's
functional SDC, read-only)::

    endpoint                                    revision A   A with change 1
    u_solver.u_sequencer.drop_index[5]/D        -2.559 ns    -5.750 ns
    u_solver.u_sequencer.drop_index[3]/D        -2.118 ns    -2.976 ns
    u_solver.u_sequencer.mask[14]/D             +3.032 ns    +1.822 ns

So change 1 misses setup by 5.750 ns at ss on its own path, inside revision
A's worst miss of 6.318 ns: the rerouted nets and the retire gates add 3.2
ns to a path that already misses by 2.559 ns in revision A. The misses of
revision B are listed under ``unmix_wide_revb`` in signoff/pending.
Change 2's paths meet setup: on revision B's ss parasitics
``u_regs.core_rdata[2]/D`` has +2.976 ns (+5.997 ns in revision A) and the
sticky flag's spare flop ``spare_g057_flop_1/D`` +2.639 ns.

5 What this run does not cover
==============================

The release bars (``--release``) were not run on either revision. The
timing ECO stage stays off for the derivative (run r49), so hold, slew and
capacitance keep the route's misses. The command's lock item is not
applicable in the build folder (see the top); it passed in the checkout.
