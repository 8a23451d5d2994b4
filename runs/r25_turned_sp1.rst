=====================================================
Run r25: the turned SP1 and the wider solver bay
=====================================================

Run r25 asked which change of the macro rows, within the frozen outline,
takes the most of the solver's wiring off the macro columns beside the bay
(run r23). Every trial starts from run r21's synthesis (netlist mapped by
module, commit 20d6460), rebuilds the floorplan, power grid and scan stages
in a build folder of its own, and is placed globally and legalized by
``scripts/placement_trial.tcl`` with an entry of ``runs/r25_trials.tcl``
(no repair, no clock tree), then probed by ``scripts/route_probe.tcl``
with one congestion round, or with 30 (``ROUNDS=30``). These figures compare
the trials with run r23's B0 only. The chosen floorplan was then taken by
make through placement, spares, stitching and the clock tree (eight
threads) and probed on four threads.

1 Trials
========

The trials are listed below. NB moves FA2 and FA3 east by 276 um so that
the north half of the bay is 750 um wide while the south half stays at
454 um. SE turns SP1 by a quarter (R270) into the south-east corner, which
shortens the south row by 266.56 um and widens both halves of the bay to
720.82 um. SO is SE with the north row left where it was.

=====  ===========================================  ========  ======  ======  =========
Trial  Floorplan and placement                      Overflow  Usage   HPWL m  30 rounds
=====  ===========================================  ========  ======  ======  =========
B0     frozen floorplan, density 0.70 (run r23)     88,425    52.49%  4.400   67,594
NB     north bay widened by 276 um                  68,003    51.96%  4.320   48,976
P1     NB, projection boxed east of GR1             71,409    51.59%  4.329
P2     P1, SP0 capture registers boxed over SP0     77,510    52.61%  4.386
SE     SP1 turned, bay 720.82 um                    58,275    50.30%  4.224   42,041
SE60   SE, density 0.60                             53,792    54.02%
SE55   SE, density 0.55                             62,503    57.22%
SO     SP1 turned, north row unchanged              87,724    52.21%
LB     SE, the four lanes boxed in the bay          274,826   78.02%
=====  ===========================================  ========  ======  ======  =========

Only a bay that is wider at both halves helped. Widening the south half alone
(SO) left the overflow where it was, because the lanes and banks crowd the
north half and the crossing of the centre channel. Boxing projection east of
the window raised the overflow again, as in run r22, although the box now
stands in the channel beside a wider bay, and boxing the lanes in the wider
bay raised it 4.7 times, as the unit regions of run r23 did. SE took 34% off the one-round figure
and 38% off the figure after 30 rounds. It also shortened the signal wire by
4%, because the lanes, banks and sequencer lie closer together in the bay.

2 The turned SP1
================

SP1 stands at (3,430.02, 39.66) um, 416.54 um wide and 683.10 um high. Its
port 0 faces west to the channel beside IB and to the centre channel, and
its address and control face north. Its top edge with the halo is at
732.76 um, so the centre channel narrows to a neck of 42.10 um over it, and
the east end beside FA3 is 253.30 um wide for the output unit and the
result pins. The floorplan's own lines::

    floorplan: solver bay 720.82 um wide after GR0 FA1
    floorplan: GR1 u_solver.u_gram_store.u_gram1.u_macro MX at ( 2187.14   39.66) top  456.20
    floorplan: SP1 u_projection.u_spectra1.u_macro    R270 at ( 3430.02   39.66) top  456.20
    floorplan: FA3 u_solver.u_factor_store.u_factor3.u_macro MX at ( 2910.24  784.86) top 1201.40

The macro's ring has upright met4 sides in its own view, so when turned
they run along the met5 straps and the grid's first build left SP1 without
a supply::

    [WARNING PSM-0039] Unconnected instance u_projection.u_spectra1.u_macro/vccd1 at location (3638.290um, 381.210um).
    [ERROR PSM-0069] Check connectivity failed on VPWR.

A second macro grid for turned macros joins the ring's met3 sides, now
upright, to the met5 straps by stacked vias, and the check passed::

    [INFO PSM-0040] All shapes on net VPWR are connected.
    [INFO PSM-0040] All shapes on net VGND are connected.

``place_macro`` checks the unturned outline against the core
(MPL-0034), so the floorplan script places a turned macro through the
database.

3 Flow to the clock tree
========================

The landed settings with the turned SP1 were taken through the placement,
spare, stitch and clock-tree stages of commit db0542f by make. The figures are
listed below against run r21 (the same netlist on the frozen floorplan) and
run r18d (run r21 with the third clock tree, which SE also uses). Setup is at
ss_100C_1v60 on placement parasitics.

==========================================  ===================  ===================
Figure                                      r21 and r18d         r25
==========================================  ===================  ===================
setup, placed, ideal clocks                 -0.092 ns, TNS -0.1  +0.022 ns, TNS 0
placement stage's congestion estimate       106,032              72,437
utilization after placement                 47.5%                47.1%
setup after the tree                        -0.707 ns, TNS -5.7  -0.307 ns, TNS -1.7
hold after the tree                         +0.100 ns            +0.100 ns
clk skew at ss (clock report)               0.401 ns             0.332 ns
clk insertion, mean                         4.894 ns             5.122 ns
route probe after the tree, one round       157,067              110,926
probe's signal HPWL                         5.316 m (r21)        5.048 m
cell area after the tree                    1.094 mm2            1.088 mm2
==========================================  ===================  ===================

Every half-cycle read stays positive on the placed layout (estimates on the
typical model)::

    macro farthest         um  slack_ns  worst      slack_ns  capture
    FA0  dout1[6]     1076.8     0.454  dout1[12]     0.089  u_solver.lanes[2].u_lane.operand_b[6]$_DFF_P_/D
    FA3  dout1[23]    2505.5     0.221  dout1[3]      0.051  u_solver.lanes[1].u_lane.operand_b[23]$_DFF_P_/D
    GR1  dout0[31]    2170.6     0.325  dout0[27]     0.054  u_solver.lanes[1].u_lane.operand_a[23]$_DFF_P_/D
    SP1  dout0[30]    1676.2     1.222  dout0[25]     1.073  u_projection.upper_data[30]$_DFFE_PP_/D

The worst path after the tree is no longer a lane product into the
reduction but the sequencer's work index into the reduction's
reciprocal square root operand::

    Startpoint: u_solver.u_sequencer.work_index[4]$_DFFE_PN0P_
    Endpoint: u_solver.u_reduce.rsqrt_value[1]$_DFFE_PP_
                                        -0.307   slack (VIOLATED)

The probe's layers after the tree are met1 67.95% (overflow 43,911), met2
56.65% (23,280), met3 66.53% (33,528) and met4 41.62% (10,207), and 86.8%
of the listed overflow still lies in x = 1.0 to 2.5 mm, now at the bay's
west half and the channel west of it, where three of the four lanes stand.

The same flow was run once more with the placement density at 0.60 in a
scratch copy of the settings, because trial SE60 had the lowest one-round
figure. Setup after the tree came to -0.069 ns (TNS -0.07) and the probe to
100,282 (9.6% below r25), with every half-cycle read positive (least FA2
+0.064 ns), but the clk skew rose to 0.613 ns at ss against the
specification's 0.40 ns. The tap of the vectors gate's own region ended at
5.282 ns against 4.80 to 5.00 ns for the others::

    cts: trim 2 taps 4.766 to 5.023 ns
    cts: 2526 port registers within 0.510 ns of the mean, 0.435 ns after 31 moves
    cts: trim 3 tap clk_vectors              input 3.344 ns, registers 5.282 ns
    cts: trim 3 taps 4.799 to 5.282 ns

The register moves after the second trim loaded that tree, and the final
trim only delays early taps, so it could not bring the others up to it. The
density stays at 0.70 until the tree's final trim holds that tap.

4 Diagnosis and fix
===================

The bay's width was the floorplan's lever on the cut, and the turned SP1 is
the only move of the macro rows that widens both of its halves within the
outline. The turn is taken into the flow (flow/settings.tcl,
flow/floorplan.tcl, flow/pdn.tcl), the floorplan check holds SP1 to R270,
and the specification's sections 9 and 11 follow it. The change was
reviewed as section 7 of unmix Design Review. The overflow is still
110,926 after the tree, so no detailed route is started, and the remedy
named by run r23, a solver with less wire across the bay's edges, stays
open.

5 Not checked
=============

- The trials were not repaired or clock-tree built. A 30-round probe of the
  clock-tree database (four threads) was stopped after 60 minutes in its
  fourth set of 30 rounds, having taken the non-default rules off the clock
  nets, so, as for the larger strips of run r23, it is not shown to converge.
- The flow run built its floorplan and grid with the trial's scripts, which
  gave the turn by environment. A rebuild from commit db0542f placed every
  macro at the same point and connected both supply nets.
- The stacked vias of SP1's grid have not been through the kit's DRC deck,
  and no LVS was run.
- On the clock-tree database the floorplan check passed (49.4% with the
  channels free), the spare check passed (390 groups, 3.44%, every row point
  within 104.1 um) and the utilization check passed at 50.4% once it counted
  the tree's gate clones as clock cells (runs/own_checks.rst). The early
  sign-off and the scan shift simulation were not run on it, only in CI on
  the checkout's global placement (early).
