======================================================
Run r48: revision B's changes on the derivative's tree
======================================================

Run r48 applied both changes of revision B to trial C's clock-tree
database of ``unmix_wide`` without routing, and proved each step against
the patched RTL, so that the changes' spares and nets were known to exist
on the derivative before its route ends. It ran ``make LEVEL=unmix_wide
revb-equiv`` at commit b91d506 on four threads, in a build folder of its own
that took trial C's views, netlist and ``cts.odb`` as built (``make -o``),
in 5 minutes.

1 Changes
=========

Both scripts found their spares and nets by query, as on the frozen
outline. Change 1 took five gates and no flop, change 2 one spare flop and
ten gates, each within its budget of the specification's Revision B. The
scripts' own lines for change 1 are::

    eco: eco1_clear           mux2     spare_g202_mux2               82.2 um from its nets
    eco: eco1_retire5         NOR2     spare_g187_nor2_0             50.2 um from its nets
    eco: eco1_retire5_inv     inverter spare_g187_inv_0               3.7 um from its nets
    eco: eco1_retire3         NOR2     spare_g187_nor2_1             14.4 um from its nets
    eco: eco1_retire3_inv     inverter spare_g187_inv_1              10.9 um from its nets
    eco: 12 nets rewired, routing left out

and for change 2 the flop and the farthest gate::

    eco: eco2_sticky          flop     spare_g057_flop_1             83.8 um from its nets
    eco: eco2_wdata           NAND2    spare_g004_nand2_1            81.4 um from its nets
    eco: 25 nets rewired, routing left out

2 Equivalence
=============

The patched RTL of A with change 1 and of revision B synthesized to 99,117
and 99,121 cells. Each rewired database was proved against its own
netlist by the sign-off command's equivalence check, which compares the
functional mode only::

    PASS  equiv        6 of 6 items passed, 33 s
            note: compared only with scan_en = 0, scan_mode = 0

==========================================  ==================  ==================
Figure                                      A with change 1     revision B
==========================================  ==================  ==================
spare gates used                            5                   15 (10 in change 2)
spare flops used                            0                   1
farthest spare from its nets                82.2 um             83.8 um
equivalence, functional mode                6 of 6              6 of 6
==========================================  ==================  ==================

3 Not run
=========

No change was routed, since the derivative had no routed database yet, so
the spare count on routed netlists, the XOR through licon, change 1's
setup and the revision's sign-off stay for the routed database.
