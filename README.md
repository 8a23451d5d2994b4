# unmix

unmix is the nonnegative spectral unmixing engine of a full-spectrum flow
cytometer's acquisition ASIC. It solves each event's dye abundances from its 48
detector areas by active-set nonnegative least squares against a loaded panel
of up to 40 dyes, with a rank-one Cholesky update for each entering dye and a
Givens downdate for each dropped one. It is one flat sky130hd block with nine
OpenRAM macros, clocked at 75 MHz, with an APB port for its tables and
settings. The specification is doc/plan.rst and doc/interface.rst.

![Routed layout of run r33 on the frozen outline: the Gram and factor macros in two rows, the solver bay between GR1 and SP0 and between FA2 and FA1, SP1 turned in the south-east corner](runs/r33_routed.png)

The design is **not signed off**, and no release is made. Run r33 routed
the present netlist with its global-route overflow on the flow of commit
3efe831 and ran the sign-off command on it, which gave SIGNOFF FAIL. Every
check of the function and the logic passed on the routed netlist, and the
misses are those of a route with 101,060 global-route overflow and 534,951
detailed-route violations, mostly shorts. The overflow lies in the
solver's window, where the bay between the macro rows crosses the centre
channel, and no arrangement of the frozen outline has removed it: the
probe after the tree stayed between 91,554 and 104,166 over runs r27 to
r32, and the best floorplan trial since took 14% off at global placement
(run r34) but rose to 119,639 after the tree (run r35). A probe with a
quarter of the window's wire deleted still overflows by 41,540, and with
70% deleted by 17,886, in the channel west of the bay and at the macros'
pin edges (run r36). The remedy is a solver with much less wire in the
window together with room west of the bay and at the macro pins, or a
larger outline, which the specification fixes. Revision B's changes ran on run
r33's database within their spare budgets, its GDS equals revision A's
through licon, and its routed netlist is proved equivalent to the patched
RTL, but its sign-off also fails, with revision A's misses and the timing
of the nets that change 1 routed again through the overflow.

The RTL was frozen at commit 5b063da. It was changed at commit 54f0ee9
(x, the work vector and z in four banks beside the factor lanes, run r15
and review finding L1) and at commits 4e280d4 and 662ce36 (each lane reads
only its own and one partner's factor macro and bank, and the Gram macros
are split by lane pair, reviewed in doc/design_review.rst, sections 8 and
10, runs r28 to r31). The last change of the RTL, at commit d442f2d, is a
comment of the projection unit. The figures below come from the commits
named in the table. The routed figures are run r33's, on the netlist of
commit 662ce36 and the flow of commit 3efe831.

## Targets and measured results

The table gives each target of the specification with the latest measured
figure, the run that made it and the commit it was made from. Placement and
clock-tree figures are from run r31 (placement estimates at ss_100C_1v60),
and routed figures from run r33 (the sign-off command's extraction of the
shorted route).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| event of 12 active dyes, no drop | at most 2,900 cycles | 2,478 | r33 sign-off (bench) | 3efe831 |
| added cost of one drop (13 active, first dye) | at most 300 cycles | 299 | same | 3efe831 |
| sustained event rate | at least 20,000 events/s | 28,344 | same | 3efe831 |
| bench runs | all pass | 14 of 14 (revision B's copy in CI: 16 of 16) | r33 | 3efe831 |
| coverage of lines and branches | 90% | 99.2% and 98.8% | r33 | 3efe831 |
| mutants caught, all modules and control | 85% and 70% | 96.7% and 95.0% | r33 | 3efe831 |
| cells after synthesis | at most 114,000 (1.5 x 76,000), buffers and ties aside | 99,053 as the sign-off command counts them (99,062 in the flow's report) | r33 | 3efe831 |
| gate simulation, equivalence and RTL check of the routed netlist | pass | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | r33 | 3efe831 |
| setup, placed, ideal clocks | WNS at least -0.67 ns at this stage | -0.035 ns, TNS -0.09 ns | r31 | 662ce36 |
| half-cycle SRAM read, farthest bit, placed (estimate) | 0 ns | every macro met, least +0.054 ns (FA3) | r31 | 662ce36 |
| setup after the clock tree, propagated clocks | 0 ns | -0.058 ns, TNS -0.07 ns | r31 | 662ce36 |
| hold at ss and ff after the clock tree, 50 ps | 0 ns | +0.100 ns with 203 hold buffers | r31 | 662ce36 |
| global-route overflow | 0 | 101,060 in the global route (100,498 at the probe after the tree, r31) | r33 | 3efe831 |
| detailed-route violations | 0 | 534,951 after round 0, 431,331 after three more rounds | r33 | 3efe831 |
| setup after routing, func | 0 ns | ss -3.248 ns (TNS -1,533 ns, 1,128 endpoints), tt +1.872 ns, ff +3.257 ns | r33 | 3efe831 |
| setup after routing, shift | 0 ns | ss +4.445 ns, tt +9.114 ns, ff +10.820 ns | r33 | 3efe831 |
| hold after routing, both modes, 50 ps | 0 ns | ss +0.173 ns, tt +0.049 ns, ff -0.001152 ns on one scan hop between two spare flops | r33 | 3efe831 |
| port skew at the port registers | 0.5 ns clk, 0.6 ns pclk | 0.444 ns and 0.024 ns at ss | r33 | 3efe831 |
| clock skew at ss | 0.40 ns (specification, section 11.1) | 0.872 ns extracted on the shorted route (0.297 ns placed, r31) | r33 | 3efe831 |
| clk insertion at ss | 4.35 ns | mean 5.512 ns extracted (5.132 ns placed, r31) | r33 | 3efe831 |
| SRAM clock pins against their capture registers | within 0.15 ns | -0.651 to +0.102 ns extracted (-0.112 to +0.092 ns placed, r31) | r33 | 3efe831 |
| clock slew at tt | 150 ps | 248 ps at 148 of 12,598 clock pins | r33 | 3efe831 |
| electrical slew and capacitance | Liberty and SDC limits | 15,437 pins over the slew limit and 119 over capacitance at ss | r33 | 3efe831 |
| static IR drop per rail, fed from the west edge | 3% | 0.861% (15.5 mV), estimate (SRAMs at 5 mW) | r33 | 3efe831 |
| power of the sustained workload | a figure | 154.9 mW, estimate | r33 | 3efe831 |
| DRC (kit deck) | 0 | 63,484 (m1.2 25,113, m2.2 18,621, m3.2 8,813 and 23 more rules) | r33 | 3efe831 |
| LVS | clean | 2,996 shorts, 101,714 wires touching the SRAMs' inner metal | r33 | 3efe831 |
| antennas | 0 | 215 nets | r33 | 3efe831 |
| outline | fixed at RTL freeze, 3,867 x 1,289 um | 3,867 x 1,289 um | r33 | 3efe831 |
| utilization (a figure) | at most 70% after the tree | 47.0% placed, 50.3% after the tree | r31 | 662ce36 |
| spare cells | 3% plus revision B's use, every row within 150 um | 390 groups, 3.38%, every row within 104.1 um | r33 | 3efe831 |
| scan chains | eight, balanced within 1% | 1,574 to 1,575 registers, shift simulation passes | r33 | 3efe831 |
| own checks after sign-off | pass | scan shift, spares, clock report, four-state reset and utilization pass | r33 | 3efe831 |
| revision B spare cells | change 1: 20 gates, no flop; change 2: 10 gates, one flop | 5 gates; 10 gates and one flop | r33 | 3efe831 |
| revision B XOR through licon | clean | clean on 21 layers | r33 | 3efe831 |
| revision B equivalence to its patched RTL | proved | A with change 1 and revision B, 6 of 6 items each, on run r33's routed databases (and on run r31's clock-tree database, B5) | r33 | d2f749f |
| revision B sign-off | SIGNOFF PASS | SIGNOFF FAIL for A with change 1 and for revision B: revision A's misses, and setup -18.886 ns at ss on nets that change 1 routed again through the overflow; bench 16 of 16, gatesim 24 of 24, equiv and frozen 6 of 6 | r33 | d2f749f |

Every SRAM figure rests on the macros' typical-only Liberty view with a 10%
derate and is an estimate. The design is flat, so there is no timing across
a hierarchy to judge. The misses stand in signoff/pending with their
figures and causes.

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
- The turned SP1 in the south-east corner, the Gram macros west of the
  bay, SP0 east of it beside IB and SP1 with projection fenced in the
  channel there, and the factor macros ordered by lane pair, each reviewed
  (doc/design_review.rst, sections 7, 9 and 10; runs r25 and r29 to r31).
- Constraints by mode (constraints/), the flow from synthesis to finish
  (flow/, Makefile), `make signoff` with the project's own checks, each
  seen to fail on a bad input (runs/own_checks.rst), the floorplan check
  and CI.
- The whole flow to a routed GDS of the present netlist, the sign-off
  command on it, the project's own checks and the hand-off views of both
  revisions (`make handoff` and `make handoff-revb`), all built in run r33.
- Revision B: RTL and testbench patches in eco/, applied to copies by
  `make revb-source`, whose bench passes in CI (`make ci-revb`); one ECO
  script for each change (flow/eco_change1.tcl, flow/eco_change2.tcl) that
  finds its spares and nets by query and routes only its nets; the spare
  count and the XOR through licon, each seen to fail on a bad input, pass
  on run r33's database.

Open, with the figures above; the misses of targets stand in signoff/pending:

- The placement does not route, so no figure after routing describes the
  design as it would be built. The global route overflows by 101,060 and
  the detailed route leaves 534,951 violations, which three more rounds of
  the router took only to 431,331 (run r33). Run r23 showed that the frozen
  outline is too small for the solver's wiring, and every change of the
  netlist, the floorplan and the placement since run r27 left the probe
  after the tree between 91,554 and 119,639 (runs r27 to r35). Deleting a quarter of the window's
  wire leaves 41,540 (run r36), so a solver with much less wire, room west
  of the bay and pin access at the macro edges, or a larger outline, is
  needed, and none is built.
- Setup misses by 3.248 ns on the shorted route at ss (run r33), and by
  0.058 ns after the tree on placement parasitics (run r31). No ECO stage
  repairs the routed database, because the shorts would hide any repair.
- Hold misses by 1.2 ps at ff on the scan hop between the two flops of
  spare group g196, which stand side by side with no cell between them.
- The clock misses its skew, insertion, SRAM pin and slew targets on the
  routed layout (0.872 ns, 5.512 ns, -0.651 ns and 248 ps). The share of
  the clock nets' detours round the overflow was not separated.
- Release 1.0 is not made: `make signoff` has not been run from a clean
  checkout, and run r33 reused run r31's stage databases up to placement
  by their content stamps. `signoff run --release` was not run, since both
  verdicts are already SIGNOFF FAIL.
- Change 1 of revision B misses setup by 18.886 ns at ss on the routed
  database, because its rerouted nets detour through the overflow
  (`_063075_` has 0.6 fF in revision A and 378.6 fF after the change).
  Revision B's sign-off runs in patched trees without a runs/ folder, so
  its record check finds no rows there; revision B's figures of run r33
  stand in runs/signoff.csv under `unmix_revb`.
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
    make handoff          # GDS, LEF, Liberty and SPEF for each corner, netlists and SDC
    make handoff-revb     # the same views of revision B, with its ECO scripts and patches
    THREADS=8 make place  # the thread count is pinned; runs repeat exactly only at a fixed count

`make ci` took 15.0 minutes on four threads with an empty HOME from a clean checkout (commit 74547be). Builds go to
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
