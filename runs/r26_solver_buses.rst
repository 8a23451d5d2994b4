===============================================
Run r26: the solver's buses across the bay cuts
===============================================

Run r26 asked whether the lanes' 4:1 operand rotations, through which every
lane takes every factor macro's read data, every bank's z and both Gram
macros' words, are what keeps the solver's wiring on the cuts beside the bay.
It measured every signal net of run r25's clock-tree database (112,716 nets,
OpenROAD on two threads) and counted, in the bench on a bound monitor, the
rotation that the sequencer selects for each operation kind. Nothing in the
repository was changed, and the measurement scripts and scratch copies were
kept in the build cache only.

1 Rotation by operation kind
============================

Six of the ten operation kinds (gradient, dot, square, z dot, back
substitution and x update) start their window at a column that is a
multiple of 4, so lane l already reads factor macro l, bank l and Gram entry
l. Only the four kinds of the Givens downdate (row, z row, pivot, start)
select any other source. The census on the workload, drops and random runs
is given below.

==========================  ==============================  ==================
Kind and operand            Uses (workload, drops, random)  Rotation other
                                                            than the lane
==========================  ==============================  ==================
dot, factor                 7,616, 167,596, 4,596           0, 0, 0
z dot, z                    1,378, 13,693, 876              0, 0, 0
back substitution, factor   8,852, 217,556, 5,140           0, 0, 0
row, factor                 1,096, 41,672, 180              800, 31,183, 140
z row, z                    212, 4,324, 40                  159, 3,250, 31
pivot, factor               53, 1,081, 10                   40, 812, 7
start, factor               10, 186, 2                      2, 124, 2
==========================  ==============================  ==================

Every gradient issue (168,008) had a Gram rotation of 0. A row or z row item
needs each of its two entries in two lanes in one cycle, so lanes that read
only their own macro would need two cycles an item. That adds about 42
cycles to the worst drop (299 to about 341 against the specification's 300),
a hand count that was not simulated. A scheme in which each lane also reads
the source of lane l XOR 2 on its b and z paths, and the reduction rotates its
pair adders by the row's column mod 4, gave the same results and the same
cycle figures in all ten bench runs on a scratch copy of the RTL (event
2,478, drop 299). A copy with the difference pair left unrotated failed
drops and workload.

2 Nets across the cuts
======================

The classes of net that span the cuts at x = 1,300 um (the bay's west edge
over FA1 and GR0) and x = 2,200 um (over FA2 and GR1) are listed below.

===================================================  ============  ============
Class                                                x = 1,300 um  x = 2,200 um
===================================================  ============  ============
lane operand logic, into one lane from outside it    232           0
lane products and results                            165           0
lane internal                                        141           0
factor read data                                     108           48
Gram read data                                       64            48
result0 and result1                                  64            69
frame_a, frame_b, alpha                              33            0
rhs_data                                             17            0
other solver logic (reduction, rsqrt, sequencer,     117           411
vectors, stores)
outside the solver, clock and other                  258           213
all signal nets                                      1,199         789
===================================================  ============  ============

The placement puts the rotation muxes of all four lanes together at
x = 1,340 to 1,660 um, and the reduction's frame muxes on the 1,300 um cut,
while the registers of lanes 0, 1 and 2 stand west of the bay (median
x = 1,311, 1,052 and 1,156 um). At x = 2,200 um the crossing is the
reduction, the reciprocal square root (x = 2,040 to 2,730 um) and the r
store (2,740 to 3,000 um), not the lanes.

3 Diagnosis
===========

If each lane took only its own macro and bank, about 32 nets would leave the
west cut for certain (the Gram port 1 words, which no gradient needs with
four lanes) and up to 44 more if the factor repeater trees were rebuilt, at
most 6% of the 1,199. At the east cut 16 of 789 would leave. The rotations are
not what holds the wiring on the cuts. A lane moved beside its own macro
would put about 300 of its interface bits across the west cut for 40 that
stop crossing. The wiring across the cuts belongs to the datapath between
the lanes, the reduction, the reciprocal square root and the vectors, so the
remedy named in run r23 stands: that datapath must carry fewer bits across
the bay's edges, which is a change of the microarchitecture that this run
does not design.

Two small findings were made on the way:

- The ``feedback_enable`` registers of lanes 1 to 3 have a constant input,
  because only lane 0 takes feedback, and the synthesis by module keeps them
  and their 24-bit feedback muxes, since ``unmix_lane`` is mapped once for
  all four lanes. They serve no function (78 load pins of result1).
- The bench ends with ``$finish`` after a failure, so a simulator's exit
  status is 0 either way. The project's own runners read the ``BENCH PASS``
  or ``BENCH FAIL`` line (scripts/index_checks.py).

4 Not checked
=============

The partner scheme was not synthesized, placed or timed, the two-cycle row
items were not simulated, and the five-lane build was not run. The cut
estimates of section 3 are models on the present placement.
