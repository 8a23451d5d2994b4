====================================================
Run r33: the present netlist routed and signed off
====================================================

Run r33 took run r31's netlist and floorplan through global and detailed
routing with the global-route overflow, as the specification allows once a
target has missed three attempts, so that the sign-off command, the
project's own checks, revision B's changes and the hand-off views all judge
the present design rather than the frozen RTL of runs r15 and r16. The
flow is that of commit 3efe831, which holds the detailed route to round 0
while the route overflows. It ran by make in a checkout of that commit, on
ten threads, from run r31's stage databases, and the content stamps rebuilt
spares, stitching, the clock tree and everything after, because the
settings file changed. The clock tree came out as in run r31 (setup
-0.058 ns, TNS -0.071 ns, hold +0.100 ns). The stages from the spares to
the GDS took 59 minutes.

1 Route
=======

The global route with pin access and one congestion round overflowed by
101,060, against the probe's 100,498 (run r31)::

    met1            390857        293468           75.08%            12 /  1 / 44275
    met2            405239        243355           60.05%             1 / 12 / 17835
    met3            393708        279455           70.98%            12 /  1 / 32169
    met4            252380        103861           41.15%             1 /  7 / 6781
    Total          1442184        920139           63.80%            26 / 21 / 101060

On global-route parasitics setup was -3.088 ns (TNS -1,687 ns) and hold
+0.042 ns, so the repair on them was skipped, as the flow does for an
overflowing route. Antenna repair inserted 7,381 diodes in five rounds
and left 37 violations. Round 0 of the detailed route took 30 minutes on
ten threads (8.1 GB at its peak), a sixth of run r15's time::

    [INFO DRT-0199]   Number of violations = 534951.
    Short                0     33 185165   6582 123396   6255 107845   2971  27644
    Total wire length = 6722322 um.

Three more rounds were run on a copy of the routed database on six threads,
to see whether the router works the shorts off once the wires exist. It
took them from 534,951 to 432,931, 431,706 and 431,331, and the fourth
stood at 10% after 21 minutes and was stopped. The router does not converge
on this route, so the flow keeps round 0, and the cause stays the global
route's overflow.

2 Sign-off
==========

``make signoff-run THREADS=6 SIGNOFF_FLAGS=--record`` ran the command on the
finished layout in 44 minutes. Its verdict::

    SIGNOFF FAIL unmix (not signed off): 22 passed; failed: slack, clocks, electrical; open: routing, antenna, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record

The figures against run r16 (the frozen RTL on run r15's route) are below.
Timing is on the command's own extraction of the shorted route.

=========================================  ====================  ====================
Figure                                     r16                   r33
=========================================  ====================  ====================
cells after synthesis                      116,599               99,053
cell area                                  1.131 mm2             1.069 mm2
global-route overflow                      329,339               101,060
detailed-route violations after round 0    2,859,880             534,951
setup, func, ss / tt / ff (ns)             -5.936 / +1.663 /     -3.248 / +1.872 /
                                           +3.196                +3.257
TNS, func, ss (ns)                         -2,108                -1,533 (1,128 of
                                                                 24,858 endpoints)
setup, shift, ss / tt / ff (ns)            +0.809 / +7.264 /     +4.445 / +9.114 /
                                           +9.768                +10.820
hold, ss / tt / ff (ns)                    +0.106 / +0.031 /     +0.173 / +0.049 /
                                           +0.000181             -0.001152
scan_out hold in shift (ns)                -2.939                met
port skew at the clk port registers (ns)   0.544                 0.444
clock slew at tt (ps)                      204                   248
pins over the slew limit, ss               20,259                15,437
router's checker markers                   61,737                56,987
shorts between nets (routing check)        725,513               134,322
DRC (kit deck)                             361,614               63,484
LVS shorts between nets                    2,231                 2,996
wires touching the SRAMs' inner met1       205,274               101,714
antennas                                   367 nets              215 nets
static IR drop                             0.834%                0.861%
power (workload)                           n/r                   154.9 mW
=========================================  ====================  ====================

Every check of the function and the logic passed on the routed netlist:
bench 14 of 14, coverage, mutants, equivalence 6 of 6, gate simulation 20
of 20 and the RTL check 7 of 7, with the grid, macros, parasitics, corners,
constraints, exceptions, SDC, power, IR and the goals. The worst setup path
runs inside the sequencer (``step[5]`` to ``pipe_write_dye[1]``), on a route
whose detours the placement estimates did not have. The one hold miss is
the scan hop between the two flops of spare group g196, which stand side by
side with no cell between them; the clock tree's repair left it at the
+0.100 ns margin on placement parasitics, and it reads -1.2 ps at ff once
extracted. The scan-out hold of run r16 is met, and so are the port skew
and the port buffers, whose pending rows therefore go.

3 Own checks
============

Each check ran on the finished database, by make.

==================  ======  ========================================================
Check               Result  Figure
==================  ======  ========================================================
scan shift          pass    8 chains of 1,574 to 1,575 registers
spares              pass    390 complete groups, 3.38% free, every row within 104.1 um
clock report        pass    clk insertion 5.025 to 5.897 ns (mean 5.512), skew 0.872 ns
                            at ss, extracted; SRAM clock pins -0.651 to +0.102 ns
                            against their capture registers
four-state reset    pass    no unknown control output in 41 clk and 28 pclk samples
utilization         pass    50.3% after the tree, at most 70%
==================  ======  ========================================================

The clock report reads 0.872 ns of skew on the extracted route against the
0.297 ns that it read on placement estimates (run r31) and the 0.40 ns of
the specification, section 11.1. Which share of that comes from the clock
nets' detours around the overflow was not separated.

4 Revision B and the hand-off
=============================

Revision B's scripts ran on the finished database (``make eco-change1
eco-change2 eco-count xor-revb`` on two threads). Change 1 took five
spares (a 2:1 mux, two NOR2 and two inverters) and routed 13 nets; change 2
took ten gates and one spare flop. The spare count passed for both, and
revision B's GDS equals revision A's on every layer through licon::

    count_eco_spares: PASS, 5 gates and 0 flops
    count_eco_spares: PASS, 10 gates and 1 flops
    xor_base: PASS, 21 layers through licon compared, none differs

The checkout was then moved to commit d2f749f, which adds revision B's
hand-off and the netlist with supplies and changes no stage before them.
``make revb-signoff`` (eight threads) then judged A with change 1 and
revision B. Both gave SIGNOFF FAIL. Equivalence, the frozen check, bench,
coverage and the rest of the logic passed, and the misses are those of
revision A plus the timing of change 1::

    SIGNOFF FAIL unmix_revb (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: lock, rebuilt, levels, faults
    fail setup/func/ss_100C_1v60: -18.886 ns (at least 0), u_solver.u_sequencer.step[0]$_DFF_PN0_/Q to u_solver.u_sequencer.drop_index[5]$_DFFE_PN0P_/D

The nets that change 1 routed again detour through the overflowing route.
Net ``_063075_`` has 0.6 fF in revision A and 378.6 fF after the change,
and ``eco1_mask_clear`` 565.2 fF over about 400 um between its pins, so
the spare mux that drives it reaches 12.23 ns of slew at ss. On a route
without overflow the same nets would be a few hundred microns long. The
runs were made without ``--record``. One more run of revision B's stage
with ``--record`` (in its patched tree, eight threads, 45 minutes) gave the
same verdict, and its figures were added to runs/signoff.csv under
``unmix_revb``.
The figures of both runs are below.

=========================================  ====================  ====================
Figure                                     A with change 1       revision B
=========================================  ====================  ====================
bench on the patched RTL                   15 of 15              16 of 16
gate simulation of the routed netlist      22 of 22              24 of 24
equivalence to the patched RTL             6 of 6                6 of 6
frozen placement, base layers and pins     6 of 6                6 of 6
setup, func, ss / tt (ns)                  -18.886 / -3.755      -18.886 / -3.755
hold, ff (ns)                              -0.00181              -0.00181
DRC (kit deck)                             63,498                63,507
router's checker markers                   56,985                57,008
LVS shorts between nets                    2,994                 3,000
antennas                                   217 nets              218 nets
=========================================  ====================  ====================

``make handoff`` wrote the GDS, LEF, netlists with and without supplies, the
SDC of each mode, and SPEF and Liberty at ss, tt and ff, one OpenROAD
session a corner, and ``make handoff-revb`` the same views of revision B
with its ECO scripts and patches (both at commit d2f749f). Each session
reported 5,077 unannotated drivers after reading its own SPEF. They are
outputs that drive no wire (the outputs of the free spare gates and their
ties, unused read pins of the macros and unused inverted flop outputs), so
no net of the timing model lacks its parasitics.

5 Not done
==========

The route is not clean, so no figure of timing, DRC, LVS or antennas above
describes the design as it would be built. No ECO stage repaired the last
violations, because the shorts would hide the effect of any repair.
