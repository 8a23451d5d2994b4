==========================================
Own checks: failures on bad inputs
==========================================

1 Checks
========

``make signoff`` runs the sign-off command and then the project's own checks
on the final layout. Each check was run once on an input made bad on purpose
and once on a good one, to show that it fails where it should. No check was
changed for this. The bad inputs were made in a scratch build folder from
copies, and the scripts that made them are not part of the flow.

The checks and the inputs they were given are listed below.

=======================  ==============================================  ==============================================
Check                    Good input                                      Bad input
=======================  ==============================================  ==============================================
xstate_sim.tcl           synthesized netlist of the current run          same netlist, core reset synchronizer flops
                                                                         without reset
utilization.tcl          current run's stitched database, with its       run r02's placement with its scan database,
                         scan database                                   whose outline is too small for them
scan_shift.tcl           netlist written from run r03's clock-tree       same netlist, chains file with two entries
                         database, with its chains file                  swapped
check_spares.tcl         run r03's clock-tree database                   same database with spare groups removed
clock_report.tcl         none yet: it needs a routed layout              run r03's clock-tree database, which has no
                                                                         wires to extract
check_floorplan.tcl      current run's scan database                     same database with FA2 turned to R0, and
                                                                         settings with met5 as a signal layer
count_eco_spares.py      each change of run B2 on run r16's database,    same netlists, gate budgets of 4 and 5
                         with its own budget
xor_base.py              run r16's GDS against a copy of itself          copy with one NAND2 moved by one site
index_checks.py          the RTL of the current commit                   copy of the RTL whose result phase reads the
                                                                         active list one position early
gds_antenna.py           antenna_good: a gate whose 200 um met1 wire     antenna_bad: the same wire without a driver;
                         has a driver's drain on its met1                antenna_late: with a driver joined only on
                                                                         met2 (scripts/gds_check_inputs.py)
gds_kit_drc.py           via_good: one via3 cut between met3 and met4,   via_bad: the same with a second via3 cut
                         with a met4 pin shape                           overlapping the first
synth.tcl module         the settings of the current commit              the same settings with the lane pattern
patterns                                                                 written as ``unmix_lane``, which the
                                                                         parameterized lanes no longer match
=======================  ==============================================  ==============================================

The databases are those below. Run r03's clock-tree database is the full
design with the flow's spares, stitching and tree, on a die of 3,720 x
1,240 um with 1.138 mm2 of cells.

==========================================  ==============================================
Name in this record                         File
==========================================  ==============================================
synthesized netlist of the current run      build/unmix/synth/unmix.v (116,599 cells)
current run's scan database                 build/unmix/scan.odb (die 3,867 x 1,289 um)
current run's stitched database             build/unmix/stitched.odb (placed, spares, chains)
run r02's placement                         build/r02_old/placed.odb
run r02's scan database                     build/r02_old/scan.odb
run r03's clock-tree database               build/backend_dev/full/cts.odb
run r03's chains file                       build/backend_dev/full/scan_chains.txt
==========================================  ==============================================

2 Results
=========

The verdict of each run is listed below, with the run time on one thread.

=======================  =========================  =========================  ==========
Check                    Good input                 Bad input                  Time
=======================  =========================  =========================  ==========
xstate_sim.tcl           XSTATE PASS                XSTATE FAIL                16 s
utilization.tcl          UTILIZATION PASS           UTILIZATION FAIL           10 s
scan_shift.tcl           SCAN SHIFT PASS            SCAN SHIFT FAIL            8.5 min
check_spares.tcl         pass (exit 0)              FAIL (exit 1)              8 s
clock_report.tcl         not run                    clock report: FAIL         3 min
check_floorplan.tcl      FLOORPLAN CHECK PASS       FLOORPLAN CHECK FAIL       4 s
count_eco_spares.py      count_eco_spares: PASS     count_eco_spares: FAIL     2 s
xor_base.py              xor_base: PASS             xor_base: FAIL             3.5 min
index_checks.py          INDEX CHECKS PASS          INDEX CHECKS FAIL          1.9 min
gds_antenna.py           gds_antenna: PASS          gds_antenna: FAIL          2 s
gds_kit_drc.py           gds_kit_drc: PASS          gds_kit_drc: FAIL          3 s
=======================  =========================  =========================  ==========

The times are for the full design. The four-state run spends about 8 s
compiling and 8 s simulating 590 ns.

2.1 Four-state reset simulation
-------------------------------

The bad netlist is a copy of the synthesized netlist in which the two flops
of ``u_reset_core`` have their RESET_B pins tied high, so the core domain
leaves reset two clock edges after time 0 with every register unknown::

    UNKNOWN in_ready in 41 samples, first at 53.332 ns
    UNKNOWN out_valid in 41 samples, first at 53.332 ns
    UNKNOWN out_last in 41 samples, first at 53.332 ns
    XSTATE FAIL: 123 unknown samples in 41 clk and 28 pclk samples

The good netlist gives
``XSTATE PASS: no unknown control output in 41 clk and 28 pclk samples, reset released at 323.0 ns``,
and so does the netlist written from run r03's clock-tree database, with its
tree buffers and spares. A first bad netlist, in which only the ``out_valid``
register lost its reset, passed. Its input is known from the first clock edge
in reset, so the register was 0 before the first sample at 53 ns. The check
finds unknowns that persist, not a missing reset as such. A missing netlist
gives ``XSTATE FAIL: no netlist at ...``.

2.2 Utilization
---------------

The check holds the die and core to the outline fixed at RTL freeze and
gives the utilization of the present netlist as a figure. The frozen share is
the cell area of the scan database, with its taps, plus the spares and
stitching cells of the layout. On run r16's final database the check passes.
A copy of that database with the die 2 um narrower fails::

    MISS  die 3865.00 x 1289.00 um (frozen outline 3867.00 x 1289.00 um)
    ok    core 3846.52 x 1264.80 um (frozen outline 3846.52 x 1264.80 um)
    ok    final utilization 52.8% (at most 70.0%)
    UTILIZATION FAIL: 1 miss(es)

Before the outline was fixed, the check judged the frozen share against a
window of 43.5 to 46.5% about the specification's 45%, and failed run r02,
whose outline was too small for its scan-inserted netlist (50.1%).
Run r02's record gives 44.3% at the floorplan, measured before scan
replacement by the floorplan check's count, which leaves the channels free.

Two further bad inputs stop the check before any figure. A copy of run r03's
clock-tree database with one repair buffer renamed ``extra_buffer_1`` gives
``UTILIZATION FAIL: 1 cells of unknown origin, first {extra_buffer_1
(sky130_fd_sc_hd__buf_4)}``, because the cell fits neither side of the
frozen share. The same database against a scan database of another synthesis
run gives ``UTILIZATION FAIL: 1620 cells with synthesis names are not in
build/backend_dev/full/scan.odb``.

The current run's stitched database, with its spares and repair buffers,
passes::

    scan-inserted netlist with taps, scan database                     895276   41.77%
    frozen netlist with spares and stitching                           940045   43.86%
    final utilization                                                 1129969   52.72%
    ok    frozen netlist with spares and taps 43.9% (window 43.5 to 46.5%)
    ok    final utilization 52.7% (at most 70.0%)
    UTILIZATION PASS

Its first run stopped on a cell of unknown origin, a repair buffer named
``split`` with no number. The resizer's names are now matched with or without
a number.

The clock tree's third round (run r18d) clones the datapath clock gates by
region under the gate's own name with a suffix (``u_gate_lanes.u_cell_2sw``).
On run r25's clock-tree database the check stopped on them as logic cells
missing from the scan database::

    UTILIZATION FAIL: 40 cells with synthesis names are not in build/s7/SE/scan.odb, first u_gate_lanes.u_cell_1s ...

The clones now count as clock-tree cells, and the database passes at 50.4%.
Against the scan database of run r14's netlist the same database still
fails, with 19,468 cells with synthesis names missing.

2.3 Scan shift
--------------

The netlist was written from run r03's clock-tree database by
``write_verilog`` without fill and taps, as flow/finish.tcl writes the final
netlist. The chains file was copied with the instances at positions 500 and
501 of chain 3 swapped, so the file still parses and each chain keeps its
length::

    MISMATCH chain 3 position 500: 0, expected 1
    MISMATCH chain 3 position 501: 1, expected 0
    SCAN SHIFT FAIL: 2 mismatches

The original file gives
``SCAN SHIFT PASS: 8 chains, 1574/1573/1573/1573/1573/1573/1573/1573 registers``.

2.4 Spare cells
---------------

Two copies of run r03's clock-tree database were made. The first lost the 42
of 421 groups that start between x = 1,500 and 2,000 um, and it fails on
reach alone::

    ok    free spares 36593 um2 less 208 um2 reserved for revision B = 3.21% of 1134011 um2 of cells (0 um2 in use)
    FAIL  row point (1650.1, 12.2) um lies Inf um from the nearest of 379 complete groups

The second lost every second group (211 of 421) and fails on both::

    FAIL  free spares 20251 um2 less 207 um2 reserved for revision B = 1.79% of 1117035 um2 of cells (0 um2 in use)
    FAIL  row point (10.1, 12.2) um lies Inf um from the nearest of 210 complete groups

The original database gives
``ok    every row point within 138.2 um of one of 421 complete groups`` and a
share of 3.55%.

2.5 Clock report
----------------

The report extracts the routed wires at each corner, and no routed layout of
the design exists yet, so it has not passed on a good input. On run r03's
clock-tree database, which has no routing, extraction finds no wires and
every session fails, as a check that cannot run must::

    FAIL ss_100C_1v60 func: no result, see ss_100C_1v60.func.log

The SDCs set no clock-path slew limit, so the slew lines report the worst
slew with ``limit none in the SDC`` and cannot fail on slew until one is set.

2.6 Floorplan
-------------

The check reads its settings from SETTINGS, which is its bad-input mode. A
copy of flow/settings.tcl with ``met1-met5`` as the signal layers gives
``MISS  signal routing on met1 to met4 (met1-met5)``. A copy of the current
run's scan database with FA2 turned from MX to R0 gives::

    MISS  u_solver/u_factor_store/u_factor2 orientation MX (R0)
    MISS  no placement row within the 10.0 um halo of a macro (23)
    FLOORPLAN CHECK FAIL: 2 miss(es)

The original database passes, with a utilization of 40.7% by the check's own
count.

The check held the utilization of the global placement to a window of 40%
to 55%. The netlist of the paired lane operands places at 39.8% before
repair, and CI stopped on the lower bound. The outline stays held by
utilization.tcl, so the check now reports the figure and fails only above
55%. With the plan's new macro order, run r27's clock-tree database, which
has the earlier order, gives::

    MISS  south row order west to east (2 0 1 3 4)
    MISS  north row order west to east (0 2 1 3)
    FLOORPLAN CHECK FAIL: 2 miss(es)

2.7 Spare count of a revision B change
--------------------------------------

The script compares the netlist before a change with the netlist after it
and counts the spare cells whose logic inputs changed net, by type. Run B1
gave the first pair of inputs. Its change 2 database against run r16's final
netlist passed with the budget of change 2 (10 gates, one flop), and the same
netlists with a gate budget of 5 gave::

    gates          10  budget 5
    flops           1  budget 1
    count_eco_spares: FAIL, 10 gates over the budget of 5

In run B2 the change 1 netlist against run r16's final netlist passes with
the budget of change 1 (``count_eco_spares: PASS, 5 gates and 0 flops``),
and with a gate budget of 4 gives
``count_eco_spares: FAIL, 5 gates over the budget of 4`` (exit 1).

A change that uses no spare, a spare that changed its cell or a netlist
without spares fails too.

2.8 XOR through licon
---------------------

The script reads the kit's layer properties for the layer names, and XORs
every layer below li1 that either GDS holds, with the labels compared as
texts. The bad input is a copy of run r16's GDS in which one NAND2 of the top
cell was moved by one site (0.46 um) by a scratch script. It fails on the
layers that the cell draws::

    diff.drawing           65/20        1626670      1626670          4
    poly.drawing           66/20        3083870      3083870          3
    licon1.drawing         66/44        9034169      9034169         30
    xor_base: FAIL, 13 of 21 layers differ (nwell.label, nwell.pin, ...), 0 unmapped layers

The unchanged copy gives
``xor_base: PASS, 21 layers through licon compared, none differs``, as do
the change 2 database of run B1 and the revision B database of run B2
against run r16's GDS. A layer
of either file that the kit's layer properties do not name fails the check.
That case was not tried, because neither file holds such a layer.

2.9 Sequencer index assertions
------------------------------

The sequencer reads the active list through two variable part-selects,
``active[6*read_index_a +: 6]`` and ``active[6*read_index_b +: 6]``. Both
indices are six bits wide and the list holds 40 entries, so an index from 40
to 63 selects past the end of the vector. The language gives X for such a
read, as Icarus does, while Verilator gives an arbitrary value and Yosys a
don't-care, so its value must never be used.

Every variable part-select and bit-select in rtl/ was listed from the source
and from the ``$shiftx``, ``$bmux`` and ``$demux`` cells that Yosys makes of
them after ``proc``. Verilator's lint with ``-Wall`` warns on none of them.
The selects whose index can leave the vector in some state, reachable or not,
are listed below.

======================================  =================  ========  ==========================================  =====
Select                                  Module             Index     Values above the vector that are reached    Used
======================================  =================  ========  ==========================================  =====
``active[6*read_index_a +: 6]``         unmix_sequencer    0 to 63   62 and 63 in the first two cycles of the    no
                                                                     result phase, 63 held while the result
                                                                     buffer is busy. 40 in the last cycle of
                                                                     the result phase at 40 active dyes. 63 in
                                                                     the empty back substitution after a line
                                                                     search drops every active dye.
``active[6*read_index_b +: 6]``         unmix_sequencer    0 to 63   40 when position 39 of 40 is dropped. No    no
                                                                     rotation follows, so the read that uses
                                                                     port b is not issued.
``mask[drop_index]``, write             unmix_sequencer    0 to 63   none in revision A. Revision B sets the     no
                                                                     held index to 40 or above on purpose, so
                                                                     that its extra clears change nothing.
``mask[entering]``,                     unmix_sequencer    0 to 63   none, because the entering dye comes from   no
``excluded[entering]``, write                                        an eligible lane, which is below DYES
``drop_mask[column5 + lane]``, write    unmix_sequencer    0 to 63   none, because a lane is enabled only        no
                                                                     below the active count
``r[23*r_index +: 23]``                 unmix_vectors      0 to 63   none                                        no
``work[24*work_row +: 24]``             unmix_vector_bank  0 to 15   none (10 rows a bank)                       no
======================================  =================  ========  ==========================================  =====

The other selects fit by construction. They are the two-bit rotations of the
lanes and the reduction, the lane numbers taken modulo 4, the output beat,
the ingress word and slot, ``drop_mask[highest_drop]`` (found by a loop over
40 bits), ``mask_wide`` and ``excluded_wide`` (padded to 64 bits) and the
normalization window of ``unmix_rsqrt`` (``lead_index`` at most 23). The
right-hand side window of ``unmix_projection`` is a shifter that passes the
entries at 40 and above unselected.

The out-of-range reads were suspected of leaving points of the rtl check
undecided. They do not. Run r20's rtl check left 431 of 36,256 points to
random cycles, and its list of points not proved names 240 registers of the
lanes' partial products, 114 of the reduction's scale products, 74 of the
stages of the reciprocal square root, ``alpha_shift`` and two bits of
``rsqrt_value``. An older rtl check in the build folder left 381 points of
the same kinds. No register of the sequencer or of the vectors is among them.
The rtl check also lets an X of the RTL match either value, so a don't-care
of these selects cannot leave a point undecided. No RTL change follows.

The check binds ``unmix_index_checks`` (tb/unmix_index_checks.sv) into
``unmix_sequencer``. Its connections are expressions in the sequencer's own
scope, for each place where a select's value is taken. The assertions are
listed below.

====================================  ==================================================================
Assertion message                     Fails when
====================================  ==================================================================
result dye read                       a result write takes read_index_a at 40 or above
dropped dye read                      a drop takes read_index_a at 40 or above
Gram row read                         a gradient or forward-solve Gram read takes read_index_a above 39
factor row read                       a factor read outside the drop head takes read_index_a above 39
factor write dye read                 a row op of a downdate frame takes read_index_a above 39
factor row read (port b)              the first factor read of a rotated drop takes read_index_b above 39
pivot write dye read (port b)         a pivot op takes read_index_b above 39
mask bit cleared                      mask_clear is asserted with drop_index above 39
mask or exclusion bit set             an add or a dependent rejection has an entering dye above 39
drop flag set                         an enabled lane of an x update writes a drop flag above 39
reciprocal read                       r_load is asserted with r_index above 39
work scalar read                      a stream or work operand cycle has work_index above 39
====================================  ==================================================================

The sign-off's bench may not reach inside the design. Its design check
failed with the binding in design.json
(``fail bench/inside: 1 places where the bench reaches inside the design:
tb/unmix_index_checks.sv:117 bind unmix_sequencer``), so the binding stays
out of design.json. ``scripts/index_checks.py`` builds the same bench with the
binding added and runs each run of design.json. ``make ci-index`` runs it in
CI. On the current RTL every run passes::

    test=numerics            BENCH PASS
    test=drops               BENCH PASS
    index values above the list: read_index_a = 40 in phase 10, read_index_a = 62 in phase 10, read_index_a = 63 in phase 10
    INDEX CHECKS PASS: 10 runs

The bad input is a scratch copy of the RTL whose result phase sets
``read_index_a`` to ``step - 3`` in place of ``step - 2``, so that the first
result write reads position 63. Every run fails at that write::

    test=workload            %Error: unmix_index_checks.sv:51: Assertion failed in unmix_tb.dut.u_solver.u_sequencer.u_index_checks: result dye read from list position 63
    INDEX CHECKS FAIL: 10 of 10 runs (test=workload, test=tables, ...)

Revision B's copy, with both patches of eco/ applied and its cases
generated, also passes its 12 runs with the same values above the list. Its
retired ``drop_index`` is written through the do_drop and do_x_clear clears,
which the assertions leave out, because there the write is meant to change
nothing.

The sign-off's bench also fails on that copy, at the first result beat about
200 ns later. The other eleven assertions were each driven once in a scratch
testbench of the checker alone, with indices of 39 that pass and indices of 40
or 63 that fail. The 1.9 minutes are mostly the build on three threads.

2.10 Module patterns of the synthesis
-------------------------------------

flow/synth.tcl maps the modules that the settings name in
``fast_modules`` for delay and gives those in ``fast_adder_modules``
Kogge-Stone adders. Once the lanes took parameters (run r28), Yosys named
them ``$paramod...\unmix_lane``, the pattern ``unmix_lane`` matched nothing,
and the lanes were mapped for area with only a warning in the log. The
synthesis now asserts that each pattern selects at least one object. With
the pattern ``unmix_lane`` a copy of the script's first part stops::

    ERROR: Assertion failed: selection contains 0 elements, less than the minimum number 1: unmix_lane

With the settings of the current commit (``*unmix_lane*``) it passes.

2.11 GDS antenna ratios and the kit's rules on the whole GDS
------------------------------------------------------------

scripts/gds_check_inputs.py writes five small layouts in the kit's GDS
layers, and ``make ci-gds-checks`` runs each check on them in CI, expecting
exit 1 on the bad ones and exit 0 on the good ones. gds_antenna.py on
antenna_bad and antenna_late::

    gds_antenna: met1: 1 nets over, worst 1869 against 400 at (0.400, 0.700) um, gate area 0.0750 um2
    gds_antenna: FAIL, 1 nets over the side-area ratio (worst 1869 on met1); report ...

The late driver, joined to the wire only through met2, does not protect the
met1, as the rule wants. With the driver's drain on the wire's met1
(antenna_good) the net passes. gds_kit_drc.py runs the kit's deck with its
back-end and grid groups on via_bad::

    gds_kit_drc: via3.1_a 2 first edge-pair: (0.773,0.6;0.7,0.6)|(0.527,0.7;0.6,0.7)
    gds_kit_drc: via3.1 1 first polygon: (0.5,0.5;0.5,0.7;0.6,0.7;0.6,0.8;0.8,0.8;0.8,0.6;0.7,0.6;0.7,0.5)
    gds_kit_drc: FAIL, 3 markers in 2 rules

and passes via_good. A report path relative to the input's folder made the
deck fail to write its report in the first trial; the script now gives it
absolute paths, and a missing report exits 2. Both checks also ran on the
kit's two SRAM layouts alone, the macros of the design: no net over the
ratio, and no marker of the back-end and grid rules.

3 make signoff
==============

The final database does not exist yet, so ``make signoff`` has not run on the
design. Its fragment was run with BUILD pointing at a scratch folder that
holds run r03's clock-tree database as the final layout and no scan
database, with the finish stage held as built (``make -o``) and a stand-in
for the sign-off command that prints ``SIGNOFF FAIL`` and exits 1. Every
check ran, and the target failed at the end::

    SCAN SHIFT PASS: 8 chains, 1574/1573/1573/1573/1573/1573/1573/1573 registers
    clock report: FAIL
    XSTATE PASS: no unknown control output in 41 clk and 28 pclk samples, reset released at 323.0 ns
    UTILIZATION FAIL: no database at build/own_checks/mk/scan.odb
    signoff: FAIL in signoff-run check-spares clock-report utilization

4 Open
======

- The index assertions run on the RTL alone, outside the sign-off's bench,
  because that bench may not reach inside the design. A netlist has no
  sequencer to bind to.
- The binding names each place that takes a value from the active list.
  A new use of ``read_dye_a`` or ``read_dye_b`` must be added there, or it is
  not checked.
- The runs reach only the values of the result phase. The empty back
  substitution (read_index_a of 63) and the drop of position 39 of 40
  (read_index_b of 40) are not reached, and rest on reading the code. No
  formal proof of the assertions was run.

- The SDCs set no clock-path slew limit, so clock_report.tcl cannot fail on
  slew until one is added. No routed layout of the design exists yet.
- clock_report.tcl also times a database without wires on placement
  parasitics (PARASITICS=placement). It exits 1 with ``clock report: FAIL``
  for PARASITICS=routed and for a CORNERS list that names no corner. Its
  counts of pins over 150 ps, port-register offsets, gate-enable slacks and
  tree buffers are figures and fail nothing.
- check_spares.tcl read build/unmix/final/unmix.odb whatever BUILD was, and
  failed in the run of section 3 for that reason alone. It now follows BUILD.
- check_floorplan.tcl counts the channels between the halos as free area and
  the antenna diodes as cells, so its utilization is about 2 points below the
  plan's definition (62.1% against 64.1% on run r03's clock-tree database).
  The area report of flow/place.tcl subtracts the whole 40 um channel from
  rows that are already cut under the halos.
- Run r03's clock-tree database has no scan database of its own netlist, so
  its frozen share cannot be measured.
- The current run's frozen share is 43.9%, 0.4 points above the floor of its
  window, after placement and spares.
- scan_out is not checked by the four-state simulation, because most chain
  registers have no reset.
