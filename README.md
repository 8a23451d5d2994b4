# unmix

unmix is the nonnegative spectral unmixing engine of a full-spectrum flow
cytometer's acquisition ASIC. It solves each event's dye abundances from its 48
detector areas by active-set nonnegative least squares against a loaded panel
of up to 40 dyes, with a rank-one Cholesky update for each entering dye and a
Givens downdate for each dropped one. It is one flat sky130hd block with nine
OpenRAM macros, clocked at 75 MHz, with an APB port for its tables and
settings. The specification is doc/plan.rst and doc/interface.rst.

![Routed layout of run r53 on the frozen outline, after the APB fix: the Gram and factor macros in two rows, the solver bay between GR1 and SP0 and between FA2 and FA1, SP1 turned in the south-east corner](runs/r53_routed.png)

**Neither revision is signed off.** The RTL was last changed at commit
a13cfd0: the APB hold registers now load only at the pclk edge that raises
the request, so that an APB reset alone cannot change the address or data
of a transfer that the core still takes (unmix Ports and Registers,
section 8.2; the bench's apb_reset run sweeps the reset across the
crossing of eight kinds of transfer and fails 28 of its 516 cases on the
RTL before the fix). Run r53 rebuilt `unmix` from a clean checkout of that
commit to GDS, applied both changes of revision B to its routed database
and ran the sign-off command on each. Both gave SIGNOFF FAIL, each from
the slack check alone: the hold miss had moved from run r37's scan hop at
ff to a scan link at ss in the func mode, timed across the asynchronous
clocks, and signoff/pending still held the old row. With the list
corrected (commit 00cf6a2), revision A's whole run made again on the same
database gave SIGNOFF OPEN (20 passed; open: routing, antenna, drc, lvs,
slack, clocks, electrical, goals), and revision B's run made again gave
SIGNOFF OPEN (21 passed; open: the same eight). Every check that fails
stands in signoff/pending; OPEN is not a sign-off.

The misses are those of a route with 101,058 global-route overflow and
535,147 detailed-route violations after round 0, mostly shorts. The
overflow lies in the solver's window, where the bay between the macro
rows crosses the centre channel, and no arrangement of the frozen outline
has removed it over runs r21 to r35. A probe with a quarter of the
window's wire deleted still overflows by 41,540, and with 70% deleted by
17,886, in the channel west of the bay (run r36), while the macro nets
alone route with 10 overflow after 30 rounds (run r38). The remedy is a
solver with much less wire in the window together with room west of the
bay, or a larger outline, which the specification fixes. Revision B's
changes ran on revision A's routed database within their spare budgets,
its GDS equals revision A's through licon, and its routed netlists are
proved equivalent to the patched RTL.

Two cycle limits of the requirements are missed, and the bench's figures
now measure them where they miss. An event that ends with 12 active dyes
and no drop takes up to 3,237 cycles against 2,900, when it meets three
dependent rejections at 12 active dyes, and a drop costs up to 488 cycles
against 300, in a two-drop event of 3,875 cycles that reaches 14 active
dyes. The design follows the step costs of the specification (section
7.3) exactly; the budget of sections 7.5 and 7.6 had left out the
gradient and rejection of each dependent rejection and the gradient and
add that bring the dye that a drop removes. The sustained rate, 28,344
events/s against 20,000, is met. Both misses stand in signoff/pending.

The GDS breaks rules that the sign-off command does not see, because its
antenna check reads the database and its DRC keeps the kit's SRAMs as
black boxes. Two own checks read the GDS as streamed, the macros' own
layouts included, and stand in for those parts (`make gds-antenna`, `make
gds-drc`; rows `unmix_gds_antenna` and `unmix_gds_drc` in signoff/pending,
whose reasons start with 'tool:'). On run r58, a rebuild of `unmix` from a
clean checkout of commit 561fb35, 81 nets break the side-area antenna ratio
on the GDS (the command's check, on the same route: 234 nets), 33 of them
on metal that the route's shorts join across nets; 33 via and via3 cuts
that the route drops on the macros' own cuts inside their obstruction, and
66 via3 cuts of the power grid on the turned SP1's ring corners, are not
rectangles (rules via.1a and via3.1). None is mended: the first two follow
from the overflowing route, and the grid's needs a change of the grid stage
and a full rebuild (runs/r58_gds_checks.rst).

The RTL was frozen at commit 5b063da. It was changed at commit 54f0ee9
(x, the work vector and z in four banks beside the factor lanes, run r15
and review finding L1), at commits 4e280d4 and 662ce36 (each lane reads
only its own and one partner's factor macro and bank, and the Gram macros
are split by lane pair, reviewed in doc/design_review.rst, sections 8 and
10, runs r28 to r31) and at commit a13cfd0 (the APB hold registers). The
figures of both revisions below come from run r53: its build at commit
a13cfd0 and its sign-off runs at commit 732476b, whose later commits
change only the bench, the documents and signoff/pending. Release 1.0 is
commit 7c37ac7 (run r37), before the APB fix.

The derivative `unmix_wide` (specification, section 15) is the same RTL and
netlist on a 4,830.92 x 1,610.24 um outline, sized by the rule of 45% with
the macros counted, and it is not signed off either. Three outlines
(trials A, C and G of runs r40, r41 and r44) and a fourth placement (trial
I, run r47) kept global-route overflow, so the best, trial C, is routed
with its overflow. Run r54 built it from commit a13cfd0 through its clock
tree (setup +0.043 ns and hold +0.100 ns on placement parasitics), and run
r56 routed and finished it: 10,499 overflow after 217 of the router's
rounds and 6,797 detailed-route violations after eleven rounds, still
falling, without the timing ECO stage, which is off for the derivative
since run r49 (the nets that it repaired, laid again through the
overflow, left 1,306,926 detailed-route violations after round 0). Run
r57 ran the sign-off command on that route at commit a442bd3 and gave
SIGNOFF OPEN (20 passed; open: routing, antenna, drc, lvs, slack, clocks,
electrical, goals), with each miss in signoff/pending, which is not a
sign-off. The setup, hold, clock and electrical misses come from detours
round the overflow. In the same run revision B's two changes ran on that
route within their spare budgets: its GDS equals revision A's through
licon on 21 layers, its routed netlists are proved equivalent to the
patched RTL, the hand-off views of both revisions build, and the sign-off
runs of A with change 1 and of revision B gave SIGNOFF OPEN (21 passed;
open: the same eight), where change 1's own path into the sequencer's
drop index misses setup by 5.750 ns at ss (2.559 ns in revision A).

## Targets and measured results

The table gives each target of the specification with its figure from run
r53, and the derivative's from runs r56 and r57 (placed and tree figures
from run r54, with runs r40 and r41 where named). Placement and clock-tree
figures are placement estimates at ss_100C_1v60, and routed figures the
sign-off command's extraction of the shorted route.

| target | limit | revision A (run r53) | revision B (run r53) | unmix_wide, trial C routed (runs r56 and r57) | unmix_wide_revb on run r56's route (run r57) |
|---|---|---|---| ---| ---|
| an event that ends with 12 active dyes and no drop, dependent rejections included | at most 2,900 cycles | **missed**: 3,237, three dependent rejections at 12 active dyes (2,478 without one) | 3,237 | as revision A | as revision B |
| an event that ends with 12 active dyes after D drops | at most 2,900 + 300 D cycles | **missed**: 488 a drop, (3,875 - 2,900) / 2 for two drops that reach 14 active dyes; one drop takes 3,150 against 3,200 | 488 a drop | as revision A | as revision B |
| sustained event rate | at least 20,000 events/s | 28,344 | 28,344 | as revision A | as revision B |
| bench runs (items) | all pass | 14 of 14 | 16 of 16 | 14 of 14 | 16 of 16 |
| coverage of lines and branches | 90% | 99.2% and 98.8% | 99.2% and 98.8% | as revision A | as revision B |
| mutants caught, all modules and control | 85% and 70% | 96.7% and 90.0% (93.3% in the first run, where the command's prover did not settle mutant 23) | 96.7% and 90.0% | as revision A | as revision B |
| cells after synthesis | at most 114,000 (1.5 x 76,000), buffers and ties aside | 99,053 | 99,112 | 99,053 (same netlist) | 99,112 |
| gate simulation, equivalence and RTL check of the routed netlist | pass | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | gatesim 24 of 24, equiv 6 of 6 (change 1 alone 6 of 6), rtl 7 of 7 | gatesim 20 of 20, equiv 6 of 6, rtl 7 of 7 | gatesim 24 of 24, equiv 6 of 6 (change 1 alone 6 of 6), rtl 7 of 7 |
| setup, placed, ideal clocks | WNS at least -0.67 ns at this stage | -0.000 ns, TNS -0.000 ns | same database | +0.045 ns, TNS 0 (run r54) | revision A's database |
| half-cycle SRAM read, farthest bit, placed (estimate) | 0 ns | every macro met, least +0.056 ns (FA3) | same database | every macro met, least +0.062 ns (FA3; run r40, on the RTL before the APB fix) | revision A's database |
| setup after the clock tree, propagated clocks | 0 ns | **missed**: -0.249 ns, TNS -5.94 ns | same database | +0.043 ns, TNS 0 (run r54) | revision A's database |
| hold after the clock tree, 50 ps | 0 ns | +0.101 ns with 141 hold buffers | same database | +0.100 ns with 190 hold buffers (run r54) | revision A's database |
| global-route overflow | 0 | 101,058 | revision A's route | 10,499 after 217 rounds (run r56) | revision A's route |
| detailed-route violations | 0 | 535,147 after round 0 | revision A's route | 6,797 after round 10 (run r56) | 7,680 after round 0 of each change's route (7,638 after change 1) |
| setup after routing, func | 0 ns | ss -3.911 ns (TNS -1,567 ns, 1,216 endpoints), tt +2.130 ns, ff +3.550 ns | ss -18.795 ns (1,258 endpoints), tt -3.549 ns (1 endpoint), ff +3.314 ns | ss -6.318 ns (TNS -1,669 ns, 959 endpoints), tt +2.632 ns, ff +3.843 ns | ss -6.314 ns (962 endpoints), change 1's own path into drop_index[5] -5.750 ns (revision A -2.559 ns); tt +2.631 ns, ff +3.842 ns |
| setup after routing, shift | 0 ns | ss +5.305 ns, tt +9.501 ns, ff +11.031 ns | ss +4.398 ns, tt +8.978 ns, ff +10.761 ns | ss +5.136 ns, tt +9.323 ns, ff +10.900 ns | ss +2.639 ns, tt +8.092 ns, ff +10.201 ns |
| hold after routing, both modes, 50 ps | 0 ns | func ss -0.0699 ns on one scan link from a pclk lockup latch to a spare flop on clk, timed across the asynchronous clocks; func tt +0.093 ns, ff +0.042 ns; shift ss +0.177 ns | func ss -0.0719 ns on the same link, tt +0.093 ns, ff +0.041 ns | func ss -1.176 ns on the scan link from a pclk lockup latch to a spare flop on clk, timed across the asynchronous clocks; tt -0.564 ns, ff -0.373 ns (559 endpoints at ff) and shift ss -0.919 ns on scan hops, from the routed clock skew; output hold -0.209 ns at ss | func ss -1.175 ns, tt -0.564 ns, ff -0.373 ns, shift ss -0.919 ns |
| port skew at the port registers | 0.5 ns clk, 0.6 ns pclk | 0.381 ns and 0.033 ns at ss | 0.381 ns and 0.033 ns | 1.414 ns clk at ss (pclk 0.065 ns) | 1.414 ns clk at ss |
| clock skew at ss | 0.40 ns (specification, section 11.1) | 0.755 ns extracted, 0.719 ns as the command reads it (0.297 ns placed, run r31) | 0.719 ns as the command reads it | 2.977 ns extracted (clock report, run r56), 2.835 ns as the command reads it (0.390 ns placed, run r41) | 2.835 ns as the command reads it |
| clk insertion at ss | 4.35 ns | mean 5.357 ns extracted (5.132 ns placed, run r31) | mean 5.102 ns at the port registers | mean 7.425 ns extracted (6.008 to 8.985 ns, run r56; 6.092 ns placed, run r41), against 5.40 ns | revision A's tree |
| SRAM clock pins against their capture registers | within 0.15 ns | -0.494 to +0.110 ns extracted (-0.089 to +0.173 ns after the tree, placed) | not measured | -1.544 to +1.086 ns extracted (run r56) | not measured |
| clock slew at tt | 150 ps | 227.3 ps at 89 of 12,598 clock pins | 227.4 ps at 89 pins | 314.9 ps at 206 of 12,838 pins (1,498 clk pins over at tt and 2,780 at ss in run r56's clock report) | 314.9 ps at 206 of 12,838 pins |
| electrical slew and capacitance | Liberty and SDC limits | 15,757 pins over the slew limit and 117 over capacitance at ss | 15,778 and 122 | 8,748 pins over the slew limit and 249 over capacitance at ss | 8,798 pins over the slew limit and 252 over capacitance at ss |
| static IR drop per rail, fed from the west edge | 3% | 0.859% (15.5 mV), estimate (SRAMs at 5 mW) | 0.859% | 0.754% of VPWR, 0.725% of VGND, estimate | 0.754% and 0.725%, revision A's grid |
| power of the sustained workload | a figure | 154.6 mW, estimate | 154.6 mW | 157.9 mW, estimate | 157.9 mW, estimate |
| DRC (kit deck) | 0 | 64,335 (m1.2 26,507, m2.2 17,163, m3.2 8,946, m1.7 7,725 and 23 more rules) | 64,367 | 2,731 (m1.2 1,722, m2.2 737, m1.7 95, m3.2 75 and 12 more rules) | 2,771 |
| LVS | clean | 2,907 shorts, 99,907 wires touching the SRAMs' inner metal | 2,902 shorts, 99,892 wires | 220 shorts, 8,150 wires touching a 512x32 SRAM's inner met1 | 237 shorts, the same 8,150 wires |
| antennas | 0 | 245 nets | 249 nets | 193 nets | 200 nets |
| antennas and kit rules on the GDS with the macros' layouts (own checks) | 0 | run r58: 81 nets over the side-area ratio; 16 via, 2 via2 and 83 via3 cuts merged with a macro's own cuts into cuts that are not rectangles | not run | not run | not run |
| outline | fixed at RTL freeze, 3,867 x 1,289 um | 3,867 x 1,289 um | unchanged (frozen check 6 of 6) | 4,830.92 x 1,610.24 um, 7.779 mm2 (window 7.6 to 8.8 mm2 until routed) | unchanged (frozen check 6 of 6) |
| utilization (a figure) | at most 70% after the tree | 46.9% placed, 50.2% final | unchanged | 23.3% final (run r56; 47.7% with the macros counted) | unchanged |
| spare cells | 3% plus revision B's use, every row within 150 um | 390 groups, 3.39%, every row within 104.7 um | change 1: 5 gates, no flop; change 2: 10 gates, one flop | 510 groups, 4.17%, every row point within 126.4 um (run r56) | change 1: 5 gates, no flop; change 2: 10 gates, one flop |
| scan chains | eight, balanced within 1% | 1,574 to 1,575 registers, shift simulation passes | the spare flop of change 2 keeps its chain place | eight chains of 1,604 to 1,605 registers, shift simulation passes (run r56) | the spare flop of change 2 keeps its chain place |
| own checks after sign-off | pass | scan shift, spares, floorplan, clock report, four-state reset and utilization pass | spare count passes for both changes | scan shift, spares, floorplan, clock report, four-state reset and utilization pass (run r56) | spare count passes for both changes |
| XOR of revision B against A through licon | clean |  | clean on 21 layers | see revision B on the derivative | clean on 21 layers |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals), after SIGNOFF FAIL in the first run, whose list of open items still held run r37's hold row | SIGNOFF OPEN (21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals), after SIGNOFF FAIL in the first run from the same row | SIGNOFF OPEN (20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals), on the route without the timing ECO | SIGNOFF OPEN (21 passed; open: the same eight), A with change 1 the same |
| release verdict (`--release`) | SIGNOFF PASS | not run on run r53's build (SIGNOFF FAIL on release 1.0, run r37) | not run on run r53's build | not run on run r56's route | not run |

Every SRAM figure rests on the macros' typical-only Liberty view with a 10%
derate and is an estimate. The design is flat, so there is no timing across
a hierarchy to judge. The misses stand in signoff/pending with their
figures and causes; runs/r53_apb_fix_relayout.rst and runs/r57_wide_signoff_after_apb_fix.rst give the runs.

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
  (doc/design_review.rst, sections 8 and 10), and the APB hold registers
  that load only at the edge that raises the request (commit a13cfd0,
  interface section 8.2, review finding S3), with the functional SDC's
  bound on them and the sign-off configuration's crossing entries stated
  for that RTL.
- The bench's apb_reset run: an APB reset alone swept across the request's
  crossing for eight kinds of transfer, with another slave's write on the
  bus, then reads of every register and of the table words involved (516
  cases, 28 of which fail on the RTL before the fix).
- The cycle limits measured where they miss: the workload run holds events
  with three dependent rejections at 12 active dyes and two-drop events
  that reach 14 active dyes, so `event_cycles` and `drop_cycles` give
  3,237 and 488, and the goals check fails them (run r53).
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
  (run r48), and on run r56's routed database of the current RTL with
  the spare count, the XOR through licon, the hand-off views and the
  sign-off command on both revisions (run r57).
- Revision B: RTL and testbench patches in eco/, applied to copies by
  `make revb-source`, whose bench passes in CI (`make ci-revb`); one ECO
  script for each change (flow/eco_change1.tcl, flow/eco_change2.tcl) that
  finds its spares and nets by query and routes only its nets; the spare
  count and the XOR through licon, each seen to fail on a bad input, pass
  on run r53's databases.
- Own checks of the GDS, each failing its bad small layouts and passing
  the good ones in CI (`make ci-gds-checks`): antenna side-area ratios with
  a driver or diode counted only from the metal that joins it and the
  cells' and macros' own metal and gates (scripts/gds_antenna.py, with
  scripts/antenna_nets.py naming the database's nets under each marker),
  and the kit's sky130A_mr.drc on the whole GDS or a window, with the
  macros' layouts and pin and fill shapes as metal
  (scripts/gds_kit_drc.py). `make signoff` runs both after the sign-off
  command.
- Run r53: `unmix` rebuilt from a clean checkout of the APB fix to GDS,
  both changes of revision B on its route, every own check and the
  sign-off command on both revisions (section above).

Open, with the figures above; the misses of targets stand in signoff/pending:

- The placement does not route, so no figure after routing describes the
  design as it would be built. The global route overflows by 101,058 and
  the detailed route leaves 535,147 violations (run r53); three more rounds
  of the router took run r33's 534,951 only to 431,331. Run r23 showed that
  the frozen outline is too small for the solver's wiring, and every change
  of the netlist, the floorplan and the placement since run r27 left the
  probe after the tree between 91,554 and 119,639 (runs r27 to r35).
  Deleting a quarter of the window's wire leaves 41,540 (run r36), so a
  solver with much less wire and room west of the bay, or a larger outline,
  is needed, and none is built.
- The flow routes globally with one congestion round, which leaves nets
  across the macros; their wires touch the SRAMs' inner met1 at 99,907
  places in the layout (run r53; the cause was read in run r38). More rounds remain to be tried on the
  next route.
- The GDS of run r58 breaks rules that the sign-off command does not see
  (rows `unmix_gds_antenna` and `unmix_gds_drc`, 'tool:'): 81 nets over the
  side-area antenna ratio, worst 14,475 on met1 (net5915), 32 of them on
  metal of two or more nets joined by the route's shorts and 8 on single
  nets that the command passes; routed via and via3
  cuts on the macros' own cuts in FA2, GR1, GR0 and FA3 (16 and 17, among
  them the via3 at (696.905, 412.455) um) and 2 via2 cuts in FA1 and IB;
  and 66 via3 cuts of the power grid on the turned SP1's ring corners,
  where its stacked vias from the ring's met3 sides to met5 lie on the
  macro's own via3 arrays. The grid's fault needs a change of the grid
  stage and a rebuild, which no run has made. The GDS checks have run on
  revision A of run r58 only, not on revision B or the derivative, and the
  other figures above stay those of run r53.
- The two cycle limits are missed (3,237 cycles against 2,900 with three
  dependent rejections; 488 cycles a drop against 300 with two drops that
  reach 14 active dyes). No change of the schedule was made to meet them.
- Setup misses by 3.911 ns on the shorted route at ss, and by 0.249 ns
  after the tree on placement parasitics (0.058 ns in run r37; the cause of
  the difference was not read). No ECO stage repairs the routed database,
  because the shorts would hide any repair.
- Hold misses by 69.9 ps at ss in the func mode on the scan link from the
  lockup latch scan_lockup_0_87 (pclk, falling edge) to
  spare_g001_flop_0/SCD (clk). The func mode times it across the
  asynchronous clocks because no exception covers a scan link between
  them; the link carries data only in shift, where its hold passes.
- The clock misses its skew, insertion, SRAM pin and slew targets on the
  routed layout (0.755 ns, 5.357 ns, -0.494 ns and 227.3 ps). The share of
  the clock nets' detours round the overflow was not separated.
- Change 1 of revision B misses setup by 18.795 ns at ss and 3.549 ns at
  tt on the routed database, because its rerouted nets detour through the
  overflow (`spare_g215_mux2/X` drives 470.4 fF at ss).
- The sign-off runs of run r53 gave SIGNOFF FAIL for both revisions
  because signoff/pending held run r37's hold row. With the corrected list
  both gave SIGNOFF OPEN; the run of change 1 alone was not made again
  with it.
- The derivative `unmix_wide` does not route clean. Trial C's route
  stage ends at 10,499 overflow after 217 rounds (run r56); on run r44's
  probe the overflow sat at the east edge of the FA2 and GR1 column, where
  the centre channel's horizontal demand is 1.138 times its capacity. The
  outline grown by that ratio (trial G) kept 58,088 after 30 rounds
  against trial C's 19,917, because its timing-driven placement split the
  reduction 2 mm apart and drew lanes 1 and 3 west (setup -1.039 ns after
  the tree). A lower global density, routability-driven placement,
  padding on the solver's cells (run r40), legalizer padding on the grown
  outline (trial H) and a region holding the lanes, reduction, vectors and
  sequencer over the bay (trial I, run r47, -8.484 ns placed, its trial
  buffers kept out of the bay) each placed worse. Trial C is routed with
  its overflow (run r56): 6,797 detailed-route violations after eleven
  rounds, and on that route (run r57) 220 LVS shorts, 8,150 places where a
  wire touches a 512x32 SRAM's inner met1, 193 antenna nets, setup -6.318
  ns at ss, hold -1.176 ns and clk port skew 1.414 ns, because the clock
  and signal nets detour round the overflow.
- Revision B of the derivative (run r57) misses what revision A misses on
  run r56's route, and change 1's rerouted path into the sequencer's drop
  index misses setup by 5.750 ns at ss (drop_index[5]; 2.976 ns at
  drop_index[3]), against 2.559 and 2.118 ns in revision A: the change's
  spare gates and rerouted nets add to paths that already detour round
  the overflow. Its rows stand under `unmix_wide_revb` in signoff/pending.
  Release 1.1 (one `make signoff` of every level from a clean checkout,
  then `--release`) has not been run, and the release bars were not run on
  run r57's databases.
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
  stay open (run r57's figures above).
- The apb_reset run's sweep has known gaps: the narrowest window of the
  crossing gets one or two resets for each kind of transfer, refused
  accesses are not swept, the gate-level simulation does not run it, and
  no synchronizer's metastability is modelled.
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
$PDK_ROOT. Only SIGNOFF PASS from `signoff` counts as signed off. Where the
command cannot see a fault of the layout (antennas of the GDS, the kit's
rules across a kit macro's edge), its row in signoff/pending starts with
'tool:' and an own check stands in: `make gds-antenna` and `make gds-drc`.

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
    make gds-antenna      # antenna ratios measured on the final GDS, with the nets under each marker
    make gds-drc          # the kit's KLayout rules on the whole final GDS, macros' layouts included
    make handoff          # GDS, LEF, Liberty and SPEF for each corner, netlists and SDC
    make handoff-revb     # the same views of revision B, with its ECO scripts and patches
    THREADS=8 make place  # the thread count is pinned; runs repeat exactly only at a fixed count

`make ci` (through `.ci/run`) took 11.9 minutes on eight threads with an empty HOME from a clean checkout of commit 9e18061, the levels' flow beside the function checks (25.4 minutes in sequence at commit d19a611). Builds go to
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
