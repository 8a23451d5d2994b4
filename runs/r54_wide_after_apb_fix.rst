=====================================================================
Run r54: the derivative rebuilt from the APB fix, stopped in routing
=====================================================================

Run r54 rebuilt ``unmix_wide`` from a clean checkout of commit a13cfd0,
whose RTL loads the APB hold registers only at the edge that raises the
request, with ``make LEVEL=unmix_wide`` on four threads beside run r53.
The netlist has 99,062 cells after synthesis, nine more than before the
fix.

1 Figures
=========

Placement and the clock tree repeat those of runs r40 and r41 closely, as
the table below shows. Both figures are on placement parasitics at
ss_100C_1v60.

==========================  ===================  ====================
Stage                       Runs r40 and r41     Run r54
==========================  ===================  ====================
placed, setup WNS           +0.045 ns, TNS 0     +0.045 ns, TNS 0
after the tree, setup WNS   +0.023 ns, TNS 0     +0.043 ns, TNS 0
after the tree, hold        +0.100 ns, 188       +0.100 ns, 190
                            hold buffers         hold buffers
spare groups                510                  510, 4.53% of cells
==========================  ===================  ====================

Synthesis took 2 minutes and placement with the tree 82 minutes on four
threads, beside run r53 on ten.

2 Stopped
=========

The global route was started at 09:11. Its pin access took 11 minutes, and
after 55 minutes the router was in its second set of ten congestion rounds
of the 24 that run r45 needed, so the stage would not have ended within the
session. It was stopped to give its threads to run r53's sign-off, and no
global or detailed route, sign-off or revision B of the changed RTL exists
for the derivative. The derivative's routed figures therefore remain those
of run r45, built from the RTL before the fix. Run r56 routed this run's
clock-tree database later (r56_wide_routed_after_apb_fix.rst).
