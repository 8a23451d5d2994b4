=========================
unmix Release Notes 1.0
=========================

1 Release
=========

Release 1.0 of unmix is commit 7c37ac7. It was built by run r37 with one
``make signoff`` from a clean checkout, which built revision A from the RTL
to the GDS, applied both metal-only changes of revision B to revision A's
routed database, ran the sign-off command on both revisions and ran every
check of the project's own. ``make handoff handoff-revb`` then built the
views of both revisions. Neither revision is signed off.

2 Status
========

The verdicts of run r37 are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - Sign-off run
     - Release bars (``--release``)
     - Signed off
   * - A
     - SIGNOFF OPEN, 21 checks passed
     - SIGNOFF FAIL, 22 checks passed
     - no
   * - B
     - SIGNOFF FAIL, 22 checks passed
     - SIGNOFF FAIL, 23 checks passed
     - no

The release bars fail every open item, so both release verdicts are FAIL
with the same seven checks failed (routing, antenna, drc, lvs, slack,
clocks and electrical). The run record check passed in both, with every
main figure within 2% of the committed record. Every check of the
function and the logic passed on both revisions: the
bench on the RTL, coverage, mutants, gate simulation of the synthesized and
routed netlists, equivalence of the routed netlist with the synthesized one
and the RTL check. Revision B's routed netlists are proved equivalent to
its patched RTL, for change 1 alone and for both changes, and its frozen
check finds no change of placement, base layers, clock tree, pins or
outline. The XOR of revision B against revision A is clean on all 21 layers
through licon.

Revision B's run gave FAIL, where revision A's gave OPEN, because the
patched trees in which it runs held no copy of the list of open items.
Later commits give the trees that list, and change no stage that builds
the layout.

3 Open items
============

Each open item is listed below with its figure from run r37. The list of
open items in the sign-off configuration gives the causes and the attempts.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision A
     - Revision B
   * - global-route overflow
     - 100,837
     - revision A's route
   * - detailed-route violations after round 0
     - 527,206
     - revision A's route
   * - setup, func, ss_100C_1v60
     - -3.544 ns, 1,095 endpoints
     - -10.057 ns, 1,135 endpoints
   * - hold, ff_n40C_1v95, one spare scan hop
     - -0.004427 ns
     - -0.004074 ns
   * - clock slew at tt_025C_1v80
     - 281.5 ps at 157 pins
     - 281.6 ps at 157 pins
   * - clock skew and mean insertion at ss
     - 0.834 ns and 5.481 ns
     - 0.794 ns and 5.221 ns (the command's figures)
   * - SRAM clock pins against their capture registers
     - -0.651 to +0.084 ns
     - not measured
   * - pins over the slew limit, ss
     - 15,429
     - 15,489
   * - pins over the capacitance limit, ss
     - 127
     - 133
   * - DRC, kit deck
     - 66,551
     - 66,576
   * - LVS shorts
     - 3,054
     - 3,051
   * - wires touching the SRAMs' inner metal
     - 104,319
     - 104,319
   * - antenna nets
     - 212
     - 213
   * - SOLVER_LANES = 3
     - no event solves right
     - same RTL
   * - cycles of an event that ends with 12 active dyes, three dependent
       rejections, no drop
     - 3,237 against 2,900
     - same RTL
   * - cycles of an event that ends with 12 active dyes after two drops
     - 3,875 against 3,500
     - same RTL
   * - APB reset alone while the bus carries another slave's transfer
     - a cut transfer can be performed with the bus's address and data
       (fixed after the release, specification section 2.4)
     - same RTL

The figures after routing describe a route that overflows, so they are not
those of the block as it would be built. The remedy of the overflow is a
solver with much less wire in its window together with room west of the
solver bay, or a larger outline than the frozen one.

4 Met targets
=============

The shortest event that ends with 12 active dyes takes 2,478 cycles against
2,900 with no drop and 3,150 cycles against 3,200 with one, and the sustained
workload runs 28,344 events/s.
Port skew is 0.385 ns for ``clk`` and 0.024 ns for ``pclk`` at ss. Static
IR drop is 0.861% of each rail and the workload's power 154.9 mW, both
estimates. The spares take 3.38% of the cell area in 390 groups within
104.1 um of every row, change 1 uses 5 gates and no flop, and change 2 uses
10 gates and one flop. The eight scan chains hold 1,574 to 1,575 registers
and shift clean.

5 Known limits
==============

The macros have a typical view only, so every SRAM figure is an estimate.
In run r37, revision A's sign-off run and the run of change 1 alone were
made again by hand on the same databases after the machine ran out of
memory with three runs at once. Change 1 alone gave SIGNOFF FAIL with
revision B's misses, and passed its bench, gate simulation, equivalence
and frozen checks. The flow now runs revision B's two runs one after the
other.
