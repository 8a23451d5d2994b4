# unmix

unmix is the nonnegative spectral unmixing engine of a full-spectrum flow
cytometer's acquisition ASIC. It solves each event's dye abundances from its 48
detector areas by active-set nonnegative least squares against a loaded panel
of up to 40 dyes, with a rank-one Cholesky update for each entering dye and a
Givens downdate for each dropped one. It is one flat sky130hd block with nine
OpenRAM macros, clocked at 75 MHz, with an APB port for its tables and
settings. The specification is doc/plan.rst and doc/interface.rst.

![Routed layout of run r37, the release build, on the frozen outline: the Gram and factor macros in two rows, the solver bay between GR1 and SP0 and between FA2 and FA1, SP1 turned in the south-east corner](runs/r37_routed.png)

Release 1.0 is commit 7c37ac7, built by run r37 with one `make signoff`
from a clean checkout, and **neither revision is signed off**. Revision A
gave SIGNOFF OPEN: every check of the function and the logic passed, and
every check that fails stands in signoff/pending. Revision B gave SIGNOFF
FAIL with revision A's misses and the setup of the nets that change 1
routed again, all listed in signoff/pending, because its patched trees did
not yet read that file (fixed at commit 059a704). `signoff run --release` gave
SIGNOFF FAIL for both, since the release bars fail every open item. The misses are those of a route with 100,837 global-route
overflow and 527,206 detailed-route violations, mostly shorts. The overflow
lies in the solver's window, where the bay between the macro rows crosses
the centre channel, and no arrangement of the frozen outline has removed
it over runs r21 to r35. A probe with a quarter of the window's wire
deleted still overflows by 41,540, and with 70% deleted by 17,886, in the
channel west of the bay (run r36), while the macro nets alone route with
10 overflow after 30 rounds (run r38). The remedy is a solver with much
less wire in the window together with room west of the bay, or a larger
outline, which the specification fixes. Revision B's changes ran on
revision A's routed database within their spare budgets, its GDS equals
revision A's through licon, and its routed netlists are proved equivalent
to the patched RTL.

The RTL was frozen at commit 5b063da. It was changed at commit 54f0ee9
(x, the work vector and z in four banks beside the factor lanes, run r15
and review finding L1) and at commits 4e280d4 and 662ce36 (each lane reads
only its own and one partner's factor macro and bank, and the Gram macros
are split by lane pair, reviewed in doc/design_review.rst, sections 8 and
10, runs r28 to r31). The last change of the RTL, at commit d442f2d, is a
comment of the projection unit. The figures of both revisions below come
from run r37 at commit 7c37ac7.

The derivative `unmix_wide` (specification, section 15) is the same RTL and
netlist on a 4,830.92 x 1,610.24 um outline, sized by the rule of 45% with
the macros counted, and it is not signed off. Three outlines (trials A, C
and G of runs r40, r41 and r44) and a fourth placement (trial I, run r47)
kept global-route overflow, so the best, trial C, was routed with its
overflow in run r45 at commit b91d506: 10,028 overflow after 235 of the
router's rounds and 6,971 detailed-route violations after eleven rounds,
still falling. Its column below comes from run r45's sign-off run (commit
c95e108) on that route without the timing ECO stage, which is off for the derivative
since run r49: the nets that it repaired, laid again through the overflow,
left 1,306,926 detailed-route violations after round 0. The rest comes from
runs r40, r41 and r44 for the stages before. The command gave
SIGNOFF FAIL (22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical)
before its misses were listed, and SIGNOFF OPEN (23 passed; open: the same
seven) with each miss in signoff/pending (run r52, commit b1cb5b2), which
is not a sign-off. The setup, hold, clock and electrical misses come from
detours round the overflow. Revision B's two changes ran on that route
within their spare budgets (run r50, from commit e6783fd): its GDS equals
revision A's through licon on 21 layers, its routed netlists are proved
equivalent to the
patched RTL, the hand-off views of both revisions build, and its sign-off
gave SIGNOFF FAIL with revision A's misses, where change 1's own paths miss
setup by 3.565 ns at ss, and SIGNOFF OPEN once
its misses were listed (run r52). The flow commits after 7c37ac7 change no stage
of the frozen level's layout up to the route, and add the derivative's
settings, the timing ECO stage (off for both levels, run r49), the checks by
level and the run records.

## Targets and measured results

The table gives each target of the specification with its figure from run
r37, the derivative's from run r45 (placed and tree figures from runs
r40 and r41) and its revision B's from run r50. Placement and clock-tree
figures are placement estimates at ss_100C_1v60, and routed figures the
sign-off command's extraction of the shorted route.

| target | limit | revision A | revision B | unmix_wide, trial C routed (run r45) | unmix_wide_revb on run r45's route (run r50) |
|---|---|---|---| ---| ---|
| event of 12 active dyes, no drop | at most 2,900 cycles | 2,478 | 2,478 | same RTL | as revision B |
| added cost of one drop (13 active, first dye) | at most 300 cycles | 299 | 299 | same RTL | as revision B |
| sustained event rate | at least 20,000 events/s | 28,344 | 28,344 | same RTL | as revision B |
| bench runs (items) | all pass | 14 of 14 | 16 of 16 | 14 of 14 | 16 of 16 |
| coverage of lines and branches | 90% | 99.2% and 98.8% | 99.2% and 98.8% | same RTL | as revision B |
| mutants caught, all modules and control | 85% and 70% | 96.7% and 95.0% | 96.7% and 95.0% | same RTL | as revision B |
| cells after synthesis | at most 114,000 (1.5 x 76,000), buffers and ties aside | 99,053 | 99,112 | 99,053 (same netlist) | 99,112 |
| gate simulation, equivalence and RTL check of the routed netlist | pass | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | gatesim 24 of 24, equiv 6 of 6 (change 1 alone 6 of 6), rtl 7 of 7 | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | gatesim 24 of 24, equiv 6 of 6 (change 1 alone 6 of 6), rtl 7 of 7 |
| setup, placed, ideal clocks | WNS at least -0.67 ns at this stage | -0.035 ns, TNS -0.09 ns | same database | +0.045 ns, TNS 0 (run r40) | revision A's database |
| half-cycle SRAM read, farthest bit, placed (estimate) | 0 ns | every macro met, least +0.054 ns (FA3) | same database | every macro met, least +0.062 ns (FA3) | revision A's database |
| setup after the clock tree, propagated clocks | 0 ns | -0.058 ns, TNS -0.07 ns | same database | +0.023 ns, TNS 0 (run r41) | revision A's database |
| hold after the clock tree, 50 ps | 0 ns | +0.100 ns with 203 hold buffers | same database | +0.100 ns with 188 hold buffers | revision A's database |
| global-route overflow | 0 | 100,837 | revision A's route | 10,028 after 235 rounds | revision A's route |
| detailed-route violations | 0 | 527,206 after round 0 | revision A's route | 6,971 after round 10 | 7,825 after round 0 of each change's route (7,706 after change 1) |
| setup after routing, func | 0 ns | ss -3.544 ns (TNS -1,509 ns, 1,095 endpoints), tt +1.871 ns, ff +3.229 ns | ss -10.057 ns (1,135 endpoints), tt +0.841 ns, ff +3.229 ns | ss -4.908 ns (TNS -1,487 ns, 930 endpoints), tt and ff met | ss -4.908 ns (930 endpoints), change 1's own paths -3.565 ns; tt and ff met |
| setup after routing, shift | 0 ns | ss +4.911 ns, tt +9.301 ns, ff +10.921 ns | ss +4.350 ns, tt +9.025 ns, ff +10.759 ns | met at ss, tt and ff | met at ss, tt and ff |
| hold after routing, both modes, 50 ps | 0 ns | ss +0.169 ns, tt +0.052 ns, ff -0.004427 ns on one scan hop between two spare flops | ss +0.169 ns, tt +0.053 ns, ff -0.004074 ns, the same hop | ss -0.886 ns, tt -0.530 ns, ff -0.349 ns (598 endpoints at ff), from the routed clock skew | ss -0.888 ns, tt -0.530 ns, ff -0.349 ns |
| port skew at the port registers | 0.5 ns clk, 0.6 ns pclk | 0.385 ns and 0.024 ns at ss | 0.385 ns and 0.024 ns | 1.706 ns clk at ss | 1.705 ns clk at ss |
| clock skew at ss | 0.40 ns (specification, section 11.1) | 0.834 ns extracted (0.297 ns placed, run r31) | 0.794 ns as the command reads it | 3.239 ns extracted (0.390 ns placed) | revision A's tree |
| clk insertion at ss | 4.35 ns | mean 5.481 ns extracted (5.132 ns placed) | mean 5.221 ns at the port registers | mean 7.316 ns extracted (6.092 ns placed), against 5.40 ns | revision A's tree |
| SRAM clock pins against their capture registers | within 0.15 ns | -0.651 to +0.084 ns extracted | not measured | -1.458 to +1.618 ns extracted | not measured |
| clock slew at tt | 150 ps | 281.5 ps at 157 of 12,598 clock pins | 281.6 ps at 157 pins | 464.5 ps at 251 of 12,838 pins (1,639 clock-tree pins over at tt, 3,142 at ss) | 464.5 ps at 251 of 12,838 pins |
| electrical slew and capacitance | Liberty and SDC limits | 15,429 pins over the slew limit and 127 over capacitance at ss | 15,489 and 133 | 9,687 pins over the slew limit and 248 over capacitance at ss | 9,709 pins over the slew limit and 253 over capacitance at ss |
| static IR drop per rail, fed from the west edge | 3% | 0.861% (15.5 mV), estimate (SRAMs at 5 mW) | 0.861% | 0.75% of VPWR, 0.72% of VGND, estimate | passes, revision A's grid |
| power of the sustained workload | a figure | 154.9 mW, estimate | 154.9 mW | 158 mW, estimate | 158 mW, estimate |
| DRC (kit deck) | 0 | 66,551 (m1.2 26,942, m2.2 17,711, m1.7 8,981 and 23 more rules) | 66,576 | 2,463 (m1.2 1,773, m2.2 467, m1.7 66, m3.2 52 and 9 more rules) | 2,491 |
| LVS | clean | 3,054 shorts, 104,319 wires touching the SRAMs' inner metal | 3,051 shorts, the same wires | 250 shorts, 7,710 wires touching a 512x32 SRAM's inner met1 | 265 shorts, the same 7,710 wires |
| antennas | 0 | 212 nets | 213 nets | 208 nets | 213 nets |
| outline | fixed at RTL freeze, 3,867 x 1,289 um | 3,867 x 1,289 um | unchanged (frozen check 6 of 6) | 4,830.92 x 1,610.24 um, 7.779 mm2 (window 7.6 to 8.8 mm2 until routed) | unchanged (frozen check 6 of 6) |
| utilization (a figure) | at most 70% after the tree | 47.0% placed, 50.3% final | unchanged | 23.2% final (47.3% with the macros counted) | unchanged |
| spare cells | 3% plus revision B's use, every row within 150 um | 390 groups, 3.38%, every row within 104.1 um | change 1: 5 gates, no flop; change 2: 10 gates, one flop | 510 groups, 4.18%, every row point within 126.4 um | change 1: 5 gates, no flop; change 2: 10 gates, one flop |
| scan chains | eight, balanced within 1% | 1,574 to 1,575 registers, shift simulation passes | the spare flop of change 2 keeps its chain place | eight chains of 1,604 to 1,605 registers, shift simulation passes | the spare flop of change 2 keeps its chain place |
| own checks after sign-off | pass | scan shift, spares, clock report, four-state reset and utilization pass | spare count passes for both changes | scan shift, spares, floorplan, clock report, four-state reset and utilization pass | spare count passes for both changes |
| XOR of revision B against A through licon | clean | | clean on 21 layers | see revision B on the derivative | clean on 21 layers |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN | SIGNOFF FAIL | SIGNOFF OPEN (23 passed; open routing, antenna, drc, lvs, slack, clocks, electrical; run r52), on the route without the timing ECO | SIGNOFF OPEN (23 passed; open routing, antenna, drc, lvs, slack, clocks, electrical; run r52) |
| release verdict (`--release`) | SIGNOFF PASS | SIGNOFF FAIL (22 passed, record within 2%) | SIGNOFF FAIL (23 passed, record within 2%) | SIGNOFF FAIL (23 passed, the record among them; run r52, on run r45's route, not a release build) | not run |

Every SRAM figure rests on the macros' typical-only Liberty view with a 10%
derate and is an estimate. The design is flat, so there is no timing across
a hierarchy to judge. The misses stand in signoff/pending with their
figures and causes, and runs/r37_release.rst gives the run.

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
- Specification, interface, review tables, integration notes, revision
  B's engineering change and the release notes (doc/), with the skip rule
  of revision B settled (skip the dropped dye until the next add,
  specification section 3.7).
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
- Release 1.0: one `make signoff` from a clean checkout built both
  revisions to GDS, ran the sign-off command on both and every own check,
  and `make handoff handoff-revb` built the views of both revisions (run
  r37). The flow repeats from a clean checkout: placement and the clock
  tree gave the figures of run r31 exactly.
- A failing bench run exits with status 1 in Verilator and vvp, and
  `make ci` fails on it (run r39). The scan shift simulation fails on
  vvp's exit status as well.
- The derivative `unmix_wide` on a larger outline (specification, section
  15, reviewed in doc/design_review.rst, section 11) builds from the same
  scripts with `LEVEL=unmix_wide`, its settings in
  flow/levels/unmix_wide.tcl, into build/unmix_wide. CI places it and
  judges `unmix` on its synthesized netlist.
- Revision B on the derivative: both changes applied to trial C's
  clock-tree database without routing, within their spare budgets (5
  gates; one flop and 10 gates), each proved equivalent to the patched RTL
  (run r48). They have not run on the routed database.
- Revision B: RTL and testbench patches in eco/, applied to copies by
  `make revb-source`, whose bench passes in CI (`make ci-revb`); one ECO
  script for each change (flow/eco_change1.tcl, flow/eco_change2.tcl) that
  finds its spares and nets by query and routes only its nets; the spare
  count and the XOR through licon, each seen to fail on a bad input, pass
  on run r37's databases.

Open, with the figures above; the misses of targets stand in signoff/pending:

- The placement does not route, so no figure after routing describes the
  design as it would be built. The global route overflows by 100,837 and
  the detailed route leaves 527,206 violations (run r37); three more rounds
  of the router took run r33's 534,951 only to 431,331. Run r23 showed that
  the frozen outline is too small for the solver's wiring, and every change
  of the netlist, the floorplan and the placement since run r27 left the
  probe after the tree between 91,554 and 119,639 (runs r27 to r35).
  Deleting a quarter of the window's wire leaves 41,540 (run r36), so a
  solver with much less wire and room west of the bay, or a larger outline,
  is needed, and none is built.
- The flow routes globally with one congestion round, which leaves nets
  across the macros; their wires touch the SRAMs' inner met1 at 104,319
  places in the layout (run r38). More rounds remain to be tried on the
  next route.
- Setup misses by 3.544 ns on the shorted route at ss, and by 0.058 ns after
  the tree on placement parasitics. No ECO stage repairs the routed
  database, because the shorts would hide any repair.
- Hold misses by 4.4 ps at ff on the scan hop between the two flops of
  spare group g196, which stand side by side with no cell between them.
- The clock misses its skew, insertion, SRAM pin and slew targets on the
  routed layout (0.834 ns, 5.481 ns, -0.651 ns and 281.5 ps). The share of
  the clock nets' detours round the overflow was not separated.
- Change 1 of revision B misses setup by 10.057 ns at ss on the routed
  database, because its rerouted nets detour through the overflow
  (`spare_g215_mux2/X` drives 496.4 fF). Its own sign-off run in
  `make signoff` was stopped for memory and made again by hand on the same
  databases after the build (SIGNOFF FAIL with revision B's misses; bench
  15 of 15, gatesim 22 of 22, equiv and frozen 6 of 6, DRC 66,572).
- The derivative `unmix_wide` does not route clean. Trial C's global
  route kept 10,028 overflow after 235 of the router's rounds, at the east
  edge of the FA2 and GR1 column, where the centre channel's horizontal
  demand is 1.138 times its capacity (runs r44 and r45). The outline grown
  by that ratio (trial G) kept 58,088 after 30 rounds against trial C's
  19,917, because its timing-driven placement split the reduction 2 mm
  apart and drew lanes 1 and 3 west (setup -1.039 ns after the tree). A
  lower global density, routability-driven placement, padding on the
  solver's cells (run r40), legalizer padding on the grown outline (trial
  H) and a region holding the lanes, reduction, vectors and sequencer over
  the bay (trial I, run r47, -8.484 ns placed, its trial buffers kept out
  of the bay) each placed worse. Trial C was routed with its overflow (run
  r45): 6,971 detailed-route violations after eleven rounds, 250 LVS
  shorts, 7,710 places where a wire touches a 512x32 SRAM's inner met1
  (nets that the overflowing global route guides across FA1, FA2 and
  Gram1 beside the bay, so that the detailed router leaves 1,428 shorts
  and spacing violations against their obstruction, run r49), 208
  antenna nets, setup -4.908 ns at ss, hold -0.886 ns and clk skew 3.239
  ns, because the clock and signal nets detour round the overflow.
- Revision B of the derivative (run r50) misses what revision A misses on
  run r45's route, and change 1's rerouted paths into the sequencer's
  drop index miss setup by 3.565 and 3.37 ns at ss, against 1.66 and 2.19
  ns in revision A: the change's spare gates add about 0.9 ns to paths
  that already detour round the overflow. Change 2's paths meet setup
  (+2.42 ns). Its rows stand under `unmix_wide_revb` in signoff/pending.
  Release 1.1 (one `make signoff` of every level from a clean checkout,
  then `--release`) has not been run.
- The derivative's clock tree misses its targets on placement parasitics:
  insertion 6.092 ns against 5.40 ns, skew 0.390 ns against 0.36 ns, one
  SRAM clock pin at +0.165 ns, and 2,556 clock-tree pins over 150 ps at ss
  (1,376 at tt), at the inputs of leaf buffers that the tree builder
  drives to its buffer's own slew limit (run r41). Giving the builder
  buffers every 100 um and a cluster diameter of 50 um made the tree worse
  (setup -0.662 ns, 475 delay buffers ahead of the taps against 233, run
  r44). Every tree net is already driven by clkbuf_16, which meets 150 ps
  at ss only up to about 0.067 pF, and the builder's level nets carry up
  to 1,049 um of wire; the spare flops' leaves are slow because the spare
  groups stand where no other register is (run r46). Splitting the region
  trees' slow nets into buffered groups left 423 pins over at ss but raised
  the skew to 0.974 ns and setup to -0.948 ns, so it is not kept. Holding
  the builder's characterization to 150 ps left 2,218 pins over at ss, the
  worst at 0.616 ns, and an SRAM clock pin at +0.329 ns (run r51), so the
  clock slew has no fix yet.
- A rebuild of `unmix` from a clean checkout of commit bd093c8 on fourteen
  threads gave run r37's placement exactly (-0.035 ns, TNS -0.092 ns) and
  the same spares and chains, but the clock-tree stage gave -0.039 ns (TNS
  -0.053 ns) with 202 hold buffers against run r37's -0.058 ns with 203.
  The tree stage's script is unchanged since release 1.0, and the cause was
  not found.
- The timing ECO stage on the routed database does not serve an
  overflowing route. On run r45's route it resized 1,481 cells and added
  210 buffers for 1,886 slew and 121 capacitance misses and 214 hold
  buffers, but the detailed router stopped on stored wires that it reads
  back as diagonal (DRT-1010: 1,631 nets hold points with a wire
  extension). With those nets cleared as well, its round 0 laid the 6,504
  nets again through the overflow and left 1,306,926 violations against
  the route's 6,971, so it was stopped and is off for the derivative (run
  r49). It runs on no level's route now, and hold, slew and capacitance
  stay open with run r45's figures.
- SOLVER_LANES = 3 is not complete: no event solves right with three lanes
  (0 of 10 bench runs), because each lane reads only its own and its
  partner's factor macro. Five lanes elaborate, but the floorplan gives no
  budget for their Gram reads on port 1 (specification, section 9.2), and
  the bench assumes the costs of four lanes.
- The projection's second capture stage of the SP0, SP1 and IB reads was
  needed while SP0 stood at the west end. It now only lengthens the
  projection's pipeline by one cycle, which the solve hides.
- The factor store has no read-after-write bypass that switches. Of the
  eight mutants that survive the default draw and a second one (seed 2),
  the line search's winner select now fails test=drops. Of the other
  seven, mutants 91, 18 and 101 (run r39) and 5, 12 and 104 (run r43) are
  proved by `make mutant-proofs` to change no output. Mutant 5's proof rests
  on a floor of the rotation operand that `scripts/rotation_floor.py`
  computes on the reference model's arithmetic, not on the RTL's datapath.
  Mutant 10, the APB start guard, is not equivalent. The bench's pclk
  jitter makes its guard act, and the mutant then ends a transfer one pclk
  cycle sooner within the wait states that the interface allows, so no test
  at the specified clocks can fail it (run r43). The APB hold registers
  changed the draw, which leaves mutants 5, 100 (work_write, 101 before)
  and 110, and mutant 23 in runs where the command's own prover does not
  settle it. Mutants 23 (stage_upper without its reset) and 110 (x cleared
  at every step of the z phase) are proved to change no output as well (run
  r55). The sign-off command's mutant check still lists the survivors, since
  it takes no outside proof.

## Tools

The project needs, installed on the machine: `signoff` (the project's sign-off
command, which judges every check), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3, GNU make,
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
$PDK_ROOT. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

    make ci               # the test command: bench, coverage and mutants through signoff,
                          # the bench with the sequencer's index assertions (make ci-index)
                          # and the bench of revision B's patched copy (make ci-revb), beside
                          # unmix_wide to global placement with signoff --early and the
                          # floorplan check and signoff --early on unmix's netlist
    make mutant-proofs    # formal proofs that eight surviving mutants change nothing
    LEVEL=unmix_wide make place   # any target for the derivative, in build/unmix_wide
    make revb-source      # revision A with change 1, and with both changes, as patched copies
    make revb             # both spare-cell changes on revision A's final database (REVA_FINAL=...)
    make revb-equiv       # both changes without routing on REVA_PLACED, proved against the patched RTL
    make revb-signoff     # sign-off of A with change 1, then of revision B; also part of make signoff
    make place            # synthesis, floorplan, power grid, scan replacement, placement
    make cts              # spares, scan stitching by location, clock tree
    make route-probe      # one-round global route of the clock tree, wire in the solver's window
    make finish           # global and detailed route, timing ECO, fill, final database, netlist and GDS
    make signoff          # every level (LEVELS=...) to GDS with both changes, then the sign-off
                          # command on both revisions and every own check, one level at a time
    make handoff          # GDS, LEF, Liberty and SPEF for each corner, netlists and SDC
    make handoff-revb     # the same views of revision B, with its ECO scripts and patches
    THREADS=8 make place  # the thread count is pinned; runs repeat exactly only at a fixed count

`make ci` took 9.1 minutes on four threads with an empty HOME from a clean checkout of commit 99c3413, beside a sign-off run, the levels' flow beside the function checks (25.4 minutes in sequence at commit d19a611). Builds go to
build/LEVEL (BUILD=...). Every stage saves a database and reruns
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
