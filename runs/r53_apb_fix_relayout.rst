=====================================================================
Run r53: the frozen outline laid out again after the APB fix (unmix)
=====================================================================

Commit a13cfd0 changed the RTL once: the APB hold registers
(``u_apb.hold_address``, ``hold_write``, ``hold_wdata``) load only at the
pclk edge that raises the request, so that an APB reset alone cannot change
the address and data of a transfer that the core still takes (unmix Ports
and Registers, section 8.2). Run r53 took ``unmix`` through the whole flow
again for that change. It cloned main at commit a13cfd0 into an empty
folder and ran ``make LEVEL=unmix THREADS=10`` to revision A's GDS and
both changes of revision B on its routed database, beside run r54 (the
derivative, four threads). No stage database of an earlier run was used.
The clone was moved forward to commit 732476b before the sign-off runs;
the commits between change only the bench, the documents, the bench
figures of the sign-off configuration and signoff/pending, none of them an
input of a layout stage.

1 Build
=======

=====================  ==========  ==============================================
Stage                  Ended       Figures
=====================  ==========  ==============================================
synthesis              07:38       99,053 cells as the sign-off command counts
                                   (99,062 in the flow's own report)
placement              08:34       WNS -0.000 ns on placement parasitics;
                                   repair of 6,767 slew and 557 capacitance
                                   misses, 6,468 cells resized, 5,930 buffers
spares and stitching   08:36       390 groups; eight chains of 1,574 to 1,575
                                   registers with one lockup latch
clock tree             09:02       WNS -0.249 ns, TNS -5.938 ns, hold +0.101 ns
                                   with 141 hold buffers (run r37: -0.058 ns,
                                   TNS -0.071 ns, 203 hold buffers)
global route           09:11       overflow 101,058 (run r37: 100,837)
detailed route         10:00       535,147 violations after round 0, in 41.6
                                   minutes (run r37: 527,206)
finish                 10:01       245 nets over the antenna ratio, GDS
=====================  ==========  ==============================================

The stages took 2 h 25 min on ten threads from synthesis to the GDS, with
run r54 on four threads beside them. The tree's setup miss of -0.249 ns on
placement parasitics is worse than run r37's -0.058 ns; the placement
itself met setup, and the miss after the tree was not read further,
because the route's overflow sets the routed timing. The layout picture
is r53_routed.png.

2 Sign-off
==========

The sign-off driver ran revision A's run with ``make signoff-run
SIGNOFF_FLAGS=--record THREADS=11`` (58 minutes), then the own checks
beside revision B's chain (``revb-signoff``, ``eco-count`` and
``xor-revb`` with eleven threads), each run alone. The verdicts::

    SIGNOFF FAIL unmix (not signed off): 20 passed; failed: slack; open: routing, antenna, drc, lvs, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL unmix_revb (not signed off): 21 passed; failed: slack; open: routing, antenna, drc, lvs, clocks, electrical, goals; not applicable: lock, rebuilt, levels, faults, record

and change 1 alone gave the same verdict as revision B. Each FAIL comes
from the slack check alone, and within it from the list of open items:
the hold miss moved from the ff corner of run r37 to a new endpoint at ss
in the func mode, so the row of run r37 had nothing under it, and the new
miss had no row::

    fail hold/func/ss_100C_1v60: -0.069942 ns (at least 0), scan_lockup_0_87/Q to spare_g001_flop_0/SCD; 1 of 24854 endpoints miss, by 0.06994 ns in all
    fail pending/hold/*/ff_n40C_1v95: nothing fails under the pending row unmix:slack:hold/*/ff_n40C_1v95: remove the row

The new miss is the scan link from the lockup latch ``scan_lockup_0_87``,
which closes on the falling edge of pclk, to ``spare_g001_flop_0/SCD`` on
clk. The func mode times it between the two asynchronous clocks, because
no exception covers a scan link across them; it carries data only in the
shift mode, where both clocks come from one source and its hold check
passes (+0.177 ns at ss). The ff hold of run r37's spare hop now passes
(+0.042 ns). signoff/pending carries the new row for both revisions (commit
2d0f475), and every other row of ``unmix`` and ``unmix_revb`` was given
this run's figures (commit 00cf6a2). With that list, ``signoff run
--only slack`` reads the slack check as open on revision A's final
database and on revision B's (SIGNOFF PARTIAL, 0 passed; open: slack), and
revision A's whole run, made again on the same database with ``--record``
on three threads beside run r56 (106 minutes), gave::

    SIGNOFF OPEN unmix (not signed off): 20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

with the same figures as the first run, except the mutant check, whose
prover settled mutant 23 this time (96.7% of all mutants). Revision B's
run, made again in its patched tree on three threads beside run r56 (96
minutes), gave the same figures as its first run and::

    SIGNOFF OPEN unmix_revb (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, rebuilt, levels, faults, record

The run of change 1 alone was not made again.

The figures of both revisions. Timing is on the command's own extraction
of the shorted route.

=========================================  ====================  ====================
Figure                                     Revision A            Revision B
=========================================  ====================  ====================
cells after synthesis                      99,053                99,112
cell area                                  1.067 mm2             1.067 mm2
setup, func, ss (ns)                       -3.911 (TNS -1,567,   -18.795 (TNS -1,859,
                                           1,216 endpoints)      1,258 endpoints)
setup, func, tt / ff (ns)                  +2.130 / +3.550       -3.549 / +3.314
setup, shift, ss / tt / ff (ns)            +5.305 / +9.501 /     +4.398 / +8.978 /
                                           +11.031               +10.761
hold, func, ss / tt / ff (ns)              -0.0699 / +0.093 /    -0.0719 / +0.093 /
                                           +0.042                +0.041
hold, shift, ss / tt / ff (ns)             +0.177 / +0.093 /     +0.178 / +0.093 /
                                           +0.042                +0.041
port skew, clk and pclk at ss (ns)         0.381 and 0.033       0.381 and 0.033
clock skew and mean insertion, ss (ns)     0.719 and 5.102       0.719 and 5.102
clock slew at tt (ps)                      227.3 at 89 pins      227.4 at 89 pins
pins over the slew limit, ss / tt / ff     15,757 / 228 / 2      15,778 / 240 / 14
pins over capacitance, ss / tt / ff        117 / 20 / 12         122 / 24 / 16
router's checker markers                   57,252                57,243
shorts between nets (routing check)        133,780               133,864
DRC (kit deck)                             64,335                64,367
LVS shorts                                 2,907                 2,902
wires touching the SRAMs' inner metal      99,907                99,892
antenna nets                               245                   249
IR drop (estimate)                         0.859%                0.859%
power (estimate)                           154.6 mW              154.6 mW
bench, gatesim, equiv (items)              14/14, 20/20, 6/6     16/16, 24/24, 6/6
coverage lines and branches                99.2%, 98.8%          99.2%, 98.8%
mutants, all and control                   93.3%, 90.0%          96.7%, 90.0%
                                           (96.7% in the second
                                           run)
event cycles, drop cycles (goals)          3,237 and 488         3,237 and 488
=========================================  ====================  ====================

Revision A's worst setup path runs inside the sequencer, from ``k[3]`` to
``busy``, and revision B's from ``step[5]`` into ``drop_index[5]``
through the nets that change 1 routed again (``spare_g215_mux2/X`` drives
470.4 fF at ss against 108 fF, and ``spare_g245_nor2_0/A`` slews 12.5 ns),
which now miss at tt as well (-3.549 ns, one endpoint). The mutant figure
of revision A differs from revision B's by mutant 23 (``stage_upper``
without its reset), which the command's own prover settled in revision
B's runs and not in revision A's; run r55 proves it to change no output.
The goals check fails the two cycle limits (section 4).

3 Own checks and revision B
===========================

Scan shift, spares, the floorplan check, the clock report, the four-state
reset simulation and utilization passed on revision A's final database::

    SCAN SHIFT PASS: 8 chains, 1575/1575/1575/1575/1575/1574/1574/1574 registers
    spares: 390 groups, 2730 gates, 780 flops
    XSTATE PASS: no unknown control output in 41 clk and 28 pclk samples, reset released at 323.0 ns
    UTILIZATION PASS
    FLOORPLAN CHECK PASS

The clock report gives clk insertion 4.951 to 5.707 ns at ss (mean 5.357
ns) and 0.755 ns of skew, and the SRAM clock pins -0.494 to +0.110 ns
against their capture registers (FA3 clk1 the earliest), against -0.089
to +0.173 ns after the tree on placement estimates.

Change 1 took 5 gates and no flop and routed 13 nets, and change 2 took 10
gates and one flop and routed 23 nets::

    count_eco_spares: PASS, 5 gates and 0 flops
    count_eco_spares: PASS, 10 gates and 1 flops

The XOR of revision B's GDS against revision A's compared 21 layers
through licon and found no difference::

    xor_base: PASS, 21 layers through licon compared, none differs

4 The cycle limits
==================

The bench figures in the goals check are those of the workload run at
commit 732476b. The longest event that ends with 12 active dyes and no
drop takes 3,237 cycles (three dependent rejections at 12 active dyes),
against 2,900, and the largest cost of a drop over 2,900 is 488 cycles (a
two-drop event of 3,875 cycles that reaches 14 active dyes), against 300.
Both stand in signoff/pending with their causes; the sustained rate is
28,344 events/s against 20,000.

5 What this run does not cover
==============================

The route keeps the overflow of every route of the frozen outline, so none
of the routed figures describes the design as it would be built. The
derivative was rebuilt from the same commit only through its clock tree
in run r54. ``make handoff`` and the release bars (``--release``) were not
run on this build.
