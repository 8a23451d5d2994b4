# unmix

unmix is the nonnegative spectral unmixing engine of a full-spectrum flow
cytometer's acquisition ASIC. It solves each event's dye abundances from its 48
detector areas by active-set nonnegative least squares against a loaded panel
of up to 40 dyes, with a rank-one Cholesky update for each entering dye and a
Givens downdate for each dropped one. It is one flat sky130hd block with nine
OpenRAM macros, clocked at 75 MHz, with an APB port for its tables and
settings. The specification is doc/plan.rst and doc/interface.rst.

![Placement of run r31 on the frozen outline: the Gram macros west of the solver bay, SP0 with IB and SP1 east of it, projection in the channel east of the bay](runs/r31_placed.png)

The design is **not signed off**, and neither revision has a clean route.
The RTL was frozen at commit 5b063da. It was changed at commit 54f0ee9
(x, the work vector and z in four banks beside the factor lanes, run r15
and review finding L1) and at commits 4e280d4 and 662ce36 (each lane reads
only its own and one partner's factor macro and bank, and the Gram macros
are split by lane pair, reviewed in doc/design_review.rst, sections 8 and
10, runs r28 to r31). The last change of the RTL, at commit d442f2d, is a
comment of the projection unit that follows SP0's move. The flow places the full design on the frozen outline
(3,867 x 1,289 um), and after the clock tree setup is within 0.058 ns and
every SRAM read meets its half cycle (run r31), but global routing still
overflows in the solver's window, where the bay between the macro rows
crosses the centre channel. Run r23 found the cause: the frozen outline is
too small for the solver's wiring. The 391.72 um of rows over the macro
columns beside the bay carry about 1,010 horizontal tracks, and more nets
than that cross the bay's west edge. SP1 turned into the south-east corner
widened the bay and took 28% off the overflow after the tree (run r25),
density 0.60 took another 10% (run r27), and projection moved out of the
bay with its three macros took 9% (run r29), but the factor and Gram order
that the lanes' reads need gave it back (run r31). The remedy is a solver
with about a quarter less wire in the window, or a larger outline. The last
routed layout and the only run of the sign-off command on it (runs r15 and
r16) are of the frozen RTL and the earlier flow. Revision B's patches and
ECO scripts exist and run, but have no signed-off revision A to start from.

## Targets and measured results

The table gives each target of the specification with the latest measured
figure, the run that made it and the commit it was made from. Run r31 is
the flow with the paired lane operands, the Gram macros west of the bay,
SP0 east of it and the factor macros by lane pair, built by make through
the clock tree and the route probe (runs/runs.rst). Every figure before
routing is a placement estimate at ss_100C_1v60.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| event of 12 active dyes, no drop | at most 2,900 cycles | 2,478 | `make ci`, test=workload | 5b063da |
| added cost of one drop (13 active, first dye) | at most 300 cycles | 299 | same | 5b063da |
| sustained event rate | at least 20,000 events/s | 28,344 | same | 5b063da |
| bench runs | all pass | 14 of 14 items, same cycle counts as before the paired operands (revision B's copy: 16 of 16) | `make ci` | a17367e |
| coverage of lines and branches | 90% | 99.2% and 98.8% | `make ci` | 662ce36 |
| mutants caught, all modules and control | 85% and 70% | 96.7% and 95.0% | `make ci` (signoff --only mutants) | 662ce36 |
| cells after synthesis | at most 114,000 (1.5 x 76,000), buffers and ties aside | 99,062 in all (100,463 before the paired operands, 115,278 before the synthesis by module) | r31 | 662ce36 |
| gate simulation, equivalence and RTL check of the new synthesis | pass | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 (431 of 36,256 points by random cycles) on the synthesis and clock-tree netlists; not run on the netlist of the paired operands, since each needs a final database | r20 | 95f83c8 |
| setup, placed, ideal clocks | WNS at least -0.67 ns at this stage, 0 at sign-off | -0.035 ns, TNS -0.09 ns (+0.027 ns in run r27) | r31 | 662ce36 |
| half-cycle SRAM read, farthest bit, placed (estimate) | 0 ns | every macro met, least +0.054 ns (FA3); -0.345 ns with lane 1 on GR0 and FA3, r29 | r31 | 662ce36 |
| setup after the clock tree, propagated clocks | 0 ns | -0.058 ns, TNS -0.07 ns (-0.124 ns in run r27, -0.729 ns in run r29) | r31 | 662ce36 |
| hold at ss and ff after the clock tree, 50 ps | 0 ns | +0.100 ns with 203 hold buffers (228 in run r27, 764 with the stock tree, r20) | r31 | 662ce36 |
| clock skew at ss, placed | 0.40 ns (specification, section 11.1) | 0.297 ns, clk insertion 4.962 to 5.258 ns, mean 5.132 ns against 4.35 ns (clock report on placement estimates; 0.378 ns in run r27) | r31 | 662ce36 |
| port registers against the mean clock arrival | within 0.5 ns | within 0.156 ns | r31 | 662ce36 |
| SRAM clock pins against their capture registers | within 0.15 ns | -0.112 to +0.092 ns (clock report) | r31 | 662ce36 |
| global-route probe after the tree (one round, no pin access) | 0 | 100,498 (91,554 in run r29, 100,298 in run r27, 155,140 before the turned SP1, r21) | r31 | 662ce36 |
| global route of the placement before repair, 30 congestion rounds | 0 | 42,041 (58,275 with one round; 67,594 before the turned SP1, r23) | r25 | db0542f |
| outline | fixed at RTL freeze, 3,867 x 1,289 um | 3,867 x 1,289 um, held by the utilization check | r16 | d5173ee |
| utilization (a figure) | at most 70% after the tree | 47.0% placed, 50.3% after the tree (1,086,908 um2 of cells) | r31 | 662ce36 |
| spare cells | 3% plus revision B's use, every row within 150 um | 411 groups, 3.52%, every row within 126.4 um (check on the clock-tree database) | r31 | 662ce36 |
| scan chains | eight, balanced within 1% | 1,575 to 1,576 registers each with the spare flops, 0.06% | r25 | db0542f |
| global-route overflow, full route | 0 | 329,339 (79.4% usage) after the tree, frozen RTL | r15 | d0e67b2 |
| detailed-route violations after round 1 | 0 | 3,460,435 on the overflowing route | r15 | f305ec3 |
| setup after routing, extracted, func | 0 ns | ss -5.936 ns (TNS -2,108 ns), tt +1.663 ns, ff +3.196 ns | r16 | 7542a7d |
| setup after routing, extracted, shift | 0 ns | ss +0.809 ns, tt +7.264 ns, ff +9.768 ns | r16 | 7542a7d |
| hold after routing, extracted, 50 ps | 0 ns | registers +0.106 (ss), +0.031 (tt), +0.000181 ns (ff); scan_out[0] in shift -2.939 (ss), -1.682 (tt), -1.091 ns (ff) | r16 | 7542a7d |
| static IR drop per rail, fed from the west edge | 3% | 0.834% (15.0 mV), estimate (SRAMs at 5 mW) | r16 | 7542a7d |
| DRC (kit deck) | 0 | 361,614 | r16 | 7542a7d |
| LVS | clean | 2,231 shorts, 205,274 wires touching the SRAMs' inner met1 | r16 | 7542a7d |
| antennas | 0 | 367 nets (worst ratio 477.54 against 400) | r16 | 7542a7d |
| own checks after sign-off | pass | scan shift, spares, clock report, four-state reset and utilization pass | r16 | 7542a7d; utilization d5173ee |
| revision B spare cells | change 1: 20 gates, no flop; change 2: 10 gates, one flop | 5 gates; 10 gates and one flop | B2 | f218230 |
| revision B XOR through licon | clean | clean on 21 layers (on run r16's database) | B2 | f218230 |
| revision B equivalence to its patched RTL | proved | A with change 1 and revision B, 6 of 6 items each, on run r31's clock-tree database (change 1: 5 gates, 13 nets; change 2: 10 gates and one flop, 22 nets) | B5 | 03e22a5 |

The routed and signed-off figures (runs r15 and r16) come from the frozen
RTL and the flow of that time; the present netlist has been taken to the
clock tree and the route probe only (run r31, with the floorplan, spare,
utilization and clock checks on its clock-tree database). The design is flat, so there is no
timing across a hierarchy to judge. Every SRAM figure rests on the macros'
typical-only Liberty view with a 10% derate and is an estimate. The misses
stand in signoff/pending with their figures.

## Closed and open

Closed, at the commit that holds this README:

- Reference model (model/unmix_model.py), bit exact with the RTL, and the
  vector generator (model/gen_cases.py) with its generated cases in
  tests/cases. The model carries revision B's skip rule and sticky cap
  status as options, off for revision A.
- Full RTL at SOLVER_LANES = 4 (rtl/), frozen at commit 5b063da and changed
  since by the vector banks (commit 54f0ee9, specification section 8.3),
  the paired lane operands, with the feedback register only in lanes 0 and
  1 (commit 4e280d4, section 7.10), and the Gram macros split by lane pair
  (commit 662ce36, section 8.2), each reviewed before its RTL
  (doc/design_review.rst, sections 8 and 10).
- Self-checking testbench (tb/unmix_tb.sv), coverage and mutants, in CI,
  and range assertions on the sequencer's indices (runs/own_checks.rst).
- Specification, interface, review tables, integration notes and revision
  B's engineering change (doc/), with the skip rule of revision B settled
  (skip the dropped dye until the next add, specification section 3.7).
- Synthesis by module (run r20), placement on the frozen outline within the
  stage's timing bar, the clock tree designed from the floorplan with
  region trees and cloned gates (runs r18 and r18d), spares and scan
  stitching.
- The turned SP1 in the south-east corner, which widens both halves of the
  solver bay to 720.82 um, with its power grid joined through the ring's
  met3 sides and its review (doc/design_review.rst, section 7; run r25).
- The Gram macros west of the bay, SP0 east of it beside IB and SP1 with
  projection fenced in the channel there, and the factor macros ordered by
  lane pair, each reviewed (doc/design_review.rst, sections 9 and 10; runs
  r29 to r31).
- Constraints by mode (constraints/), the flow from synthesis to finish
  (flow/, Makefile), `make handoff`, `make signoff` with the project's own
  checks, each seen to fail on a bad input (runs/own_checks.rst), the
  floorplan check and CI.
- Revision B: RTL and testbench patches in eco/, applied to copies by
  `make revb-source`, whose bench passes in CI (`make ci-revb`); one ECO
  script for each change (flow/eco_change1.tcl, flow/eco_change2.tcl) that
  finds its spares and nets by query and routes only its nets; the spare
  count and the XOR through licon, each seen to fail on a bad input; the
  frozen check passes on both stages (run B2, runs/revb_eco_trial.rst).

Open, with the figures above; the misses of targets stand in signoff/pending:

- The placement does not route. The probe after the tree gives 100,498,
  70% of the listed overflow at x = 1.0 to 2.5 mm (run r31), and the least
  on the frozen outline was 91,554 (run r29, with setup at -0.729 ns). Run
  r23 showed that the frozen outline is too small for the solver's wiring:
  regions that keep the lanes, banks and reduction on one side of the bay's
  edges raised the overflow 2.4 to 3.3 times, lower densities raised it,
  and 30 congestion rounds leave 67,594 where a 27% larger strip leaves
  3,879 before repair and the tree. Narrower lane inputs (run r28), the
  placer's routability mode (runs r20 and r28) and the macro orders of runs
  r29 to r32 moved the overflow by less than a tenth, and the orders with
  less overflow missed setup after the tree by 0.7 to 1.1 ns (runs r29 and
  r32). A solver with about a
  quarter less wire in the window, or a larger outline, is needed, and
  neither is built.
- No clean detailed route, so no sign-off of the present netlist, no
  hand-off views and no release. The detailed route and `make signoff` from
  a clean checkout wait for a route without overflow.
- Setup after the tree misses by 0.058 ns (run r31; 0.124 ns in run r27).
  No carry-save reduction of the lane products is built, since the lane
  products are no longer the worst paths.
- The clk skew of 0.297 ns meets the specification's 0.40 ns on placement
  estimates only (run r31). The mean insertion is 5.132 ns against 4.35 ns,
  and 2,066 clock pins exceed 150 ps of slew at ss (worst 580 ps at the
  buffer of SP1's port 1 clock, run r31), and 1,042 at tt in run r27, nearly
  all inside the trees that the tool builds from the taps. The lanes' and vectors' clock-gate enable
  register stays a leaf.
- Revision B's sign-off waits for revision A's. Its equivalence is proved
  for both stages on run r31's clock-tree database (run B5), its routing and
  XOR only on run r16's shorted route (run B2).
- SOLVER_LANES = 3 is not complete: no event solves right with three lanes
  (0 of 10 bench runs), because each lane reads only its own and its
  partner's factor macro. Five lanes elaborate, but the floorplan gives no
  budget for their Gram reads on port 1 (specification, section 9.2), and
  the bench assumes the costs of four lanes.
- The projection's second capture stage of the SP0, SP1 and IB reads was
  needed while SP0 stood at the west end. It now only lengthens the
  projection's pipeline by one cycle, which the solve hides.
- The bench ends with `$finish` after a failure, so a simulator's exit
  status does not give its verdict; the project's runners read the
  `BENCH PASS` or `BENCH FAIL` line.
- The factor store has no read-after-write bypass that switches. Of the
  eight mutants that survive the default draw and a second one (seed 2),
  the line search's winner select now fails test=drops, and the other seven
  are shown by no input at the specified clocks, which is argued but not
  proved (run r24).
- In func mode the path from chain 0's lockup latch into the clk registers
  is timed as a pclk to clk path without an exception; sign-off has not
  judged it on a routed layout, nor the port buffers of the placement stage.

## Tools

The project needs, installed on the machine: `signoff` (the project's sign-off
command, which judges every check), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3, GNU make,
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
$PDK_ROOT. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

    make ci               # the test command: bench, coverage and mutants through signoff,
                          # the bench with the sequencer's index assertions (make ci-index),
                          # then synthesis to global placement, signoff --early and the floorplan check,
                          # then the bench of revision B's patched copy (make ci-revb)
    make revb-source      # revision A with change 1, and with both changes, as patched copies
    make revb             # both spare-cell changes on revision A's final database (REVA_FINAL=...)
    make revb-equiv       # both changes without routing on REVA_PLACED, proved against the patched RTL
    make revb-signoff     # sign-off of A with change 1, then of revision B; also part of make signoff
    make place            # synthesis, floorplan, power grid, scan replacement, placement
    make cts              # spares, scan stitching by location, clock tree
    make route-probe      # one-round global route of the clock tree, wire in the solver's window
    make finish           # global and detailed route, fill, final database, netlist and GDS
    make signoff          # the full sign-off command, then the project's own checks
    make handoff          # GDS, LEF, Liberty and SPEF for each corner, netlist and SDC
    THREADS=8 make place  # the thread count is pinned; runs repeat exactly only at a fixed count

`make ci` took 14.7 minutes on four threads with an empty HOME from a clean checkout (commit a17367e). Builds go to
build/unmix (BUILD=...). Every stage saves a database and reruns
only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL |
| tb/ | the testbench and the SRAM simulation models |
| model/ | reference model and vector generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC for the func and shift modes |
| flow/ | one script a stage, settings by stage |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table, run records and layout pictures |
| eco/ | revision B's RTL, testbench and case patches |
