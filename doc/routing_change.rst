=========================================
Planned change: wiring of the solver
=========================================

1 Design
========

The frozen layout does not route. After the clock tree, global routing
overflows by 329,339 (run r15), and with every net of the vectors deleted
109,432 still remains, so the solver's region between x = 1.0 and 2.5 mm
needs about 65% less wire. The change holds x, the work vector and z in a
bank beside each factor lane, reads x through the lane ports, compacts x on a
drop by moves instead of a shift, and adds placement regions that keep the
output unit at the east end, keep projection out of the solver's region and
place each lane whole with its bank. Every cycle cost of the specification
stays as it is.

The sections below give the new text of the specification. Each names the
part of the specification that it replaces or adds to, and section numbers
inside the new text are the specification's. The banks and regions are fixed
in the specification only after the routing probe of section 10 below.

2 Lane counts
=============

This text replaces the last two sentences of the specification, section 1.2
(Throughput).

The solver has four lanes. Five lanes are accepted by the architecture and
are covered by the cost formulas of section 7. Three lanes are not supported,
for two reasons. A downdate at three lanes needs two lane cycles for each
row, and that rotation schedule is not implemented (section 7.6). With three
vector banks the line search's stream read of position t and its tagged read
of position t - 9 fall on the same bank, because 9 is a multiple of 3
(section 8.3).

3 Units
=======

This row replaces the row "vectors" of the unit table in the specification,
section 1.1 (Data flow).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function and storage
   * - vectors
     - ``unmix_vectors``, ``unmix_vector_bank``
     - r in flip-flops, and a bank of x, the work vector and z beside each
       factor lane (section 8.3)

4 Solver state
==============

This text replaces the last sentence of the specification, section 3.2
(Solver state).

Everything except the vectors x, z and r is cleared when an event starts. The
vectors are not cleared, because no step reads an entry at or above k. x[k]
is cleared by the add that appends position k, and r[k] and z[k] are written
by its new diagonal and z update before they are read. The gradient at k = 0
issues one cycle for each group and takes 0 in place of x.

5 Worst drop at three lanes
===========================

This sentence replaces the last sentence of the third paragraph of the
specification, section 7.6 (Worst drop).

With three lanes a row needs two lane cycles, and that schedule is not
implemented, so three lanes are not supported (section 1.2).

6 Vector access
===============

This section is added to the specification as section 7.9, after section 7.8
(Sustained workload).

The banked vectors of section 8.3 keep every cost of section 7.3, because
each vector read and write keeps its cycle. The selects and indices leave
the sequencer's registers at the same edges as before, each read is
combinational into the same capturing register, and each write lands at the
end of the same stage. A scalar read passes a 10:1 and a 4:1 multiplexer
where it passed a 40:1, in the same cycle, and the move of x on a drop takes
no issue cycle and no lane slot. The figures at four lanes are therefore
unchanged, as listed below.

======================================  =====  ======  ===============================================
Figure                                  Limit  Cycles  Held by
======================================  =====  ======  ===============================================
event with 12 active dyes, no drop      2,900   2,478  the issue schedule of section 7.5
drop at position 0 of 13                  300     299  a move on the z rotation of each of 12 frames
triangular-solve row turnaround             8       8  ``result0`` written into the bank in cycle 8
======================================  =====  ======  ===============================================

7 Vectors
=========

This section is added to the specification as section 8.3, after section 8.2
(Address maps).

The structure below is a planned change of the RTL frozen at commit
5b063da, which holds the vectors as flat arrays with a 40:1 multiplexer for
each scalar read and a shift of x on a drop (unmix Design Review, L1).

x, the work vector (s, u and e in turn) and z are held by position in four
banks, one beside each factor lane. Bank l
(``u_solver.u_vectors.banks[l].u_bank``, on ``clk_vectors``) holds entries
4i + l (i = 0 to 9) of all three, 720 flip-flops, which no other lane
writes. Lane l reads its x and work entries, every lane its z entries, and
the reduction all three. r stays in ``unmix_vectors``, which instantiates
the banks, with its 40:1 multiplexer by ``r_index``.

With five lanes there are still four banks. The fifth lane reads no vector
lane port, as in the frozen RTL, because it idles in the factor-bound steps
(section 7.1) and takes x only as ``x_broadcast`` in the gradient. Its
operand registers still take the half-cycle read from port 1 of the Gram
macros, so the placement rule of section 9.4 for lane operand registers
applies to it as well. Three lanes are not supported (section 1.2).

The ports of ``unmix_vector_bank`` are listed below.

================================  ===  =======  ============================================
Port                              Dir  Bits     Function
================================  ===  =======  ============================================
clk                               in   1        ``clk_vectors``
read_rows                         in   10       lane l's bits of ``lane_read_rows``, one-hot
x_lane, work_lane, z_lane         out  24 each  entries at the row of ``read_rows``
work_row                          in   4        row of the work scalar, ``work_index`` / 4
work_bank                         out  24       work entry at ``work_row``
active_count                      in   6        k
nonpositive                       out  1        an entry below k holds work at or below 0
lane_write_enable                 in   1        bit l of ``lane_write_enable``
lane_write_column, lane_write_x   in   6, 1     column of the lane write, x rather than work
lane_result                       in   24       lane l's result
work_write, work_write_index      in   1, 6     ``result0`` into work at the index
z_write, z_write_index            in   2, 6     ``result0`` into z at the index,
                                                ``result1`` at the index + 1
result0, result1                  in   24 each  reduction results
x_copy                            in   1        x from work in every entry
x_clear, x_move, x_write_index    in   1, 1, 6  x at the index cleared, or loaded from
                                                ``x_scalar``
x_scalar                          in   24       data of the move
================================  ===  =======  ============================================

Every index reaches the banks in binary, and each bank decodes its own ten
rows beside its registers. A lane write of column c goes to row floor(c/4),
plus one when l < c mod 4. An index write hits bank l when the index mod 4 is
l, at row floor(index/4), and ``z_write[1]`` applies the same rule to the
index + 1. The priorities stay as they are, and the sequencer never asserts
two x sources in one cycle. The banks have no clear of all entries
(section 3.2).

x is read through the lane ports. ``lane_read_rows`` gives lane l the row of
the op's column c, floor(c/4) plus one when l < c mod 4, except on the lanes
of the two reads below.

* In a cycle in which ``x_index`` holds the position p of an x scalar read
  (a gradient, stream or result position, or j + 1 of a move), lane p mod 4
  gets row floor(p/4).
* In the line search the stream reads position t in the same cycle as the
  tagged read of position q = t - 9, which pairs x[q] with the reciprocal
  step that returns for it. Lane q mod 4 gets row floor(q/4). The sequencer takes q from the stream position
  delayed by 9 cycles.

The reduction selects ``x_lanes`` by ``x_index`` mod 4 into ``x_scalar``,
which feeds the lanes (``x_broadcast``), the line-search denominator,
``result_value`` and the move. Its ``x_tag`` multiplexer is a 4:1 of
``x_lanes`` selected by the tag mod 4.

The lane of each read is free. In the gradient and the result no lane reads
a vector lane port, and the line search issues no lane op. The stream and
the tagged read never share a lane, because 9 is not a multiple of 4, and
the x updates start after the stream. The move of a downdate frame reads
x[j + 1] with the row that the frame's z rotation already selects on lane
(j + 1) mod 4.

The work vector keeps a scalar port of its own, a 10:1 multiplexer in each
bank by ``work_row`` and a 4:1 at the reduction by ``work_index`` mod 4,
because it cannot share the lane ports. In the back-substitution window of
row r, which lasts P = max(8, C) cycles with C = ceil(r/4), the scale of row
r - 1 reads the work scalar in cycle P - 1, while the lanes read the operands
of the column group issued in cycle P - 3. That group exists for r of 21 or
more, so lane (r - 1) mod 4 would need two rows at once in every back
substitution over 22 or more positions.

Every back substitution starts from e = z without a copy. The scale of the
top row reads z at that position on the z lane port of its bank, through the
reduction's z operand multiplexer, a 4:1 of ``z_lanes`` selected by the z
column mod 4. The lane ops of the top row's window take their third operand
from z in place of work and write the updated entries to work, where the
later windows read them. Both paths are those of the frozen RTL, and the
bank's z lane port gives the same entry in the same cycle.

Each bank masks its nonpositive flags to the entries below k, and the
sequencer ORs the four bits.

x is compacted on a drop without a shift. Frame j of a downdate (j = p to
k - 2, section 3.5) moves x[j + 1] into x[j]. The move goes with the frame's
z rotation (``KIND_ZROW``), which every frame issues exactly once.
``x_move``, ``x_write_index`` = j and ``x_index`` = j + 1 are registered with
that op's row selects, and x[j] is written at the end of the second cycle
after the issue. The next frame's z rotation comes at least 11 cycles later,
so x[j + 1] is read before it is overwritten. Afterwards x[k - 1] is stale,
and no entry at or above the new k is read before the clear of an add or the
copy after a feasible solve. A drop at p = k - 1 runs no frame and needs no
move. The drops of one line search run highest position first, so the
positions still to be dropped lie below every move.

The sequencer changes as listed below. Its issue logic, micro-op pipeline
and step costs stay as they are, as do the mask and ``drop_index`` that
revision B uses.

* ``lane_read_rows`` gives the lane of an x scalar read the row of its
  position, and in the line search the lane of the tagged read the row of
  position t - 9. Every other lane gets the row of the op's
  column.
* ``x_index`` and ``work_index`` stay 6-bit registers. The reduction takes
  both mod 4, and the banks take ``work_index`` / 4.
* ``x_shift`` and ``x_shift_index`` are removed, ``x_move`` is added, and
  ``x_clear_index`` becomes ``x_write_index`` for the clear and the move.
* k goes to the banks as ``active_count``.

The reduction gains the 4:1 multiplexers of ``x_scalar`` and of the work
scalar. It keeps its ``x_tag`` and z operand multiplexers, both 4:1 of the
lane ports. The lanes do not change.

8 Solver bay
============

This text replaces the paragraph "The solver bay is a full-height column ..."
and the sketch of the specification, section 9.2 (Macro placement).

The solver bay is a full-height column of free rows between GR0 and GR1 and
between FA1 and FA2, centred near x = 1.67 mm. Each lane sits in it with its
bank (section 9.4), its operand registers where the bay crosses the centre
channel, about 1.8 mm from the farthest factor read pins at the outer ends
of FA0 and FA3. Projection has no recurrence. Its reads from SP0 at the far
west end are captured over SP0's read port and take a full cycle to the
projection logic east of GR1. The ingress buffer is raised so that the
ingress logic fits on the channel under it. The sketch below shows the plan.
It is not to scale.

::

    north edge: out_* over the north-east end
    +----------------------------------------------------------------------+
    | write channel: factor write staging, spares                          |
    | FA0 (MX)    FA1 (MX) | lane 0 : lane 1 | FA2 (MX)    FA3 (MX) output |
    |                      | bank 0 : bank 1 |                             |
    +-----------------+    :        :        :   +----------------+        |
    | APB, regs  sequencer :  lane operand   : reduce, r, | projection     |
    | SP0 capture          :   registers     : rsqrt      | b, MAC lanes   |
    +-----------------+    :        :        :   +-------------------------+
    | SP0 (MX)    GR0 (MX) | lane 2 : lane 3 | GR1 (MX)  IB (R0)  SP1 (MX) |
    | tie-off strip        | bank 2 : bank 3 |           ingress logic     |
    +----------------------------------------------------------------------+
    west edge: apb_*, clk, pclk, rst_n, presetn, scan_*   south edge: in_*

9 Placement regions
===================

This section is added to the specification as section 9.4, after section 9.3
(Pins and layers).

The frozen layout does not route, because the solver's region between
x = 1.0 and 2.5 mm needs about 65% less wire (run r15). Three
placement rules, planned with the banks of section 8.3, take further wire
out of that window. The output unit is held to the east end beside its pins,
projection is kept out of the window, and each lane is placed whole with its
bank. Each rule is an inclusive region, a box that must hold its members and
may take other cells as well (spares, repair and clock buffers, units without
a region). The sequencer, the reduction, the reciprocal square root, r and
the stores' logic have no region.

The boxes are listed below in die coordinates of the current floorplan (die
3,867 x 1,289 um, core (10.12, 10.88) to (3856.64, 1275.68)). The member
area is that of the by-module synthesis of the frozen RTL before scan
insertion, and a bank is estimated at 37,000 um2 (the vectors less r, the
40:1 of x and the shift's compares, over four). The frozen netlist's cells
grew by about 1.4 times from that report to the scan-inserted and placed
netlist, on which the outline's 45% is measured (section 9.1). The share is
therefore the member area times 1.4 over the rows inside the box.

===========  ==============================  ===================================  =============  =====
Region       Members                         Box x0, y0 to x1, y1 (um)            Members (um2)  Share
===========  ==============================  ===================================  =============  =====
output       ``u_output``                    3336.54, 774.86 to 3856.64, 1275.68         43,071    23%
projection   ``u_projection`` less capture   2613.44, 466.20 to 3856.64, 774.86         123,700    45%
SP0 capture  ``lower_data``, ``lower_read``  20.12, 466.20 to 703.22, 516.20              1,000     4%
lane 0       lane 0 and bank 0               796.31, 620.53 to 1673.33, 1201.40          76,000    45%
lane 1       lane 1 and bank 1               1673.33, 620.53 to 2550.35, 1201.40         76,000    45%
lane 2       lane 2 and bank 2               796.31, 39.66 to 1673.33, 620.53            76,000    45%
lane 3       lane 3 and bank 3               1673.33, 39.66 to 2550.35, 620.53           76,000    45%
===========  ==============================  ===================================  =============  =====

The output box lies east of FA3's halo and north of the centre channel. The
result pins stand within it, from x = 3366.54 um, one channel width east of
FA3, to the core's east edge. The box keeps the unit out of the write channel
over FA2 and FA3, where it spread and left 20,000 to 26,000 of the overflow
at the east end in every route of run r15. A blockage of that channel would
also keep out the factor write staging and the spares. The projection box is
the centre channel east of the halos of GR1 and FA2, beside port 0 of SP1 and
port 1 of IB, and the SP0 capture stays over SP0's read port so that its read
keeps its half cycle.

The new long paths are full cycles between registers. At the 1.4 ns/mm of
repeated route of section 10.2 they are as listed below.

==================================================  ==============  =============
Path                                                Length (mm)     Route (ns)
==================================================  ==============  =============
result writes into the output unit's 40-way decode  up to 2.3       up to 3.2
``lower_data``, SP0 capture to spectra operand      1.91 to 4.15    up to 5.8
``rhs_data``, b buffer to a lane accumulator        up to 3.80      up to 5.3
==================================================  ==============  =============

A full cycle leaves about 11.7 ns after the setup uncertainty, clock to
output, setup and on-chip variation, so ``lower_data`` fits with its 2:1
multiplexer, and ``rhs_data`` leaves about 6.4 ns for the accumulator's
54-bit subtraction. Both paths count in the probe's setup limit
(section 9.5).

Lane l is ``u_solver.lanes[l].u_lane`` with its bank. The four boxes meet at
the bay's centre (1673.33, 620.53), where the bay crosses the channel's
centre line, and reach the outer edges of the macro rows (y = 1201.40 and
39.66). Each box is w wide from x = 1673.33. Its rows are a quarter of the
bay (237.01 x 426.54 um) and, along the channel, half the channel's height
(154.33 um) over the width w. w is the least width at which those rows reach
A / 0.45, where A is the largest group's member area on the scan-inserted
netlist. The planned A of 1.4 x 76,000 = 106,400 um2 gives w = 877.02 um, so
the boxes run from x = 796.31 to 2550.35 um and stay clear of the channels
west of FA1 and GR0 and east of FA2 and GR1.

The boxes meet at the centre, so each lane's operand registers can stay
within 140 um of it, as the half-cycle read of section 10.2 requires (unmix
Design Review, B1). With five lanes the fifth lane has no bank and no region,
and its operand registers are held to the same 140 um.

The netlist is synthesized flat, and the flow finds each region's cells by
name and cone. Every flip-flop keeps its RTL path as its name
(``u_solver.lanes[1].u_lane.product[1]``), so a unit's registers are those
whose names begin with its instance path. A combinational cell belongs to a
unit when every flip-flop that its output reaches through combinational
cells is that unit's. It also belongs to bank l when every flip-flop in its
input cone is the bank's or one of its selects (its bits of
``lane_read_rows``, ``work_index`` and k) and at least one is the bank's,
which takes in the read multiplexers. Cells that reach only macro pins or
ports, or two units, belong to no region.

One procedure assigns the members in both placement scripts, on the
scan-inserted netlist before global placement. The same scripts size the
lane boxes from the members' area that the procedure finds and create every region,
because scan replacement follows the floorplan. The output, projection and
capture boxes come from the macros that the scripts find.

The floorplan check of CI fails when a box differs from its derivation, a
member lies outside its box after placement, a unit's members number less
than 90% of its cells in the by-module synthesis report, or a lane operand
register lies more than 140 um from the bay's centre. The outline and the
macros stay as they are. The banks remove about 1% of the cell area
(estimate), and the utilization below 45% stays a listed miss with its new
figure, because a smaller outline would narrow the centre channel.

10 Routing probe
================

This section is added to the specification as section 9.5, after section 9.4.

The banks and regions are fixed in the specification only after a routing
probe of the changed netlist. The changed RTL is synthesized, placed with its
regions and taken through the clock tree as in run r14. The clock-tree
database is then routed globally with the flow's layer adjustments (0.45,
0.35, 0.15 and 0.15 on met1 to met4), one congestion round, no pin access
and two threads, as in the first probe of run r15, which gave 328,101 on the
frozen netlist. The probe must give the results below.

=================================================  ===================  ==========================
Result                                             Required             Expected
=================================================  ===================  ==========================
members outside their boxes                        none                 none
members of each unit, of its by-module cells       90% or more
share of each box's rows, placed                   reported             about 45% or less
share of each box's rows, after the tree           reported             about 55% in the lane boxes
overflow in each box                               reported
lane operand registers from the bay's centre       140 um or less
lane nets longer than 300 um                       reported             far fewer than 831
half-cycle read slack, placed and after the tree   0 ns or more
setup WNS after the tree, ss_100C_1v60             -1.104 ns or better
wire at x = 1.0 to 2.5 mm, half-perimeter          reported             about 3.4 m
global-route overflow                              235,000 or less      about 170,000
=================================================  ===================  ==========================

The setup limit is run r14's figure after the tree, and the overflow limit
is run r15's estimate for the banks alone. A probe above it means that the
banks are not placed beside their lanes, and section 9.4 is revised first.
Run r15 counted 831 lane nets longer than 300 um in the frozen layout. The
share after the tree assumes the growth of the frozen layout's cells from
43.4% to 52.8% (section 14).

The expected figures are estimates. The set takes about 1.2 m of the
window's 4.56 m of wire away, 0.66 m by the banks, about 0.28 m by
projection, whose b and SP0 buses still cross the window, and about 0.25 m
by the lanes' long nets. In run r15 the deletion of 0.79 m of window wire
left 208,029 and that of 1.97 m left 109,432, which puts 1.2 m near 170,000.
Zero overflow is not expected. With the nets of the vectors, projection,
output, long lane nets and clocks all deleted, such a route still left 30,506
(run r15). The probe's overflow by region chooses the next change. Its first
candidates are the sequencer's per-lane selects decoded in the lanes and the
reduction placed between the lanes and the reciprocal square root.

11 Verification
===============

These rows add to the rows ``test=drops`` and ``test=numerics`` of the run
table in the specification, section 13 (Verification), and the paragraph
after them follows that table.

==================  ==========================================================================
Run                 Cases for the banks
==================  ==========================================================================
``test=drops``      two more events that reach 30 or more active dyes and drop a position
                    below 4, so that the moves of x cross every bank in frames over 13 cycles
``test=numerics``   its event with 30 or more active dyes, whose back substitutions over 22 or
                    more positions would expose a work read through the lane ports
==================  ==========================================================================

Every event reads x through the lane ports in its gradients and its result,
and starts each back substitution from z. Every line search at 10 or more
active dyes reads x on two lanes at once, and from 14 active dyes its tagged
read reaches a row above 0, which the events of 30 or more active dyes
cover. The workload and random runs follow events with more active dyes by
events with fewer, so a stale entry at or above k that a step read would
show as a mismatch. The bench stays a black box, so the banks need no other
bench change.

12 Open points
==============

The points below are not settled by this change.

* Five lanes are given a rule but have not been placed or probed. The probe
  runs at four lanes, and the 140 um area round the bay's centre has not been
  checked for the operand registers of five lanes.
* If ``lower_data`` or ``rhs_data`` limits setup in the probe, the b buffer
  and the spectra operand registers can be held to the west end of the
  projection box. Their placement within the box is not planned.
* The 1.4 growth is the frozen netlist's average. The banks hold a larger
  share of flip-flops than the netlist as a whole, so their scan replacement
  may grow them more, and the scripts size the lane boxes from the area that
  they find rather than from the planned figure.
* The placer uses one target density over the core. Whether it meets every
  box at its share is shown only by the probe's share and overflow of each
  box.

13 Status
=========

The banks of section 7 are built (commit 54f0ee9), and sections 2 to 7 and
11 now stand in the specification (sections 1.1, 1.2, 3.2, 7.6, 7.9, 8.3
and 13 there). Run r17 probed them without regions. With the clock-tree
stage's setup repair, setup after the tree is -0.899 ns against the limit of
-1.104 ns, and the clock-tree database overflows by 237,621 against the
limit of 235,000 (328,101 for the frozen netlist), with 4.077 m of wire in
the window. Without that repair the overflow was 230,447 and setup
-2.523 ns.

The regions of section 9 were built in a trial flow and are not adopted.
The installed OpenROAD keeps every cell outside a region's group out of the
region's boxes in global placement and legalization, whatever the region's
type, so an inclusive region acts as a fence. A workaround that placed the
members first gave a congestion estimate of 1,000,468 and setup of
-9.087 ns at placement (run r17, section 3). Sections 8 to 10 therefore stay
as planning text, and the next change is chosen from the probe's overflow
without regions.
