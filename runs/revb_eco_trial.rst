==============================================
Revision B trials: runs B1 and B2
==============================================

Both runs try the revision B scripts before revision A is signed off. The
routing is tried on a copy of run r16's final database, which holds run r15's
route with its shorts, so its DRC figures mean nothing and the runs judge only
which cells and nets a change touched. Run r16's netlist comes from an older
RTL than the checkout (before the vector banks), so equivalence cannot hold
on it. Run B2 therefore also rewires the checkout's clock-tree database
without routing it, and proves that result against the patched RTL.

1 Run B1
========

Run B1 tried change 2 alone, with a gate list of its own that decoded the
STATUS access from the idle bit of the access sequencer. It took 11 spares,
routed 25 nets again in 20 minutes on three threads (12.2 GB), and passed the
spare count, the XOR through licon (21 layers, 213 s) and the frozen check (6
of 6 items, 146 s, 37 nets rerouted by the check's own count). Its change 1
followed the first gate list, with a spare flop, and stopped at its first
query::

    eco: no net u_solver.u_sequencer.do_enter

The strobe of the selection has no net of its own after synthesis. The landed
change 1 (unmix Revision B Engineering Change, section 2) needs no flop and no
``do_enter``, and its change 2 decodes the access from registers alone, so
both scripts were rewritten for run B2.

2 Run B2
========

2.1 Routing on run r16's database
---------------------------------

Change 1 ran on the copy of run r16's database, and change 2 on its result
(``make eco-change1`` with ``ECO_CONE_CHECK=warn``, then ``make eco-change2``,
both with ``REVA_FINAL=build/unmix/r16/final THREADS=2``). In run r16's
netlist ``mask_clear`` shares its register with ``x_shift``, and the change 1
script stops on the loads that lead to the solution vector::

    eco: mask_clear is driven by u_solver.u_sequencer.x_shift$_DFF_PN0_
    eco: _162073_ takes mask_clear into 0 mask and 24 other registers (...)

With ``ECO_CONE_CHECK=warn`` the script went on and moved the two loads that
reach ``mask``. One of them (``_110213_``) also reaches 673 other registers,
so change 1 on this database is not the logic of the changed RTL. It serves
only to try the route. The spares that each change took are below.

==================  =========  ======================  ===========
Gate                Type       Spare                   Distance um
==================  =========  ======================  ===========
eco1_clear          2:1 mux    spare_g191_mux2         15.0
eco1_retire5        NOR2       spare_g191_nor2_0       48.2
eco1_retire5_inv    inverter   spare_g191_inv_0        2.8
eco1_retire3        NOR2       spare_g192_nor2_1       68.5
eco1_retire3_inv    inverter   spare_g192_inv_0        3.6
eco2_sticky         scan flop  spare_g079_flop_1       45.8
eco2_select         NAND2      spare_g072_nand2_0      27.1
eco2_access         NOR2       spare_g065_nor2_0       31.3
eco2_access_inv     inverter   spare_g065_inv_0        8.7
eco2_read           NOR2       spare_g058_nor2_1       52.8
eco2_rdata          2:1 mux    spare_g072_mux2         49.0
eco2_wdata          NAND2      spare_g037_nand2_0      51.7
eco2_clear          NOR2       spare_g051_nor2_0       1.6
eco2_sticky_inv     inverter   spare_g079_inv_1        21.2
eco2_keep           NOR2       spare_g065_nor2_1       3.9
eco2_next           2:1 mux    spare_g212_mux2         52.8
==================  =========  ======================  ===========

The distance is from the centre of the drivers of the gate's inputs. Nearly
all of each run is the detailed router's pin access for the whole design::

    [INFO DRT-0267] cpu time = 00:37:58, elapsed time = 00:19:00, memory = 2575.55 (MB)
    [INFO DRT-0199]   Number of violations = 3455578.
    eco: detailed route 1628 s
    eco_rerouted: 28 nets with changed routing, 12 of them in the change
    eco_rerouted: 16 nets outside the change lost only TAPER marks: clk clk_lanes ...
    eco_rerouted: 0 nets outside the change rerouted:

The results of both changes are below.

==========================  ===============  ===============
Figure                      Change 1         Change 2
==========================  ===============  ===============
Nets routed again           12               25
Other nets rerouted         0                0
Nets with TAPER marks lost  16               0
Detailed route              1628 s           1723 s
Whole script                28 min           30 min
==========================  ===============  ===============

The violation count is that of the whole shorted route, which the ECO holds
to round 0. The 16 nets that lost their TAPER marks are the clock roots and
trunks with a non-default rule, whose points are unchanged. Change 2 starts
from change 1's database, where the marks are already gone. Both scripts ran
on two threads and peaked at 11.4 GB.

2.2 Checks on the routed result
-------------------------------

The checks below ran on the results against the copy of run r16's
database.

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
``make eco-count``, change 1               PASS, 5 gates and 0 flops (budget 20, 0)
``make eco-count``, change 2               PASS, 10 gates and 1 flop (budget 10, 1)
``make xor-revb``                          PASS, 21 layers through licon, 227 s
``make revb-signoff``, frozen of change 1  PASS, 6 of 6 items, 173 s
``make revb-signoff``, frozen of B         PASS, 6 of 6 items, 169 s
=========================================  ===========================================

The frozen check ran through the target with
``REVB_SIGNOFF_FLAGS="--only frozen"``, against the copy of run r16's
database. It found no cell added, removed, resized or moved, and 23 nets
rerouted after change 1 and 49 after both, by its own count.

2.3 Equivalence on the checkout's clock-tree database
-----------------------------------------------------

The checkout's RTL was synthesized with the flow, placed and given its clock
tree in a scratch build, whose synthesis inputs match the checkout. That
clock-tree database predates the fix that names a lockup latch's output net
apart from the latch, and Yosys stopped on it::

    ERROR: Cannot add cell `\scan_lockup_0_87' because a signal with the same name was already created

The one such net was renamed with the suffix ``_q`` in the copy, as the
stitching now does. ``make revb-logic`` then rewired the copy without
routing (5 spares for change 1 and 11 for change 2, 14 and 24 nets), and
``make revb-equiv`` proved both stages against the flat synthesis of their
patched trees, at once, one thread each, with a time-out of 5,400 s::

    PASS  equiv        6 of 6 items passed, 40 s
    registers: 11821 of 11821 registers' next states proved equal to the synthesised netlist
    macros:    529 of 529 macro inputs proved equal to the synthesised netlist

Both stages passed all six items (ports, 165 outputs, 11,821 registers' next
states, clocks and resets, 529 macro inputs), with scan held off. To show
that the proof sees the change, the unchanged clock-tree database was proved
against the synthesis of the change 1 tree. It failed on exactly the
registers that change 1 touches::

    FAIL  equiv        5 of 6 items passed, 81 s
    fail registers: 42 of 11820 registers' next states differ from the synthesised netlist:
        u_solver.u_sequencer.drop_index[3], u_solver.u_sequencer.drop_index[5], u_solver.u_sequencer.mask[0], ...

The patched trees were first synthesized with the flat synthesis of the
time, which had built the clock-tree database, but with ABC's plain delay
script (88,917 and 88,723 cells, 9 minutes each). With its sizing script the
change 1 tree mapped and the revision B tree stopped with ``ABC: node 52832
has no fanout``.

The flow then changed to mapping by module. Both patched trees synthesize
with it unchanged (100,525 and 100,662 cells, 2 minutes), so the plain-script
patch of the trees was dropped. Against those netlists both stages fail,
with 102 registers that differ and 78 undecided::

    FAIL  equiv        5 of 6 items passed, 97 s
    fail registers: 102 of 11824 registers' next states differ from the synthesised netlist:
        u_solver.u_reduce.operand0[0], ...

The unchanged clock-tree database fails against the new synthesis of revision
A's own RTL on the same 180 points (``operand0``, ``operand_r``,
``rsqrt_value`` and ``rsqrt_valid`` of ``u_reduce``, six bits each of
``drop_index``, ``factor_read_dye``, ``gram_row``, ``pipe_write_dye`` and
``result_dye`` of ``u_sequencer``, and 78 undecided ``u_rsqrt`` stages). The
miss therefore comes from the change of synthesis and not from the ECO. The
sequencer's bits all load from ``active[6*read_index_a +: 6]``, whose index
can pass the last dye, so a don't-care that the two scripts resolve
differently is the likely cause. That was not confirmed. The proof must be
repeated on a clock-tree database of the new synthesis.

2.4 Gate simulation
-------------------

The bench of the revision B tree ran on the synthesis of that tree and on the
netlist of revision B's clock-tree result (``signoff --only gatesim``, two
threads, 1,900 s). All 12 runs passed on both netlists, from three random
starts and from all ones, ``skip`` and ``cap_status`` included::

    PASS  gatesim      24 of 24 items passed, 1900 s

The netlist of A with change 1 was not simulated.

2.5 Not run
-----------

Of the sign-off of revision B only the frozen check (section 2.2), the
equivalence of the clock-tree results (section 2.3), their gate simulation
and the bench of the revision B tree (``make ci-revb``, PASS) were run. The
other checks would judge run r15's shorted route, and equivalence cannot
hold on run r16's older netlist. Timing of the changed paths was not
measured, and the scan shift simulation was not repeated, because no chain
changed its order.

3 Run B3
========

Run B3 repeated the equivalence on run r21's clock-tree database, which the
synthesis by module built, with ``make revb-equiv THREADS=2
BUILD=build/r21/unmix``. The rewiring without routing took change 1's five
gates and change 2's ten gates and flop from the spares nearest their nets
(within 61 um), and changed 25 nets for change 2. Both stages are proved
against the synthesis by module of their patched RTL::

    PASS  equiv        6 of 6 items passed, 34 s      (A with change 1)
    PASS  equiv        6 of 6 items passed, 37 s      (revision B)

The failure of run B2 against the synthesis by module therefore came from a
start database of the flat synthesis, not from the scripts. The first try
of B3 stopped because the configuration named build/unmix for the
synthesis and views; the build folder is now a variable of
signoff/unmix_revb.toml that make passes.

4 Run B4
========

Run B4 repeated the equivalence on run r27's clock-tree database, with SP1
turned and density 0.60, by ``make revb-equiv THREADS=4
BUILD=build/s7/SE60 REVA_PLACED=<copy of r27's cts.odb>`` on commit
b05a9e3. The scripts found their spares by query on the new placement:
change 1 took a mux2, two NOR2 and two inverters within 32.6 um of their
nets and rewired 12 nets, and change 2 took the flop, four NOR2, two NAND2,
two mux2 and two inverters within 75.6 um and rewired 25 nets. Both stages are proved against the synthesis
of their patched RTL::

    PASS  equiv        6 of 6 items passed, 31 s      (A with change 1)
    PASS  equiv        6 of 6 items passed, 31 s      (revision B)

The spare count and the XOR need a routed database and were not run.

5 Run B5
========

Run B5 repeated the equivalence on run r31's clock-tree database, with the
paired lane operands and the new macro order, by ``make revb-equiv
THREADS=4`` on commit 03e22a5. Both patches apply to the changed RTL.
Change 1 took a mux2, two NOR2 and two inverters and rewired 13 nets, and
change 2 took the flop, four NOR2, two NAND2, two mux2 and two inverters
and rewired 22 nets. Both stages are proved against the synthesis of their
patched RTL::

    PASS  equiv        6 of 6 items passed, 40 s      (A with change 1)
    PASS  equiv        6 of 6 items passed, 37 s      (revision B)

The spare count and the XOR need a routed database and were not run.
