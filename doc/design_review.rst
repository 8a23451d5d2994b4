===================
unmix Design Review
===================

1 Findings
==========

The plan was reviewed before design work in three independent reads that had
only the requirements and the plan. Each read worked concrete cases through
one kind of failure (ordinary operation, limits and mode changes, and
budgets) and reported only faults that it could show. The changes that
followed were reviewed the same way, and their cases are listed as S1 to S5.
The faults are listed below with the fix made to the plan and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A drop at 13 active dyes that removes position 0 needs 12 rotations
       of 13 to 16 cycles, and it cost 292 to 328 cycles against 300.
     - high
     - Line search at one candidate a cycle, 12 rotations of 13 cycles with
       the other rows rotated in the shadow, back substitution over 12. The
       drop costs 299. The reciprocal square root takes an operand each
       cycle with a latency of 8.
     - ``test=drops``, figure ``drop_cycles``
   * - R2
     - With the Gram macros at the east end, FA0's read pins lay 1.4 to
       1.8 mm from the lanes, which broke the half-cycle read.
     - high
     - South row reordered SP0, GR0, GR1, IB, SP1, lanes near x = 1.43 mm,
       all read pins within about 1.43 mm and buffered within 100 um.
     - floorplan timing report of the farthest read bit, ``signoff`` slack
   * - R3
     - After a downdate the old z no longer solves L z = b, and a new
       forward solve costs 100 cycles that the drop budget left out.
     - medium
     - The rotations are applied to z as well.
     - ``test=drops``, bit exact against the model
   * - R4
     - The lower row is 3,392 um with its channels and halos, not 3,212 um,
       so cell areas of 0.46 to 0.50 mm2 gave an outline too narrow.
     - medium
     - Floor of 0.50 mm2. Below it the channels without port faces are
       narrowed, then the outline is the narrowest strip that holds the row
       and the utilization shortfall is listed as a miss.
     - outline calculation at RTL freeze, floorplan check in CI
   * - R5
     - The skip of the dropped dye as a qualifier on four lane candidates
       needs 25 to 29 spare cells against 20 gates, which a trial synthesis
       in the full library hides.
     - high
     - The skip acts at the active mask by deferring the clear of the
       dropped dye's bit. ECO budgets are counted in spare-cell types.
     - paper ECO, then the revision B script's cell count, ``signoff``
       equiv on revision B
   * - R6
     - Equal 16-bit Gram rows give a diagonal of 0 or -1 LSB, and a dye
       entering just above the tolerance gives a line-search denominator of
       0. The reciprocal square root of either is undefined.
     - high
     - Diagonal floor excludes the dye and flags the result. A denominator
       at or below 0 gives a step of 0, all dyes at or below 0 are dropped
       and x is clamped at 0.
     - ``test=numerics``
   * - R7
     - The spectra macros clocked below the projection clock gate see no
       edge during a table load while the engine is idle.
     - medium
     - All macro clocks hang above the datapath clock gates.
     - ``test=tables``
   * - R8
     - Spares sized at exactly 3% fall below 3% after revision B, and a cap
       flag 1.5 mm from the status register needs repeaters that use up the
       sticky bit's 10 gates.
     - medium
     - Spares at 3% plus revision B's use, resettable spare flops, and the
       per-event cap flag is a live status bit in ``unmix_regs``.
     - spare-cell report on revision A and on revision B
   * - R9
     - The grid was fed on the west and east edges, but the east edge has no
       pins. Fed from the west alone, the drop is about four times larger.
     - medium
     - Fed on the west edge only, met5 sized for 3% from there.
     - ``signoff`` ir with power sources on the west edge only
   * - S1
     - Software polls BUSY low, then an event arrives before its table
       write, and projection reads a half-loaded spectra table.
     - high
     - CTRL.RUN admits new events. Table and settings writes are refused
       while RUN or BUSY is 1.
     - ``test=tables``
   * - S2
     - A core reset mid-event empties ingress while the sender goes on with
       the same event, so all later events are misframed.
     - high
     - A beat whose tag differs from its event's tag starts a new event and
       the partial one is discarded.
     - ``test=core_reset``, ``test=framing``
   * - S3
     - A short APB reset leaves the core's acknowledge of an old access
       high, and it completes the next access with old data.
     - high
     - Minimum reset length of 24 ``clk`` cycles and 16 ``pclk`` cycles
       (320 ns at the rated clocks), a whole handshake cycle. The hold
       registers and the core's response registers have no reset. The hold
       registers load only at the edge that raises the request, so an APB
       reset cannot change the address and data of a transfer that the core
       still takes.
     - ``test=apb_reset`` with cut transfers while the bus carries another
       slave's write, ``test=core_reset``
   * - S4
     - The Givens recurrence formed a*v - b*u after the reciprocal square
       root, 16 cycles a rotation, and the worst drop cost 335 cycles.
     - high
     - The next pivot's a*v - b*u is formed during the reciprocal square
       root, which leaves 13 cycles in the loop.
     - ``test=drops``, figure ``drop_cycles``
   * - S5
     - Revision B's deferred clear fires again after the dropped dye has
       been added back, clears its mask bit and lets an active dye be
       selected twice.
     - high
     - The clear is made by the held index at the next add or drop, and the
       add retires the index to 40 or above, which matches no dye. The skip
       ends at the add, and no flop is needed (unmix Revision B Engineering
       Change, section 2). This fix replaced the reviewed one and has not
       had a review of its own.
     - ``test=skip`` on revision B against the model, which fails on the
       same RTL without the retire; ``signoff`` equiv on revision B

2 Items found sound
===================

The reads also checked the budget of an event without a drop, the
throughput, the capacity of the tables and buffers, the Gram and factor
address maps for three to five lanes, the ownership of each macro port, the
port budgets with all ports registered, the pins on each edge, eight chains
of about 1,300 flops, and the need for a lockup latch only from ``pclk`` to
``clk``, and found no fault in them. The budget of an event without a drop
left out dependent rejections and a second drop, which miss the cycle limit
(specification, sections 7.5 and 7.6).

3 Findings from layout
======================

The layout runs of the frozen netlist found the faults below, which the
plan's budgets did not show because they assumed a cell area of 0.57 mm2
against the 1.03 mm2 that was placed. The fix of L1 changes the
architecture, and it is planned and reviewed (section 5) but not made. The
fix of L2 changes the floorplan and was reviewed as section 4 gives.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Between x = 1.1 and 1.8 mm the centre channel needs about twice the
       horizontal tracks that it has, and global routing overflows by
       442,714. The vectors and the sequencer's selects and strobes into them
       take about a third of the channel's demand, the lanes a fifth.
     - high
     - Planned and reviewed (section 5), not made: a bank of x, the work
       vector and z beside each lane with its own decode, x read through the
       lane ports, x compacted on a drop by moves instead of a shift, and
       placement regions that hold the output unit to the east end, keep
       projection out of the solver's region and place each lane whole with
       its bank. Run r15 puts the banks alone at about -28% of the overflow
       and the whole set at about -48%, so zero overflow needs a further
       change.
     - runs r08, r10 and r15, then the global route of the changed netlist
   * - L2
     - With all the width left over at the east end, the solver spreads
       along 2.6 mm of the 309 um centre channel, and both the overflow and
       the solver's paths follow from that length (placed WNS -1.346 ns,
       run r08).
     - high
     - The width that the south row leaves over stands as a full-height
       solver bay between GR0 and GR1 and between FA1 and FA2.
     - run r12 (overflow -38%, WNS -0.285 ns with the repair of
       section 4), runs r13 and r14

4 Review of the solver bay
==========================

The floorplan change of L2 was reviewed in one read that had only the
requirements and the plan. It worked the outline, the rows, the pins on each
edge, the port budgets, the half-cycle reads, the power feed, the spare
reach, scan and the routing layers through the changed plan, and found the
faults below. The rest showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The factor row spans 3,306 um, so the farthest read bit lies at least
       1,653 um from any lane position, 227 um farther than before. The
       budget's 1.8 mm route holds only while the lane operand registers
       stay within about 140 um of the bay's centre, and the old layout
       missed the read by 1.095 ns after placement.
     - high
     - None to the plan yet. The reads are timed in every placed and
       clock-tree run. Moving the rotation and bypass multiplexers out of
       the half cycle is the fix if a read misses.
     - ``place_sram_read.rpt`` of runs r12 to r14 (every read met in r14)
   * - B2
     - The half-cycle budget has no term for on-chip variation on the clock
       path, which costs about 0.23 ns at FA3's read clock pin.
     - medium
     - The clock tree balances each macro clock pin with its capture
       registers, and the read is judged on propagated clocks after the
       tree.
     - ``cts_sram_clock.rpt`` of the clock-tree run
   * - B3
     - In MX, GR0's port 0 side pins lie on its west edge, 683 um from the
       bay, and FA2's read port side pins on its east edge.
     - medium
     - None. With GR0, FA2 and FA3 in R180 (run r12, trial t7) the reads
       from FA2 and GR1 came out 0.28 and 0.35 ns worse and WNS 0.37 ns
       worse, so the macros stay in MX.
     - run r12
   * - B4
     - In MX the factor read port's two upper address bits lie on the north
       face, which section 9.2 did not say.
     - low
     - Section 9.2 says so. The write channel carries them.
     - not yet covered: the detailed route of run r15 is too far from
       clean (2.86 million violations) to judge these pins' access
   * - B5
     - Section 9.1 still gave 587 um for the east end at the planning size,
       where it is 519.78 um at any width.
     - low
     - Section 9.1 corrected.
     - none needed
   * - B6
     - The bay was called 454.02 um of free rows, where the rows between
       the halos are 474.02 um wide.
     - low
     - Section 9.1 gives both, and utilization counts the rows.
     - ``scripts/utilization.tcl``
   * - B7
     - The results table gave figures of the old floorplan.
     - low
     - The README names the run and floorplan of every figure.
     - README


5 Review of the planned wiring change
=====================================

The planned change of the solver's wiring ("Planned change: wiring of the
solver"), which answers L1, was reviewed in one read that had only the
requirements, the plan and the change. It worked the cycle costs, every
vector read and write in every phase of the solver at every active count and
dropped position, the moves of x on a drop, the regions against the free
rows, the long paths, the half-cycle reads, spares, scan, clocks and the
lane counts, and found the faults below. The cycle costs (2,478, 299 and 8)
and the moves of x showed no fault. The change is fixed in the plan only
after its routing probe.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The line search's tagged read of x[t - 9] had no row select. At 14
       active dyes and t = 13, lane 0 would return x[0] where x[4] is
       needed, and the 13-dye worst drop would not show it.
     - medium
     - Lane (t - 9) mod 4 gets row floor((t - 9)/4) from the line-search
       column, which trails the stream by nine positions, and the tag's 4:1
       selects by the tag mod 4.
     - bench events of 30 or more active dyes (``test=drops``,
       ``test=numerics``)
   * - W2
     - The lane boxes were sized at 45% of the area before scan insertion,
       about 63% once placed and 77% after the tree, in the window that the
       change means to relieve.
     - medium
     - The boxes are sized on the scan-inserted members' area (w = 877.02 um
       at the planned 106,400 um2), and the probe reports each box's share
       and overflow. The regions were not adopted (run r17), so no box is
       built.
     - run r17 (regions trial)
   * - W3
     - The new long paths were understated: SP0's data to projection runs
       up to 4.15 mm and the b buffer to the lanes up to 3.8 mm.
     - low
     - Figures corrected. Both fit a full cycle. Holding the b buffer and
       the spectra operand registers to the west end of the projection box
       is kept as the remedy.
     - setup in the routing probe
   * - W4
     - The bank's ports gave no path for the start e = z of a back
       substitution.
     - low
     - The path is stated: the top row reads z through the bank's lane
       port and the reduction's z operand multiplexer.
     - every bench event
   * - W5
     - The banks had no clear, while the plan clears the vectors when an
       event starts.
     - low
     - The plan no longer clears them, because no step reads an entry at or
       above k, and the gradient at k = 0 takes 0 in place of x.
     - bench runs that follow large events by small ones
   * - W6
     - Lane counts other than four: a fifth lane had no bank or region,
       and three lanes put the stream and tagged reads on one bank.
     - low
     - Five lanes: operand registers within 140 um, no bank. Three lanes
       are stated as unsupported, with both reasons.
     - not covered: five lanes are not placed or probed
   * - W7
     - Wording: an unclear percentage, areas in a column named cells, and
       the lane ports' use in the gradient and result.
     - low
     - Corrected.
     - none needed

6 Review of planned change 2
============================

The planned change "Planned change: solver lanes beside their factor
macros" was reviewed in one read that had only the requirements, the plan
and the change, and its findings are listed below with the fix made to the
change or the reason for none. The fixes of C2, C8, C9, C10, C12 to C15 and
the target of C1 are made in the plan. C1's zero overflow, C3 to C7 and C11
stay open until the change is built and probed, and the change is not built
as it stands, because on the netlist mapped by module (run r20) it is
estimated to leave the window's wire where it is, and the lane boxes that
were to measure it raised the overflow (run r23).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The region limit of 85% left 15% for a spread of 1.5 between the
       bay's mean and its hot gcells, so a bay at its limit still had hot
       gcells at 128%.
     - high
     - Limits taken from the spread of run r20's gcells: the mean at which
       an even cut leaves 1% of a region's overflow, 51% for the window and
       52% for the bay (1.90 m and 1.09 m of half-perimeter wire). Listed
       overflow by region and a cut at each edge of the bay added to the
       acceptance. Open until probed.
     - route probe of the built change, overflow by region
   * - C2
     - At five lanes, gradient cycle m covers dyes 5m to 5m + 4, and lane 0
       wired to GR0 bits 15:0 read dye 4 where dye 5 was needed, so about
       30 of 40 gradients were wrong.
     - high (five lanes)
     - ``gram_rotate`` and the port 1 Gram inputs stay under a generate
       for SOLVER_LANES = 5. The factor-bound steps use four lanes at
       either count, so the specification's five-lane sections stand.
     - not covered: five lanes are not simulated with the change
   * - C3
     - The bypass stayed at the crossing, so FA0's read ran 1.8 mm out and
       1.0 mm back to lane 0, a margin of -0.33 ns.
     - high
     - FA l's bypass moves into lane l's group and leaves
       ``unmix_factor_store``. Staged write data and select are full-cycle
       paths (+7.51 ns). The Gram store has no bypass. Open until placed.
     - half-cycle read slack of the placed change
   * - C4
     - The bay's arms were given both to the central units and to lanes 1
       and 2, so the central units stood at 132% of what was left.
     - medium
     - One area table from the units measured in run r20. Lanes stay in
       the centre channel, the bay holds the central units at 52% (60%
       with taps and buffers).
     - share of each box and of the bay, placed change
   * - C5
     - The 40 um face strips left the lane boxes 228.66 um high, and lanes
       0 and 3 stood at 75.5% and 69.2%.
     - medium
     - Strips of 4 rows (10.88 um) for about 1,300 bus nets with at most
       one buffer each. Boxes one macro column wide, 44% to 51% (50% to
       58% with taps and buffers).
     - share of each box, placed change
   * - C6
     - Lane 3's box took the south strip under IB and the channel where
       projection, the b buffer and IB's readers stand.
     - medium
     - Lane 3's box excludes the south strip, which keeps ingress.
       Projection and the b buffer move to the east end, 60% (68% with
       taps and buffers), above 63%, so the east end stays open.
     - share of the east end, placed change
   * - C7
     - Measured to group centres and clipped to the window, the buses gave
       2.74 to 2.84 m against 2.73 m, and the FA reads to the crossing had
       no row.
     - medium
     - Recomputed on run r20 from group centres, clipped, with rows for
       the FA reads, b and the x moves. The window comes to about 3.28 m
       with projection held east against the new limit of 1.90 m, which
       keeps the change from being built.
     - probe of r21 placed with lane boxes, before any RTL change (run
       r23: every set of boxes raised the overflow 2.4 to 3.3 times)
   * - C8
     - The drop cost 163 or 164 cycles by whether scale0 was busy, while
       the plan requires exact costs.
     - medium
     - Both scale multipliers are reserved in the downdate's first cycle,
       the drop stays at 299, and the formulas and model are unchanged.
     - ``test=drops``, figure ``drop_cycles`` (300 fails)
   * - C9
     - Selects decoded in the lanes were checked only against the read
       data, and a select on a full-cycle path would arrive at 14.3 ns.
     - medium
     - None needed. All 56 selects steer only the capture multiplexers of
       the operand registers, reached at about 6.2 ns. The multiplier,
       accumulator and result are steered by registered signals outside
       the operation word.
     - setup of the built change
   * - C10
     - Acceptance allowed -0.3 ns of setup after the tree against the
       specification's 0 ns.
     - medium
     - 0 ns or better at sign-off, with a stage bar of +0.3 ns after the
       tree.
     - ``signoff`` setup, clock-tree report of the built change
   * - C11
     - The overflow of about 30,000 that run r15 left with two thirds of
       the window's wire deleted was not addressed, yet the acceptance
       required 0.
     - medium
     - Located on run r20: 80.4% of the listed overflow in the window
       (31.6% inside the macros), 7.8% west and 11.8% east. Projection
       held east is the first step, and the acceptance is staged.
     - route probe by region
   * - C12
     - Routes were measured from group centres, not from registered
       sources to far ends, and moved paths were missing. ``x_tag`` failed
       at 13.6 ns into the output-scaling multiply.
     - low
     - Table redone from registered sources to far ends with the missing
       paths, ``x_tag`` registered. The redone table shows that the work
       scalar read fails by about 3.5 ns, which is open.
     - setup of the built change
   * - C13
     - The first squares' output width was not stated, and a = 0.75 would
       saturate through the normal output.
     - low
     - The square mode passes the full 48-bit product to the pair sum.
     - ``test=drops`` bit exact against the model
   * - C14
     - The frame and pair read was called unchanged, but its nets gained
       a second sink, at a measured slack of +0.044 ns.
     - low
     - One pin buffer for each branch, and the read is measured again.
     - ``place_sram_read.rpt`` of the built change
   * - C15
     - Figures disagreed: bay margin, place of r, shares, select settling,
       track counts, the full-cycle-read candidate and the removed muxes.
     - low
     - Corrected.
     - none needed

7 Review of the turned SP1
==========================

The change that turns SP1 into the south-east corner and widens the solver
bay (specification, sections 9.1, 9.2, 11.1 and 11.3) was reviewed in one
read that had only the requirements and the plan. The review recomputed the
south row (3,125.62 um), the bay (720.82 um), the east end beside FA3
(253.30 um) and the neck over SP1 (42.10 um) and found them right. Its
findings are listed below with the fix made in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - FA2 and FA3 move east by 266.80 um and the bay's centre by half of
       that, so the farthest factor read grows from about 1.82 to 1.95 mm,
       which at the budget's 1.4 ns/mm projects the last measured slack of
       +0.044 ns to about -0.15 ns.
     - high
     - Distance restated as 1.95 mm. The read was timed on the placed
       layout before the change was taken: the farthest FA3 bit ran
       2.51 mm with +0.221 ns and the worst FA3 bit kept +0.051 ns, every
       macro read positive (run r25, typical model, estimate).
     - ``place_sram_read.rpt``, run r25
   * - F2
     - The clock tree's last column node, on the channel's middle at
       x = 3.61 mm, falls inside the turned SP1.
     - medium
     - Section 11.1 states that every clock buffer stands at the nearest
       free row point, so the last column's node and feeds stand beside
       SP1 and in the neck. The tree was built with 34 regions and 77 taps
       and the clock report passes (skew 0.332 ns at ss).
     - clock report, run r25
   * - F3
     - The plan tied SP1's port 1 on the east and south edges, but under
       R270 its two upper address bits land on the west face, and its east
       face holds only read outputs.
     - low
     - Faces restated: address and control tied on the south strip, the
       upper address bits on the west face, dout1 left open.
     - floorplan check (orientation), LVS at sign-off
   * - F4
     - The bay's centre is near x = 1.80 mm, not 1.83 mm.
     - low
     - Corrected.
     - none needed
   * - F5
     - The cut over the macro columns was given as 456 um of rows, which
       counts the die margins and halos, and the new cut over SP1 and FA3
       was not mentioned.
     - low
     - Restated as 391.72 um of rows (431.72 um between the macro
       bodies), and the 125.16 um cut over SP1 and FA3 is named with the
       nets that cross it.
     - route probe by region, run r25
   * - F6
     - The planning derivation of section 9.1 still used the upright row
       of 3,392.18 um and said that the east end holds the output unit at
       any width.
     - low
     - The derivation is marked as taking every macro upright, and "at any
       width" is dropped.
     - none needed
   * - F7
     - The plan called SP1 the only macro whose turn widens the bay, but a
       turned SP0 saves the same width.
     - low
     - The reason is given: a turned SP0 leaves 42 um of the west edge
       beside the centre channel for 105 pins that need 143 um.
     - none needed

8 Review of the paired lane operands
====================================

The change that gives each lane its own factor macro and bank and one
partner (l XOR 2) on its b and z paths, in place of the 4:1 rotations
(specification, sections 7.2, 7.10, 8.3 and 10.2), was reviewed in one read
that had only the requirements and the plan. The review worked every step at
m = 0 to 3 and found the lane roles, the rotation algebra, the start item,
the last frame, five lanes and the costs of sections 7.3, 7.5 and 7.6
(2,478 and 299 cycles) sound. Its findings are listed below with the fix
made in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The pivot item's sum of squares lies on lanes 0 and 2 at m = 0, a
       pair that no pair select gives, and the plan gave no rule for it.
     - medium
     - The start and pivot items take the four-lane sum, with the idle
       lanes' products at 0, as the RTL does.
     - bench, drops and workload runs (the worst drop removes position 0
       of 13, with frames at every m)
   * - P2
     - The half-cycle budget used a 1.8 mm route where the farthest FA3
       bit ran 2.51 mm, so its 1.142 ns margin does not hold.
     - medium
     - The budget is re-based on 2.51 mm: margin 0.099 ns, and -0.40 ns
       with twice the typical read. The read is judged on the placed
       design.
     - ``place_sram_read.rpt``, run r28
   * - P3
     - One shared ``partner_select`` bit cannot set lanes m and m + 1 to
       their own source and the other two to the partner.
     - low
     - One bit for each lane, with the bits of each item stated.
     - bench, drops run
   * - P4
     - Lane indices lacked mod 4, and the z row's entries were said to be
       held by the factor macros.
     - low
     - Every index is taken mod 4, and the z row names banks m and m + 1.
     - none needed
   * - P5
     - The Gram term of a forward row or a new diagonal can be any entry
       of its group, and after the change only one lane gets each entry.
     - low
     - The reduction keeps its own 4:1 select of the group for that term.
     - bench, numerics run
   * - P6
     - The feedback multiplexer of lanes 0 and 1 was not placed, and on
       the read path it would cost 0.5 ns.
     - low
     - It sits after the operand registers, at the multiplier's inputs.
     - half-cycle read report, run r28

9 Review of the Gram macros west of the bay
===========================================

The change that puts GR0 and GR1 west of the solver bay and SP0 east of it,
beside IB and SP1, with projection fenced in the centre channel east of the
bay (specification, sections 9.1 and 9.2), was reviewed in one read that
had only the requirements and the plan. The review found the row geometry,
the Gram reads with four lanes, SP0's read path, the APB table loads, the
macro faces in MX and their tie-offs, GR0's pins beside the west-edge pins,
the ingress path, the cuts over the macro columns, the macro clock pins, IR
drop, scan and the pin counts sound. Its findings are listed below with the
fix made in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - If the fence kept other cells out, FA2's and FA3's read buffers,
       the clock nodes of the east columns and the spares could not stand
       in the channel east of the bay (a FA3 bit would detour about
       350 um).
     - medium
     - The plan states that the fence is an inclusive region for the
       global placer alone and is released before legalization.
     - spare check and half-cycle read report, run r29
   * - S2
     - With five lanes, port 1 of GR0 is read on the south strip, about
       1.83 mm from the bay, with no budget.
     - medium
     - The plan states that a five-lane build needs a floorplan of its
       own. Five lanes were not placed before the change either.
     - none; five lanes are not built
   * - S3
     - The Gram read from GR0 at the west end has no line in the
       half-cycle budget.
     - low
     - GR0 is named with the factor reads, and its reads are judged on
       the placed design.
     - ``place_sram_read.rpt``, run r29
   * - S4
     - The sketch put the solver over SP0's column and was one character
       too long.
     - low
     - Redrawn.
     - none needed
   * - S5
     - The plan gave neither projection's area nor the fence's share.
     - low
     - The fence stage prints both and stops above a 60% share.
     - placement log, run r29
   * - N1
     - Outside the change: the half-cycle budget leaves out the clock-path
       variation between regions (0.315 ns), which would take the FA3
       read's margin to -0.216 ns.
     - medium
     - The plan says that the variation is judged in the timing after the
       clock tree, and the read is timed there.
     - setup after the clock tree, run r29
   * - N2
     - Outside the change: an event of 7 active dyes costs 979 cycles,
       not 980.
     - low
     - Corrected.
     - none needed

10 Review of the factor macros by lane pair
===========================================

The change that puts FA2 west of the solver bay and FA1 east of it, so that
each lane's own factor macro and its partner's stand on one side
(specification, sections 9.1 and 9.2), was reviewed in one read that had
only the requirements and the plan. The review found every lane's factor
and bank reads on its own side, the factor writes, the pin faces, the route
crossings and the cycle costs sound. Its findings are listed below with the
fix made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Lane 1 still took its Gram entry from GR0 at the west end and its
       partner's factor word from FA3 at the east end, so its sources
       spanned the strip and its worst read stayed as long as in run r29.
     - high
     - GR0 now holds entries 0 and 2 of each group and GR1 entries 1 and
       3 (section 8.2), so lanes 1 and 3 read GR1 beside the bay. A table
       word's two entries are written into both macros through their byte
       masks.
     - bench, tables and numerics runs; ``place_sram_read.rpt``, run r31
   * - A2
     - With the clock-path variation between regions (0.315 ns), the
       half-cycle margin of section 10.2 is about -0.22 ns at 2.51 mm.
     - medium
     - The read is judged in the timing after the clock tree, as section
       10.2 states, and A1 shortens the longest reads.
     - setup after the clock tree, run r31
   * - A3
     - Section 9.1 still named the read buffers of FA2 and FA3 in the
       projection fence.
     - low
     - Corrected to FA1 and FA3.
     - none needed
   * - A4
     - The miss quoted for run r29 (-0.345 ns at 2.97 mm) is smaller than
       section 10.2's budget gives for that length (-0.577 ns).
     - low
     - The figure is the measured one and is quoted as such. The budget's
       1.4 ns/mm is a planning figure.
     - none needed
   * - A5
     - Section 11.1 balances the macro clock pins against the registers
       that capture their read data, but gives no target for the write
       ports.
     - low
     - None in this change. The write ports' setup and hold are timed
       with every other path.
     - setup and hold after the clock tree

11 Review of the derivative on a larger outline
===============================================

The derivative ``unmix_wide`` (specification, section 15) was reviewed in two
reads that had only the requirements and the plan. The first read the plan's
outline for the derivative before the specification's section was written,
and its findings are D1 to D5. The second read section 15 while the first
trial's placement ran, before any trial's global route was judged, and its
findings are W1 to W6. The second read found the macro positions, the
channel heights and the track ratio, the west and south pins, the macro read
delay, the port budgets, the IR-drop estimate and the spare count sound.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Every level must pass for the design to be signed off, and ``unmix``
       keeps its routing misses, so the derivative cannot change the
       release verdict.
     - high
     - No change to ``unmix`` or its limits. The specification says that
       ``unmix`` keeps the verdict open and that the derivative gives the
       figures for a decision on the block's area.
     - the README's verdict per level
   * - D2
     - The rule's outline gives about 7.77 mm2, and a strip of 8.17 mm2
       still overflowed after 30 rounds in run r23, so a cap of 8.0 mm2
       left no room to grow.
     - high
     - The rule's outline is a start. Overflow is read by place and unit
       and fixed by placement first, the outline grows at most once by the
       measured ratio, within 8.8 mm2, and is then fixed.
     - the global routes of trials A, C and G (runs r41 and r44): the
       outline grew once by 1.138 and routed worse, so trial C's outline
       is kept and its overflow is listed; run r56 routed it with that
       overflow and run r57 ran the sign-off command on the route (SIGNOFF
       OPEN, each miss listed)
   * - D3
     - A window of die areas fixes neither the outline nor its 3:1 shape,
       and revision B's die could differ from revision A's inside it.
     - medium
     - The floorplan check holds the die to the level's settings and to
       3:1, and revision B's die is held by its frozen check.
     - ``make ci-floorplan``; ``unmix_wide_revb`` frozen check
   * - D4
     - The centre channel is not twice as tall, and a cut over the macro
       columns gains 1.73 to 1.81 times the tracks, not twice.
     - low
     - Figures derived in section 15.2 from the placed macros.
     - the specification, section 15.2
   * - D5
     - The cell-count ceiling of the limits allows 114,000 cells, below
       the frozen netlist's 116,599 of an earlier synthesis.
     - low
     - None. The netlist mapped by module has 99,053 cells and passes.
     - the size check in every sign-off run
   * - W1
     - The taller centre channel puts lanes in its middle about 160 um
       farther from each factor face, which leaves the farthest half-cycle
       read about 0.47 ns short with the clock variation between regions.
     - high
     - The derivative's global placement is timing-driven, the reads are
       judged on the placed design, and a region for the lanes' operand
       registers is the next step if they miss. The reviewer's other
       remedy, giving the height to the write channel, was not taken,
       because its tracks reach the centre channel's nets only through the
       40 um channels between the factor macros.
     - ``place_sram_read.rpt``: +0.062 ns at FA3 placed and +0.023 ns
       setup after the tree (runs r40 and r41); on the grown outline of
       trial G the read missed by 0.735 ns (run r44)
   * - W2
     - The first clock branch spans 1,203 um and takes a repeater by the
       plan's own rule, which the insertion table left out.
     - medium
     - Table redone: N = 3.60 ns, mean insertion 5.40 ns, skew target
       0.36 ns.
     - ``make clock-report`` on the final layout; run r46 measured the
       tree's slew (2,556 clk pins over 150 ps at ss) and a repair of the
       region trees, not kept
   * - W3
     - The core was 0.03% under the rule, and the rule's area leaves out
       the clock tree and repair buffers.
     - medium
     - The core is rounded up to 584 rows by 10,458 sites. The rule counts
       the scan-inserted netlist as for the frozen outline, and the later
       growth is reported as a figure.
     - ``make ci-floorplan`` and ``make utilization``
   * - W4
     - By the 45% definition of section 9.1 the derivative fills about 20%
       of its free rows, which that section would list as a miss.
     - medium
     - The specification says that the derivative's outline is not an
       RTL-freeze outline and that its rule counts the macros. Both
       figures are reported with their definitions.
     - ``make utilization``
   * - W5
     - The growth rule fired only on demand above tracks at the worst cut,
       which the plan's own estimate puts at 78%, so an overflow like run
       r23's left no next step.
     - medium
     - Growth is triggered by a converged route's overflow, by the ratio
       of routed demand to capacity in the overflowing window, capped at
       8.8 mm2, and an overflow left there is a listed miss.
     - run r44: trial C's route kept 10,008 after 240 rounds, the ratio
       1.138 grew the outline to 8.670 mm2 (trial G), and the miss is
       listed in signoff/pending; run r47 held the solver in a region on
       the grown outline (trial I), which placed worse
   * - W6
     - 131 result pins at the frozen outline's 1.93 um pitch need 253 um,
       more than the 223.30 um span.
     - low
     - None needed. The span ends where the frozen core ends, and at the
       pin placer's minimum of 1.36 um the pins need 178 um.
     - ``make ci-floorplan``, pins by edge
