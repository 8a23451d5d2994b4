=======================================================
Planned change: solver lanes beside their factor macros
=======================================================

1 Design
========

The clock-tree database does not route. On the netlist mapped by module
(run r20) the one-round route probe overflows by 156,888, and 80.4% of the
listed overflow lies at x = 1.0 to 2.5 mm, where the solver bay crosses the
centre channel. Every solver unit stands round that crossing, because the
specification places the lane operand registers where the half-cycle reads
of all four factor macros meet (unmix Specification, sections 9.2 and 10.2),
and the macros above and below it block every signal layer.

The change places each lane with its vector bank in the centre channel
beside its own factor macro and its Gram macro. Dot products already read
lane l's entries from FA l only, so only the Givens rotations need entries
of other macros. Those are staged at the reduction, which stays in the bay
with the sequencer, the reciprocal square root and the stores' address
logic. Each lane gets its own factor bypass. The macros, the outline, the
pins and every cycle cost of the specification stay as they are.

The change was reviewed, and this revision answers the review (unmix Design
Review, section 6). It also re-derives the target on the netlist mapped by
module, which removed a third of the overflow before any change of the
layout. On that baseline the change is estimated to leave the window's wire
where it is (section 7), because the lanes now sit compactly at the crossing
and their buses to the bay would grow by more than their own wire leaves the
window. The change is therefore not built as it stands. Section 12 gives the
steps that come first.

2 Capacity of the window
========================

The SRAM LEF's obstructions cover met1 and met2 over the whole macro less
0.62 um at each edge, and met3 and met4 over 96.8% and 97.8% of it. A macro
therefore has no signal track on any of the four layers, and the routing
area is the die less the macros.

The tracks of one 6.9 um gcell over free rows are derived below. The met1
rails take 2 of every 8 met1 tracks, and the met4 straps (1.6 um, one every
13.57 um) take 2 of about 14.75 met4 tracks. Capacity is rounded down to
whole tracks after the adjustment.

=====  ==========  =====  ========  =========  ==========  ========
Layer  Direction   Pitch  Tracks    Left by    Adjustment  Capacity
                   (um)   a gcell   the grid
=====  ==========  =====  ========  =========  ==========  ========
met1   horizontal  0.34   20.3      15.2       0.45        8
met2   vertical    0.46   15.0      15.0       0.35        9
met3   horizontal  0.68   10.1      10.1       0.15        8
met4   vertical    0.92   7.5       6.5        0.15        5
=====  ==========  =====  ========  =========  ==========  ========

The model gives 16 horizontal and 14 vertical tracks a gcell. The router's
own totals after the adjustments are 783,305 horizontal and 656,088
vertical units (run r20), which over the 51,198 gcells clear of the macros
is 15.30 and 12.81 a gcell. The capacities below use the router's figure,
spread evenly over those gcells. A unit is one track across one gcell edge,
6.9 um of wire.

===========================================  ========  ==========  ========
Region                                       Gcells    Capacity    Routed
                                                       (units)     wire
===========================================  ========  ==========  ========
window, x = 1.0 to 2.5 mm, full height       22,431    630,631     4.351 m
bay, x = 1.436 to 1.910 mm, full height      12,627    354,999     2.449 m
centre channel inside the bay                3,036     85,355      0.589 m
centre channel of the arms, x = 1.0 to 2.5   6,512     183,080     1.263 m
mm less the bay
===========================================  ========  ==========  ========

Over the macro columns of the window a vertical cut meets only the centre
channel, the north channel and the south strip (455.92 um, 66 gcells), which
is 1,057 horizontal tracks by the model and about 1,010 by the router's
figure. In the bay it meets 1,289 um, 2,989 tracks by the model and about
2,860 by the router's figure.

3 Demand of the window
======================

The demand is counted from the route guides of the run r20 probe, gcell by
gcell. The count matches the usage that the router lists in 19,652 of its
20,000 listed gcells, and its total (914,773 units) is within 0.2% of the
router's 915,976. The counts were made outside the flow from the probe's
guides and the clock-tree database of run r20, and make does not rebuild
them. The window holds 3.456 m of half-perimeter wire and
586,166 units of routed demand (4.045 m, a ratio of 1.170). Of that demand,
34,011 units lie in gcells inside the macros, where the capacity is 0. They
are routes that the one congestion round pushed across a macro. Over the
whole die such gcells hold 46% of the listed overflow.

The demand by region is listed below as the mean over the region's free
gcells, with the 95th percentile of the horizontal figure and the overflow
of the region's gcells at the capacity of section 2.

=============================  ==========  ==========  ==========  ========
Region                         Horizontal  95th pct.   Vertical    Overflow
                               mean        horizontal  mean        (model)
=============================  ==========  ==========  ==========  ========
window, free gcells            99.0%       163%        73.9%       79,527
bay                            95.5%       163%        84.8%       47,706
centre channel inside the bay  137.9%      176%        89.2%       21,265
centre channel of the arms     123.4%      163%        77.0%       27,339
bay north of the channel       102.6%      163%        107.0%      21,683
west of the window             39.4%       105%        20.8%       1,604
east of the window             46.4%       111%        35.4%       5,998
=============================  ==========  ==========  ==========  ========

The model's overflow, 137,735 with the gcells inside the macros, is 88% of
the router's figure, because the router's own capacity is lower near pins
and taps. The window's wire is split below by the unit that drives each
net, found by tracing every cell back from the registers that it feeds.
r and the reciprocal square root already stand east of the window, and
projection, which run r19 found outside it, now fills the bay south of the
channel (89,254 um2 of its 156,365 um2).

=======================================  ========  ===========================
Unit                                     Window    Placement, median x (mm)
                                         wire (m)
=======================================  ========  ===========================
``u_reduce``                             0.569     2.14
``u_projection``                         0.424     1.81
``u_sequencer``                          0.350     2.35
lanes 0 to 3                             0.999     1.53, 0.97, 1.17, 1.45
vector banks 0 to 3                      0.576     1.81, 1.56, 1.60, 1.86
factor and Gram store logic              0.299     1.90, 1.42
``u_regs``, top and unassigned buffers   0.213
``u_rsqrt``, r, ingress, output          0.028     3.33, 3.71, 2.78, 3.34
total                                    3.458
=======================================  ========  ===========================

The units' figures sum to 3.458 m against the probe's 3.456 m because each
is rounded.

Against the netlist mapped flat (run r19, t_d58, 3.99 m), the nets longer
than 300 um fell from 1.72 m to 1.07 m and the shorter nets rose from 2.22 m
to 2.34 m. Mapping by module removed most of the long wire that this change
was meant to remove.

4 Target
========

A region's limit is taken from the spread of its own gcells. Each region's
demand was scaled down evenly until the one-round overflow of its gcells
fell to a given share of today's, and the mean usage at that scale is
listed below.

=============================  ==========  ============  ===========  ========
Region                         Mean today  10% of the    1% of the    None
                               (H and V)   overflow      overflow     left
=============================  ==========  ============  ===========  ========
window, free gcells            87.6%       61.3%         50.8%        33.3%
bay                            90.6%       63.4%         51.7%        36.3%
centre channel inside the bay  115.7%      79.8%         67.1%        53.2%
centre channel of the arms     102.2%      73.6%         61.3%        38.9%
=============================  ==========  ============  ===========  ========

The limits of the earlier issue of this change (75% of the window, 85% of
each region) covered a peak of only 1.18 times the mean and are withdrawn.
The limit is now the mean at which 1% of the overflow is left, because the
flow's further congestion rounds cannot be relied on to spread a larger
remainder (five rounds raised the overflow in run r15). The window must
come to 51% of its capacity or less and the bay to 52% or less. In wire at
the window's ratio of 1.170 the limits are listed below.

================================  ==========  ===========  ====================
Region                            Capacity    Demand at    Half-perimeter wire
                                              most         at most
================================  ==========  ===========  ====================
window (51%)                      4.351 m     2.219 m      1.90 m
bay (52%)                         2.449 m     1.274 m      1.09 m
================================  ==========  ===========  ====================

The window holds 3.456 m, so 1.56 m (45%) has to leave it, and the bay has
to lose about 0.81 m of its 1.90 m. Those limits hold only while the spread
stays as it is. A layout that lowers the peaks against the mean can take
more, and only a probe of that layout shows it, so the acceptance
(section 11) judges the probe's overflow by region and a cut at each edge
of the bay, not the means alone.

5 Candidates
============

Each candidate is listed below with the wire that it takes out of the
window on the r20 baseline, its cycle cost at four lanes (event of 12 dyes
without a drop, against 2,478 and the specification's 2,900, and the drop
at position 0 of 13, against 299 and 300) and its effect on the half-cycle
read.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 20 20

   * - Candidate
     - Wire out of the window
     - Cycles
     - Half-cycle read and pins
     - Outcome
   * - full-cycle factor and Gram reads registered beside each macro
     - none by itself, 160 flip-flops added
     - +1 on every factor-bound and Gram-bound row: event about 2,659,
       drop about 312
     - read shortened to about 100 um, the turnaround of unmix
       Specification, section 7.2, becomes 9 cycles
     - rejected, the drop exceeds 300 and the turnaround exceeds 8
   * - wider bay, IB moved to the north row's east end, GR1 east by 520 um
     - none, routing area of the window +20%
     - none
     - GR1 then stands over the in_* pins, and the ingress logic has no
       rows at the south edge
     - rejected, +18.6% of capacity took only 27% of the overflow away
       (run r19)
   * - projection held east of the window
     - 0.42 m (its own 0.39 m and 0.04 m of its nets to the bay)
     - none
     - SP0's read runs 3.5 mm through its extra register stage
     - needed, section 12
   * - r and the reciprocal square root moved east
     - none, run r20 places both east of 2.5 mm already
     - none
     - none
     - not needed
   * - Gram entry l to lane l only, at four lanes
     - 48 port 1 nets of GR0 and GR1, about 0.04 m
     - none, gradients at four lanes read aligned quads
     - removes the 4:1 Gram mux of every lane at four lanes
     - part of the change, kept for five lanes (section 6)
   * - lanes and their banks beside their factor macros
     - about 0 m net: 0.75 m of the groups' own wire leaves, and their
       buses add about 1.45 m in place of 0.69 m (section 7)
     - none, with the staging of section 8, if the work scalar read keeps
       its cycle (section 9)
     - dot-product reads within 1.0 mm
     - not built as it stands
   * - narrower datapath
     - none, the specification fixes 24-bit values and exact 53-bit sums
       (unmix Specification, section 4)
     - none
     - none
     - not allowed

Three lanes would cost about 3,200 cycles against 2,900, so the lane count
stays at 4. No candidate reaches the 1.56 m of section 4 on its own.

6 Lanes and their macros
========================

Dot products, the back substitution and the gradient keep lane l on one
macro of each store at four lanes. Every factor-bound operation starts at a
column that is a multiple of 4, so lane l multiplies column c with
c mod 4 = l, which FA l holds and bank l stores. A gradient reads an aligned
quad, so lane l takes Gram entry l, which GR0 gives to lanes 0 and 1 and GR1
to lanes 2 and 3. Only the downdate reads entries of other macros.

At five lanes a gradient cycle m covers dyes 5m to 5m + 4, which are
aligned with the quads in one cycle of four. ``gram_rotate`` and the port 1
Gram inputs therefore stay in ``unmix_lane`` under a generate for
SOLVER_LANES = 5, and at four lanes the generate leaves them out. The
factor-bound steps use four lanes at either count (unmix Specification,
section 7.1), so the factor wiring of this change holds at five lanes. The
five-lane Gram reads cross the bay as today, and five lanes are not placed
or probed.

The read-after-write bypass of FA l moves from the crossing into lane l's
group, at its operand registers. The staged write data (24 bits) and the
bypass select reach it as full-cycle paths from the write staging in the
north channel and from the sequencer. The Gram store is written only over
APB while the engine is idle and has no bypass, so no Gram path passes the
crossing.

The groups stand in the centre channel as fenced regions, one a macro
column. A fence keeps out the repair buffers of the buses that pass it, so
each box leaves a strip of 4 rows (10.88 um) along each macro face, which
gives the boxes 286.9 um of the channel's 308.66 um. The buses that pass a
box number about 1,300 nets, each with at most one buffer there (about
13,000 um2), and the read data of each macro keep their pin buffers in the
strip on their own face. The strips of the four columns hold 61,000 um2, so
they stand at about 25%. The north channel and the south strip lie beyond
the macros and take no lane.

The area of every unit after the tree is measured in run r20 (cells traced
back to the registers that they feed). Taps and the buffers that no
register claims add 14% on average, given below in parentheses. The rows
and their shares are listed below.

==================================  ==============  ======================  ============
Region                              Rows (um2)      Members (um2)           Share
==================================  ==============  ======================  ============
lane 0 box, x = 0.10 to 0.743 mm    184,500         lane 0 and bank 0,      51% (58%)
                                                    94,697
lane 1 box, 0.743 to 1.436 mm       198,800         90,058                  45% (52%)
lane 2 box, 1.910 to 2.633 mm       207,400         90,827                  44% (50%)
lane 3 box, 2.633 to 3.336 mm       201,700         90,715                  45% (51%)
bay, full height                    599,540         reduction 132,637,      52% (60%)
                                                    sequencer 87,035,
                                                    reciprocal square
                                                    root 72,246, store
                                                    logic 22,515
east end, x = 3.336 mm to the       412,800         projection 156,365,     60% (68%)
core edge, y = 0.466 mm up                          output 55,155,
                                                    r 35,955
west end of the channel, x < 0.10   27,800          APB and registers       60% (68%)
mm                                                  16,657
south strip under IB                18,000          ingress 10,399          58% (66%)
==================================  ==============  ======================  ============

The lane boxes and the bay stay at or below 63% with their share of taps
and buffers, but the east end does not. Moving the reciprocal square root
into the bay was chosen because its output feeds the scale multipliers in
the same cycle, and run r20's worst paths end there. The cells of the die
fill 57% of the rows that join the channel, so no allocation brings every
region to the outline's 45%.

Ingress and the in_* port registers keep the south strip under IB, which
lane 3's box excludes. Projection, with the b double buffer (1,920
flip-flops), moves to the east end, beside IB's port 1 and SP1. Lane 0's
operand registers lie within 1.0 mm of its read pins (FA0 bit 0 at
x = 0.161 mm, GR0 bit 15 near 1.08 mm), and the read keeps a margin of
2.3 ns at that length (section 9).

7 Wire after the change
=======================

The window's wire after the change is estimated below from run r20's
classes. Buses are measured from each group's centre to the bay's centre
(x = 1.673 mm), clipped to the window, with 0.3 mm for the height, because
the central units fill the bay from south to north. Per net in the window
that is 0.97 mm for lane 0 (centre 0.42 mm), 0.88 mm for lane 1, 0.90 mm for
lane 2 and 1.13 mm for lane 3 (centre 2.98 mm), 3.88 mm for one net of each
group. A broadcast to all four groups spans the window, 1.8 mm. Net counts
are from the RTL's ports.

=================================================  ========  ========
Structure                                          Today     After
=================================================  ========  ========
central units' own nets (reduction, sequencer,     0.936 m   0.936 m
store logic)
reciprocal square root's own nets, moved into the  0.023 m   0.225 m
bay
projection's own nets                              0.392 m   0 (east
                                                             end)
lane and bank nets inside groups 0 and 3           0.630 m   0
lane and bank nets inside groups 1 and 2, clipped  0.468 m   0.344 m
to each box
nets between groups and central units today        0.368 m   none
nets between groups today (rotation inputs, x      0.320 m   none
moves, bank reads)
products, results and bank ports to the bay, 170   none      0.660 m
nets a group
broadcasts to the groups (operands, results,       none      0.540 m
pair, operation word, bank controls), 300 nets
FA reads to the frame and pair registers, 96 nets  none      0.084 m
b to the lanes, 24 nets a group, from the east     none      0.100 m
end
x moves between neighbouring banks, 96 nets        none      0.072 m
SRAM pin nets and all other nets                   0.319 m   0.319 m
total                                              3.456 m   3.280 m
=================================================  ========  ========

With projection held east, the window comes to about 3.28 m, against the
limit of 1.90 m. Without projection's move it comes to about 3.67 m, more
than today. The groups' own wire that leaves the window (0.75 m) is
outweighed by buses that run about six times farther a net than today's. The
bay keeps the central units (0.94 m, and 0.23 m for the reciprocal square
root that joins them) and the bay's half of the buses (about 0.6 m), about
1.8 m against its limit of 1.09 m. The estimate rests on the
port counts and on centres, and the central units' wire may fall when they
are held inside the bay, which only a placement shows.

8 Downdate operands
===================

The reduction captures entries j and j + 1 of the row being read, as it
does today for the frame registers, and holds them in a pair register (48
flip-flops). In the next cycle the pair goes to every lane in place of the
lane's own factor entry. Lanes 0 and 3 take entry j and lanes 1 and 2 entry
j + 1, as the rotation schedule of unmix Specification, section 7.6, has
them. The z pair (z[j] and z[j + 1]) is formed from the banks' z ports
without a register. Each lane's factor input becomes a 2:1 multiplexer (own
entry or the pair), and its z input a 2:1 of its bank's z and the z pair.

The staging adds one cycle between the read and the lane operand register
of a rotated row. The row reads are issued one cycle earlier, which the
addresses allow because they depend on the active list only, so the cycle
is hidden in the shadow of the 13-cycle recurrence. The pivot's second
entry (j + 2 of row j + 1) is not touched by frame j, so its read moves one
cycle earlier in the same way.

The first frame's squares of a and b move from lanes 0 and 1 to the
reduction's two scale multipliers, which take frame_a and frame_b from the
half-cycle read. In that mode the scale factor's high half is signed, and
the pair sum takes the multiplier's full 48-bit product (a·a up to 2^46)
before the rnd(·, 17) and the saturation of the normal output. Through the
normal output a = 0.75 would saturate. The reference model's notes state
the same width.

The downdate's first cycle reserves both scale multipliers for the first
squares, and the sequencer issues no other scale in that cycle. The line
search's move is counted inside its own cost (k + 12 + ceil(k/F) + 5),
so the rule adds no cycle, and the drop costs exactly what unmix
Specification, section 7.3, gives. The reference model, sections 7.3, 7.6
and 7.8 of the specification and the acceptance stay as they are. Whether
the built sequencer meets the rule is shown by ``drop_cycles``, where 300
fails. The cycle figures are listed
below.

======================================  =====  ======  ======  =========================================
Figure                                  Limit  Today   After   Held by
======================================  =====  ======  ======  =========================================
event with 12 active dyes, no drop      2,900  2,478   2,478   dot products and gradients unchanged
drop at position 0 of 13                  300    299     299   row reads one cycle earlier, first squares
                                                               in the reserved scale multipliers
triangular-solve row turnaround             8      8       8   lane-local factor read and bypass
======================================  =====  ======  ======  =========================================

9 Timing of the new paths
=========================

Full-cycle paths are budgeted at ss_100C_1v60 with 13.333 ns, 0.4 ns of
uncertainty, 0.15 ns of skew, 0.5 ns of clock to output, 0.3 ns of setup and
5% on-chip variation, which leaves (13.333 - 1.35) / 1.05 = 11.41 ns for
cells and wire. Cells are counted at 0.31 ns each and repeated route at
1.4 ns/mm. Each route runs from the registered source to the far end of the
group or unit at the other end, in the layout of section 6. The paths are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 12 10 12 14

   * - Path
     - Route (mm)
     - Cells
     - Total (ns)
     - Slack (ns)
   * - lane product to the reduction's lane sum and ``operand0``
     - 2.20
     - 24
     - 10.52
     - +0.89
   * - work scalar read, ``work_index`` to a bank's 10:1, 4:1 at the
       reduction, into ``rsqrt_value``
     - 4.00
     - 30
     - 14.90
     - -3.5
   * - bank z or x port with its select leg, 4:1 at the reduction, back
       to the farthest lane
     - 4.00
     - 12
     - 9.32
     - +2.09
   * - line-search denominator from the x scalar
     - 2.84
     - 20 to 23
     - 10.2 to 11.1
     - +0.3 to +1.2
   * - r read with its ``r_index`` leg, east end and back
     - 4.00
     - 9
     - 8.39
     - +3.02
   * - tagged read ``x_tag`` into the line search, registered before the
       output-scaling multiply
     - 2.10
     - 12
     - 6.66
     - +4.75
   * - lane results into the argmax
     - 2.10
     - 10
     - 6.04
     - +5.37
   * - ``nonpositive`` to the sequencer
     - 2.10
     - 13
     - 6.97
     - +4.44
   * - x scalar to ``result_value`` and the output unit
     - 3.50
     - 10
     - 8.00
     - +3.41
   * - staged write data and bypass select to lane l's bypass
     - 1.90
     - 4
     - 3.90
     - +7.51
   * - b buffer at the east end to lane 0's gradient accumulator
     - 3.30
     - 16
     - 9.58
     - +1.83

The work scalar read fails. It is run r20's worst path today (-0.742 ns
after the tree, about 1.8 mm and 30 cells, with the banks at the crossing),
and spreading the banks adds about 2.2 mm to it. A register at the bank's
read would cost one cycle in every step that uses the work scalar, and
those cycles are not yet counted, so this path alone keeps the change from
being built as it stands. The tagged read ``x_tag`` gets a register before
the output-scaling multiply, where it would otherwise arrive at about
13.6 ns. If its read cannot be issued a cycle earlier, the line search
gains a cycle and the worst drop costs 300, exactly the limit.

The 56 per-lane selects are ``a_select`` (3 bits), ``b_select`` (3),
``c_select`` (2), ``gram_rotate`` (2), ``factor_rotate_a`` (2) and
``factor_rotate_b`` (2) of each lane. Every one of them steers only the
capture multiplexer of ``operand_a``, ``operand_b`` or ``operand_c1``, so
each path that it steers ends at the operand register, one multiplexer
after the select. Decoded in the lane from the operation word, the selects
settle at 0.5 + 4.61 x 1.05 = 5.34 ns and reach the operand registers at
about 6.2 ns, before the half-cycle read data (7.25 ns) and within the full
cycle (12.48 ns) of every premuxed source. The multiplier, the accumulator
and the result are steered by ``update_mode``, ``force_zero``,
``gradient_finish`` and ``feedback_next``, which stay registered signals
outside the operation word, and ``feedback_next`` is already registered in
the lane. No select therefore needs a register of its own or lands a cycle
late.

The half-cycle reads are budgeted as in unmix Specification, section 10.2,
with the changes below. Route changes count at 1.4 ns/mm with the 5%
variation, 1.47 ns/mm.

===============================================  =========  ==========  ==========
Read                                             Route      Muxes       Margin
===============================================  =========  ==========  ==========
FA0 to FA3 into the frame and pair registers,    1.80 mm    4:1         0.827 ns
one pin buffer for each branch                                          (budget)
FA l and GR0 or GR1 into lane l                  1.00 mm    2:1 and     2.32 ns
                                                            bypass
===============================================  =========  ==========  ==========

The lane margin is 0.827 ns plus 0.8 mm less route (1.18 ns) plus the
smaller multiplexer (0.3 ns x 1.05). Each FA data pin now drives two
branches, one to its lane and one to the frame and pair registers, each
with its own pin buffer, so the macro sees one added buffer input (about
2 fF, 0.01 ns). The frame read measured +0.044 ns on FA3 in run r17 and
must be measured again after the change. Every SRAM figure rests on the
typical model and is an estimate.

10 Netlist, floorplan and pins
==============================

The changes to the RTL are listed below. Each keeps the module and
instance names of the specification.

* ``unmix_lane``: at four lanes the Gram input becomes entry l (16 bits),
  the factor input own entry or pair (2:1), the z input own bank or z pair
  (2:1), and the selects are decoded from the operation word.
  ``gram_rotate`` and the port 1 inputs stay under a generate for
  SOLVER_LANES = 5. The factor bypass mux moves in from the factor store.
* ``unmix_factor_store``: the read-after-write bypass leaves it, and it
  sends the staged write data and the bypass select of each macro to its
  lane.
* ``unmix_reduce``: the pair register and z pair, the signed square mode of
  the scale multipliers with its full-width product tap, and a register on
  ``x_tag`` before the output-scaling multiply.
* ``unmix_sequencer``: the operation word in place of the per-lane selects,
  row reads of rotations and pivots one cycle earlier, and both scale
  multipliers reserved in the downdate's first cycle.
* ``unmix_solver``: the new buses.

The change adds 48 flip-flops of the pair register and 24 of the ``x_tag``
register (about 1,900 um2) and the signed mode. It removes about 88 4:1
multiplexers a lane (about 1,900 um2) and adds 72 2:1 multiplexers a lane
(about 800 um2), so the cell area falls by about 2,500 um2. The macros, the outline, the pins
and their edges stay as they are.

11 Acceptance
=============

The change is judged in two stages. The first stage is the built change
on the trial flow, and the second is the sign-off of the design that
includes it. The results required are listed below.

====================================================  =====================  =================
Result                                                Built change, after    Sign-off
                                                      the tree
====================================================  =====================  =================
``FIGURE event_cycles``                               2,478                  2,478
``FIGURE drop_cycles``                                299                    299
bench, every run of unmix Specification, section 13   pass                   pass
lane operand registers to their read pins             1.0 mm or less         1.0 mm or less
members outside their boxes                           none                   none
share of each lane box and of the bay, with taps      63% or less            63% or less
mean demand of the window, probe                      51% or less            reported
listed overflow by region and cut at each bay edge    reported               reported
probe overflow, flow adjustments                      reported               0
setup WNS, ss_100C_1v60                               +0.3 ns or better      0 ns or better
half-cycle read slack                                 0 ns or more           0 ns or more
====================================================  =====================  =================

The stage bar of +0.3 ns keeps a margin for the route, which run r16 could
not measure because its route overflowed (-1.10 ns after the tree, -5.94 ns
at sign-off). Run r20 stands at -0.742 ns after the tree, so the built
change must also recover that path (section 9).

12 Open points and the steps that come first
============================================

The overflow that remains on run r20 lies as below (listed gcells, which
the router caps at 20,000).

===========================================  ========  =====
Region                                       Listed    Share
===========================================  ========  =====
window                                       54,623    80.4%
of which inside the macros (capacity 0)      21,465    31.6%
west of the window                           5,313     7.8%
east of the window                           8,014     11.8%
===========================================  ========  =====

The change acts on the window only. The overflow west and east of it
(19.6%) is left, and the east end's share grows when projection moves
there. The overflow inside the macros comes from routes pushed across them
by the crowded channel, so it falls only when the channel's demand falls.

The points below stay open.

* The change as planned gives no net gain on the r20 baseline
  (section 7), and the work scalar read fails by about 3.5 ns
  (section 9).
* Projection held east of the window is worth about 0.42 m and needs no
  RTL change. It is the first step and is measured by the probe.
* The spread after a move is not known. Before any RTL is changed, the r20
  netlist is placed with the lane groups in the boxes of section 6 and
  probed. That measures the spread and the groups' own wire, though its
  buses still carry the rotation inputs that the change removes, so it
  overstates them.
* If the window stays above 51%, a step that this change does not contain
  is needed, and the floorplan of unmix Specification, section 9, is then
  reviewed again.
* The cost of a register on the work scalar read and of the ``x_tag``
  register, the cell count of the lane sum at 2.2 mm, and whether OpenROAD
  places the boxes without the non-convergence that run r17 met on small
  boxes.
* The share of the east end (68% with taps) exceeds 63%.
* Five lanes are not placed or probed.

13 Outcome of the first steps
=============================

Both steps of section 12 were measured before any RTL change. Projection
held east of the window moved 0.14 m of wire out of it and raised the
placement's congestion estimate by 11% (run r22). The lane groups placed in
boxes (run r23, trials L1b, L2b, L3 and L3b) raised the probe of the placement
before repair 2.4 to 3.3 times, because the nets between the groups grew
faster than their own wire left the edges of the bay, and one set of boxes
did not converge in global placement. The change is therefore not built.
Run r23 also found that the frozen outline cannot hold the solver's wiring
(30 congestion rounds leave 67,594 of overflow, against 3,879 on a strip of
4,350 x 1,450 um), so the step that this change does not contain is a
solver with less wire or a larger outline.
