===================
unmix Specification
===================

1 Design
========

unmix is the nonnegative spectral unmixing engine of a full-spectrum flow
cytometer's acquisition ASIC. It solves the dye abundances of each event from
its 48 detector areas by active-set nonnegative least squares (Lawson and
Hanson) against a loaded panel of up to 40 dyes. The block is one flat sky130hd
design of about 38,000 standard cells (estimate) and nine OpenRAM macros,
clocked at 75 MHz. The ASIC carries one engine.

1.1 Data flow
-------------

An event passes four units in order. Ingress writes its 48 areas and its tag
into one of two slots of the ingress buffer. Projection correlates the event
with the reference spectra into the right-hand side b = A'y while the solver
works on the previous event. The solver runs the active-set iterations against
the Gram store and the factor store. Output sends the 40 abundances with the
tag, the active count and the status flags. The tables, the tolerance and the
iteration cap are loaded over APB while the engine is idle.

The units are listed below with their modules and storage. Each module is in
its own file.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function and storage
   * - top
     - ``unmix``
     - wiring, clock gates ``u_gate_lanes``, ``u_gate_vectors``,
       ``u_gate_projection``, reset synchronizers ``u_reset_core``,
       ``u_reset_apb``, handshake synchronizers ``u_sync_request``,
       ``u_sync_acknowledge``
   * - APB slave
     - ``unmix_apb``
     - APB3 protocol and the request side of the handshake, the only logic
       on ``pclk``
   * - registers
     - ``unmix_regs``
     - control, panel size, tolerance, cap, status, event count, table
       access port
   * - ingress
     - ``unmix_ingress``
     - beat capture, framing by tag, slot control, ingress buffer IB
   * - projection
     - ``unmix_projection``
     - two 24x16 MAC lanes, spectra store SP0 and SP1, b double buffer
   * - solver
     - ``unmix_solver``
     - groups the seven units below
   * - sequencer
     - ``unmix_sequencer``
     - active list, active mask, exclusion mask, iteration control, argmax,
       line search, drop index
   * - lane
     - ``unmix_lane``
     - one 24x24 MAC lane, ``SOLVER_LANES`` copies (4 or 5, planned 4)
   * - reduction
     - ``unmix_reduce``
     - sum across lanes, scale by the stored reciprocal
   * - reciprocal square root
     - ``unmix_rsqrt``, ``unmix_rsqrt_seed``
     - seed table, interpolation and one Newton step, one operand a cycle
   * - vectors
     - ``unmix_vectors``, ``unmix_vector_bank``
     - r in flip-flops, and a bank of x, the work vector and z beside each
       factor lane (section 8.3)
   * - Gram store
     - ``unmix_gram_store``
     - address map and read pipeline of GR0 and GR1
   * - factor store
     - ``unmix_factor_store``
     - address map, write staging and read-after-write bypass of FA0 to FA3
   * - output
     - ``unmix_output``
     - result buffer, result beats and backpressure
   * - wrappers
     - ``unmix_sram_512x32``, ``unmix_sram_256x32``, ``unmix_clock_gate``,
       ``unmix_sync``, ``unmix_reset_sync``
     - the only places where macros and kit cells are instantiated

1.2 Throughput
--------------

The instrument needs 20,000 events/s, which is 3,750 cycles an event at
75 MHz. An event that ends with 12 active dyes after D drops must take at most
2,900 + 300 D cycles, whatever it did on the way, dependent rejections
included, and at the active count that each drop finds. The shortest events
meet it, 2,478 cycles with no drop and 3,150 with one. Each dependent
rejection at 12 active dyes adds 253 cycles and a second drop adds 725, so
the design misses the limit with two rejections (2,984 cycles), with a
rejection at 12 in a one-drop event (3,403) and with two drops (3,875).
Sections 7.5 and 7.6 give the costs.

The solver has four lanes. Five lanes are accepted by the architecture and are
covered by the cost formulas of section 7. Three lanes are not supported, for
two reasons. A downdate at three lanes needs two lane cycles for each row, and
that rotation schedule is not implemented (section 7.6). With three vector
banks the line search's stream read of position t and its tagged read of
position t - 9 fall in the same bank, because 9 is a multiple of 3
(section 8.3).

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The block has two clocks and two modes. There is no clock mux. In shift mode
the tester drives both clock ports from one source in phase.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Clock
     - Functional mode ``func``
     - Scan shift mode ``shift``
     - Loads
   * - ``clk``
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz), from the tester
     - the registers that software sees, the macros and the datapath
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns, same source and phase as ``clk``
     - ``unmix_apb``, ``u_sync_acknowledge``, ``u_reset_apb``

``scan_mode`` is static during test. It forces both synchronized resets
inactive. ``scan_en`` selects shift in the scan flops and drives the test
enable of the clock gates. In functional mode both are held at 0.

2.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through a two-flop
``unmix_reset_sync`` in their own clock. The logic leaves reset on the
second or third rising edge after the pin rises. Each reset must be asserted
for at least 24 ``clk`` cycles and 16 ``pclk`` cycles (320 ns at the rated
clocks), which covers a whole cycle of the APB handshake. The derivation and the behaviour of each
reset alone are given in unmix Ports and Registers, section 8.

2.3 Clock gates
---------------

Three clock gates (``sky130_fd_sc_hd__sdlclkp_4`` behind ``unmix_clock_gate``)
stop the datapath between events. Each unit drives the enable of its gate, and
the enable must be high in the cycle before each rising edge that must update
a gated register. The test enable of each gate is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Instance
     - Gated clock
     - Loads
   * - ``u_gate_lanes``
     - ``clk_lanes``
     - lanes, reduction, reciprocal square root
   * - ``u_gate_vectors``
     - ``clk_vectors``
     - vectors
   * - ``u_gate_projection``
     - ``clk_mac``
     - projection MAC lanes and b buffers

All nine macros are clocked by the free-running ``clk`` and not by a gated
clock, so that table loads work while the engine is idle. The clock tree
stage clones each gate into every region of the core that holds its
registers (section 11.1). A clone has the gate's cell, enable and test
enable, so the netlist still has one enable for each gated clock.

2.4 APB crossing
----------------

The registers and tables that software sees are all in the ``clk`` domain. The
APB slave passes each access to ``unmix_regs`` by a four-phase level handshake
(``request`` through ``u_sync_request``, ``acknowledge`` through
``u_sync_acknowledge``). The address, direction and write data are loaded into
registers without reset only at the ``pclk`` edge that raises ``request``, and
they hold their values until the next transfer starts, through an APB reset as
well. The core's read data and error are held in registers without reset while
``acknowledge`` is high. A
level handshake returns to idle after a reset of either side alone, where a
toggle handshake would hang or repeat an access.

3 Algorithm
===========

The arithmetic of each step is given in section 4. The order of the
steps, the selection rules and the tie rules below are part of the
specification, because the reference model and the RTL must agree bit for bit.

3.1 Projection
--------------

For each dye j below DYES, b[j] is the correlation of the event's areas with
the dye's spectrum. Entries from DYES to 39 are 0.

3.2 Solver state
----------------

The solver holds an active list (dye by position 0 to k-1), an active mask and
an exclusion mask of 40 bits each, the rows of the Cholesky factor L (addressed
by dye, columns by position), the vectors x, z and r by position, an iteration
counter and the cap and dependent flags.

Everything except the vectors x, z and r is cleared when an event starts. The
vectors are not cleared, because no step reads an entry at or above k. x[k] is
cleared by the add that appends position k, and r[k] and z[k] are written by
its new diagonal and z update before they are read. The gradient at k = 0
issues one cycle for each group and takes 0 in place of x.

3.3 Iteration
-------------

The solver repeats the steps below until the event ends.

#. If the iteration counter has reached ITERATION_CAP, the cap flag is set and
   the event ends.
#. The gradient w[j] is computed for each dye j below DYES. A dye is eligible
   if its mask bit and its exclusion bit are both clear. The eligible dye with
   the largest w[j] above TOLERANCE is selected. On equal w[j] the lowest dye
   index wins. If no dye is selected the event has converged and ends.
#. The iteration counter is incremented. The new row u of L is found by a
   forward solve over the k active rows, and the new diagonal d is formed.
#. If d is at or below the diagonal floor, the dye is excluded for the rest of
   the event, the dependent flag is set, and the solver returns to step 1
   (section 5).
#. Otherwise the reciprocal r[k] and the diagonal entry are formed, z[k] is
   appended, the dye is appended to the active list at position k with
   x[k] = 0, and its mask bit is set.
#. Back substitution solves L's = z for s over the k+1 active positions.
#. If all s[p] are positive, x = s and the solver returns to step 1.
   Otherwise the line search of section 3.4 runs.

3.4 Line search and drops
-------------------------

The line search repeats the steps below while some s[p] is at or below 0.

#. If the iteration counter has reached ITERATION_CAP, the cap flag is set and
   the event ends with the current x.
#. The iteration counter is incremented.
#. Each position p with s[p] at or below 0 is a candidate with the step
   alpha[p] of section 4.3. The smallest alpha wins. On equal alpha the lowest
   position wins.
#. All positions move by alpha towards s, and x at the winning position is
   then set to 0.
#. Each position whose x is at or below 0 is dropped, the highest position
   first. Each drop is a Givens downdate (section 3.5), after which the dye's
   mask bit is cleared.
#. Back substitution solves L's = z again over the remaining positions.

When the loop ends, x = s and the solver returns to step 1 of section 3.3.
Note that an event ended by the cap inside this loop can report an active dye
whose abundance is 0.

3.5 Givens downdate
-------------------

Removing position p of k deletes row p of L and rotates the column pairs
(j, j+1) for j = p to k-2 in turn. For each j the pivot (a, b) is entry j and
entry j+1 of the row now at position j, read before the rotation. One
reciprocal square root of a*a + b*b serves the rotation of that column pair in
each row from position j to k-2 and in z. It also becomes the new r[j]. After
the last rotation each row is cut back to its own length, the last entry of z
is removed, and position p is removed from the active list and from x. The
rotation of z keeps L z = b true, so no new forward solve is needed.

3.6 End of event
----------------

The abundance of the dye at position p is x[p], and all other abundances are 0.
The result carries the tag, the active count, the iteration count and the cap
and dependent flags. The iteration count is the number of adds, dependent
rejections and line searches, and never exceeds ITERATION_CAP.

3.7 Selection in revision B
---------------------------

In revision B the selection of step 2 of section 3.3 also skips the dye dropped
by the last downdate before it. The skip ends when the next dye is added
(step 5), at the next downdate, which skips its own dye, and at the end of the
event. A selection whose dye is excluded by the diagonal floor adds no dye,
so the skip holds through it. When one line search drops several dyes, only
the last one dropped (the lowest position) is skipped. The reference model
gives this behaviour with ``skip_dropped``.

The skip lasts for one add because that is the fault it mends. The reading
that skips the dye until the next downdate was rejected. It would leave a
dropped dye out of every later selection of an event that has no further
drop, and end such an event with a dye above TOLERANCE left out, where
revision A finds the solution. With the reference model, 150 events of each of
four kinds on the 40-dye workload panel at a tolerance of 0 and a cap of 100
gave the counts below.

=================================  ==========  ===============  ===============
Events of 600                      Revision A  Skip to one add  Skip to the
                                                                next downdate
=================================  ==========  ===============  ===============
ended by the cap                   207         78               75
ended with a dye above TOLERANCE   n/a         1                31
left out that revision A adds
=================================  ==========  ===============  ===============

At the default tolerance of 64 the skip to one add changed no result of 600
such events, and the skip to the next downdate changed 4. The comparison was
run once with the reference model and is not kept as a script. Both readings fit
the specification's budget without a flop (unmix Revision B Engineering
Change, section 2).

4 Fixed-point arithmetic
========================

4.1 Formats
-----------

The datapath uses the formats below. Qm.n is two's
complement with m integer bits including the sign and n fraction bits, unless
it is marked unsigned.

.. list-table::
   :header-rows: 1
   :widths: 34 18 10 38

   * - Quantity
     - Format
     - Bits
     - Note
   * - detector area y
     - integer
     - 24
     - area counts
   * - spectrum entry A[c][j]
     - Q1.15
     - 16
     - table
   * - Gram entry G[i][j]
     - Q2.14
     - 16
     - table, symmetric
   * - Gram entry in the solver g[i][j] = G[i][j] * 2^8
     - Q2.22
     - 24
     -
   * - b, x, s, z, w, abundance
     - integer in b units
     - 24
     - one b unit is 8 area counts of correlation
   * - TOLERANCE
     - unsigned integer in b units
     - 23
     - register
   * - L entry
     - Q2.22
     - 24
     -
   * - reciprocal r, rotation scale rho
     - Q7.17
     - 24
     - always positive
   * - line-search step alpha
     - unsigned Q0.23
     - 23
     - 0 to 2^23 - 1
   * - normalized mantissa m
     - unsigned, m / 2^22 in [1, 4)
     - 24
     - reciprocal square root
   * - root y
     - unsigned Q1.23
     - 24
     - reciprocal square root, at most 2^23

4.2 Rounding and saturation
---------------------------

All rounding is round half up, which adds half an LSB and shifts right
arithmetically. Halves round towards plus infinity. Each stored 24-bit
result saturates.

::

    rnd(v, n)   = floor((v + 2^(n-1)) / 2^n)     for n > 0
    rnd(v, n)   = v                              for n <= 0
    sat(v)      = min(max(v, -2^23), 2^23 - 1)
    scale(v, n) = sat(v * 2^n)      for n >= 0
    scale(v, n) = sat(rnd(v, -n))   for n < 0

Sums are exact. An accumulator must hold the exact sum, which needs 45 bits
signed for projection (48 products of at most 2^38) and 53 bits signed for the
solver's dot products (up to 40 products of at most 2^46 and a constant of at
most 2^45).

4.3 Step arithmetic
-------------------

The expressions below are the reference model's, in the order in which the
solver uses them. Position p holds dye a[p], t is the entering dye and k is the
number of active dyes before the add.

::

    Projection        b[j]  = sat(rnd(SUM_c y[c] * A[c][j], 18))

    Gradient          w[j]  = sat(rnd(b[j] * 2^22 - SUM_p g[j][a[p]] * x[p], 22))

    Forward row       h     = sat(rnd(g[a[i]][t] * 2^22 - SUM_{q<i} L[a[i]][q] * u[q], 22))
    (i = 0 .. k-1)    u[i]  = sat(rnd(h * r[i], 17))

    New diagonal      d     = sat(rnd(g[t][t] * 2^22 - SUM_{q<k} u[q] * u[q], 22))
                      r[k]  = rsqrt_diagonal(d)
                      L[t]  = u[0] .. u[k-1], sat(rnd(d * r[k], 17))

    z update          h     = sat(rnd(b[t] * 2^22 - SUM_{q<k} u[q] * z[q], 22))
                      z[k]  = sat(rnd(h * r[k], 17))

    Back substitution e = z
    (j = k-1 .. 0)    s[j]  = sat(rnd(e[j] * r[j], 17))
                      e[i]  = sat(e[i] - rnd(L[a[j]][i] * s[j], 22))    for all i < j

    Candidate step    den   = x[p] - s[p]
                      alpha[p] = 0                                      if den <= 0
                      alpha[p] = reciprocal_step(x[p], den)             otherwise

    Move              x[p]  = sat(x[p] + rnd(alpha * sat(s[p] - x[p]), 23))   for all p
                      x[winner] = 0

    Rotation          rho   = rsqrt_givens(a * a + b * b)
    of a pair (u, v)  u'    = sat(rnd(sat(rnd(a * u + b * v, 22)) * rho, 17))
                      v'    = sat(rnd(sat(rnd(a * v - b * u, 22)) * rho, 17))

Note that back substitution rounds each product before it is subtracted and
saturates after each subtraction, while the other dot products round once at
the end. The rotation applies to L entries (Q2.22) and to z entries (b units)
with the same expression. The Gram table must be symmetric, because the solver
may read G[i][j] where the model reads G[j][i].

5 Numeric floor cases
=====================

Two cases have fixed outcomes so that the solver never takes the reciprocal
square root of 0 or of a negative number (unmix Design Review, R6).

A new diagonal d at or below 1,024 (2^-12 in Q2.22) means that the entering
dye depends on the active ones. Two dyes whose 16-bit Gram rows round equal
give d = 0 or -1 LSB. The dye is not added and is excluded for the rest of the
event, the dependent flag is set, and the rejection counts as an iteration.
Its cost is that of section 7.3.

A line-search denominator x[p] - s[p] at or below 0 gives alpha[p] = 0. Because
s[p] is at or below 0 and x[p] is at least 0, this happens only when both are
0, which is the case of a dye entering just above the tolerance. The move is
then zero, the winner is clamped at 0, and all positions at or below 0 are
dropped. In revision A the same dye can then be selected again at once, and
the iteration cap ends such a cycle. Revision B skips it until another dye has
been added (section 3.7).

When two or more positions reach 0 or below in one move, all of them are
dropped, the highest position first, each by its own downdate.

6 Reciprocal square root
========================

One pipelined unit serves the new diagonals, the Givens rotations and the
line-search candidates. It takes a new operand each cycle and gives its result
8 cycles later.

6.1 Normalization
-----------------

For an integer u > 0 the exponent is e = floor((bitlength(u) - 1) / 2). The
mantissa is m = u * 2^(22 - 2e) when 2e <= 22 and m = floor(u / 2^(2e - 22))
otherwise. m lies in [2^22, 2^24). The unit returns y and e with
1 / sqrt(u) = y * 2^-23 * 2^-e.

6.2 Seed table
--------------

The seed index is i = floor(m / 2^18), from 16 to 63, and the interpolation
fraction is f = floor(m / 2^10) mod 256. The table has 49 entries for i = 16 to
64, defined as T[i] = round(2^23 / sqrt(i / 16)). None of them is a tie. The
entries are listed below.

=====  =========   =====  =========   =====  =========   =====  =========
i           T[i]   i           T[i]   i           T[i]   i           T[i]
=====  =========   =====  =========   =====  =========   =====  =========
16     8,388,608   29     6,230,902   42     5,177,561   55     4,524,479
17     8,138,145   30     6,126,173   43     5,117,003   56     4,483,900
18     7,908,855   31     6,026,554   44     5,058,521   57     4,444,393
19     7,697,915   32     5,931,642   45     5,001,999   58     4,405,913
20     7,502,999   33     5,841,077   46     4,947,331   59     4,368,415
21     7,322,177   34     5,754,538   47     4,894,417   60     4,331,859
22     7,153,829   35     5,671,734   48     4,843,165   61     4,296,205
23     6,996,583   36     5,592,405   49     4,793,490   62     4,261,417
24     6,849,270   37     5,516,315   50     4,745,313   63     4,227,461
25     6,710,886   38     5,443,248   51     4,698,560   64     4,194,304
26     6,580,566   39     5,373,009   52     4,653,163
27     6,457,553   40     5,305,422   53     4,609,056
28     6,341,192   41     5,240,322   54     4,566,180
=====  =========   =====  =========   =====  =========   =====  =========

6.3 Interpolation and Newton step
---------------------------------

The seed is interpolated linearly between T[i] and T[i+1], and one Newton step
y1 = y0 (3 - m y0^2) / 2 follows.

::

    y0 = T[i] - rnd((T[i] - T[i+1]) * f, 8)
    q0 = rnd(y0 * y0, 23)
    P  = rnd(m * q0, 22)
    y1 = rnd(y0 * (3 * 2^23 - P), 24)
    y  = min(max(y1, 0), 2^23)

An exhaustive evaluation of the model over all 2^23 mantissas gives a largest
relative error of 4.3 x 10^-7 against the exact reciprocal square root.

6.4 Output scalings
-------------------

The three users scale y differently. The diagonal floor keeps e at 5 or above
for the diagonal, and the factor's positive diagonal keeps a*a + b*b at or
above 2^32 for a rotation. Neither result saturates in normal use.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - User
     - Operand
     - Result
   * - new diagonal
     - d, Q2.22, above 1,024
     - rsqrt_diagonal(d) = scale(y, 5 - e), 1 / sqrt(d) in Q7.17
   * - Givens rotation
     - a*a + b*b, a and b in Q2.22
     - rsqrt_givens(u) = scale(y, 16 - e), 1 / sqrt(a*a + b*b) in Q7.17
   * - line search
     - den > 0, integer, with 0 <= x <= den
     - reciprocal_step(x, den) = min(rnd(x * rnd(y * y, 23), 2e), 2^23 - 1),
       x / den in Q0.23

6.5 Pipeline
------------

The unit has eight register stages: normalization, seed interpolation, the
square of y0, the product m * q0 in two stages with the correction, the Newton
step, the square of y for the line search, and the output scaling. A request
carries a mode (diagonal, rotation or line search) and a tag that return with
its result.

7 Solver schedule and cycle cost
================================

7.1 Lanes and store bandwidth
-----------------------------

The Gram store gives four entries a cycle from port 0 of GR0 and GR1, and the
factor store gives four entries a cycle from port 1 of FA0 to FA3 while port 0
writes. With five lanes the lanes' columns cross the boundaries of
the four-entry groups, and port 1 of the Gram macros then reads the next
group. With L = SOLVER_LANES, the Gram-bound steps use L lanes and the
factor-bound steps use F = min(L, 4), so a fifth lane idles in factor-bound
steps.

7.2 Row turnaround
------------------

Each macro read has half a cycle between the falling edge at which its data
leaves the macro and the rising edge at which the lanes capture it. The
triangular-solve row turnaround, from the factor read to the next row's dot
product, takes 8 cycles, which is the specification's limit. The cycles are
used as below.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
1      factor and Gram addresses registered into the macros
2      read data buffered within 100 um of each pin and captured at the lane
       operand registers through the 2:1 partner mux and the bypass mux
3, 4   24x24 multiply, partial products then carry-propagate add
5      sum across lanes into the row accumulator
6, 7   scale by the stored reciprocal
8      result written to the vectors and bypassed into the next row
=====  ========================================================================

7.3 Cost of each step
---------------------

Each step costs its issue cycles plus a fixed pipeline term. The RTL must
match these costs exactly. The symbols are n = DYES, k = the number of active
dyes, L = SOLVER_LANES, F = min(L, 4), and ceil() rounds up.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Cycles
   * - start of an event
     - 1
   * - gradient and selection at k active
     - ceil(n/L) * max(k, 1) + 9
   * - forward row i of a new row (i = 0 to k-1)
     - ceil(i/F) + 7
   * - new diagonal at k, with its reciprocal square root
     - ceil(k/F) + 16
   * - z update at k
     - ceil(k/F) + 7
   * - back substitution over k positions, back(k)
     - SUM_{j=0..k-1} max(8, ceil(j/F)) + 4
   * - feasibility check
     - 2
   * - add at k (forward rows, diagonal, z update, back(k+1), check)
     - SUM_{i<k} (ceil(i/F) + 7) + 2 ceil(k/F) + 23 + back(k+1) + 2
   * - dependent rejection at k (forward rows and diagonal)
     - SUM_{i<k} (ceil(i/F) + 7) + ceil(k/F) + 16
   * - line search at k (one candidate a cycle, then the move)
     - k + 12 + ceil(k/F) + 5
   * - drop at position p of k
     - 4 when p = k-1, otherwise 4 + SUM_{j=p..k-2} max(13, k-j) + 3
   * - back substitution and check after the drops, at k remaining
     - back(k) + 2
   * - result at k
     - k + 3

The cost of an event is the start, plus the cost of each step that it takes
in the order of section 3, plus the result. A selection that finds no dye still
costs its gradient. A drop of several dyes costs each drop at the active count
before it. The result cost assumes that the output buffer is free.

The table below gives the costs at 40 dyes and four lanes.

====  =========  ======  ==========  ========  ============  ==========
k      gradient     add   dependent   back(k)   line search   drop at 0
====  =========  ======  ==========  ========  ============  ==========
0            19      37          16         4
1            19      54          24        12            19           4
2            29      70          32        20            20          20
3            39      86          40        28            21          33
4            49     102          48        36            22          46
5            59     120          57        44            24          59
6            69     137          66        52            25          72
7            79     154          75        60            26          85
8            89     171          84        68            27          98
9            99     190          94        76            29         111
10          109     208         104        84            30         124
11          119     226         114        92            31         137
12          129     244         124       100            32         150
13          139     264         135       108            34         163
====  =========  ======  ==========  ========  ============  ==========

7.4 Measurement
---------------

The solver asserts ``result_done`` exactly the cost of the event after it
asserts ``rhs_take``, counted in cycles. When a filled b buffer is waiting, the
``rhs_take`` of the next event is asserted in the same cycle as
``result_done``. Back to back, with ``out_ready`` held high, successive
``out_last`` beats are therefore as many cycles apart as the later event's
cost. From an empty engine, with ``out_ready`` high, ``out_last`` is taken the
event's cost plus 48 ceil(n/2) + 28 cycles after the edge that takes beat 11.

7.5 Events without a drop
-------------------------

The shortest event that ends with 12 active dyes and no drop on a 40-dye panel
takes 13 gradients (k = 0 to 12, the last one finding no dye) and 12 adds. Its
costs at four lanes are summed below.

===============================================  ======
Part                                             Cycles
===============================================  ======
start                                                 1
13 gradients and selections                         907
12 forward solves of the new row                    541
12 new diagonals                                    213
12 z updates                                        105
12 back substitutions                               672
12 feasibility checks                                24
result at 12                                         15
total, against the specification's 2,900          2,478
===============================================  ======

With five lanes the same event costs 2,320 cycles. Each dependent rejection at
k = 12 adds a gradient (129) and the rejection (124), 253 cycles at four lanes
and 229 at five. The limit therefore holds for one rejection at 12 (2,731) and
is missed with two (2,984) and three (3,237, or 3,007 at five lanes).

7.6 Events with drops
---------------------

An event that ends with 12 active dyes after D drops has made D more adds and
taken D more gradients than one without a drop. Each drop costs a line search,
the downdate at the active count that it finds, and a back substitution over
the dyes that remain with its check. The table below gives at four lanes the
shortest one-drop event, which drops position 0 after its 13th add, and a
two-drop event, whose 14th add is followed by two line searches that each
drop position 0.

=================================================  ========  =========
Part                                               One drop  Two drops
=================================================  ========  =========
start, 13 gradients, 12 adds, result at 12            2,478      2,478
gradient at 12, 13th add                                373        373
gradient at 13, 14th add                                           403
line search, drop at 0 of 14, back(13), check                      322
line search, drop at 0 of 13, back(12), check           299        299
total                                                 3,150      3,875
limit, 2,900 + 300 D                                  3,200      3,500
=================================================  ========  =========

One drop meets its limit only through the margin of the event without a drop,
and two drops miss theirs by 375 cycles. At five lanes the two-drop event of
the bench's workload costs 3,667 cycles in the model. A drop at 14 active dyes alone costs 322 cycles.

Four lanes rotate one row a cycle, so a rotation frame stays at 13 cycles while
it holds at most 12 rows besides z. A drop at position 0 of 40 active dyes
therefore costs 892 cycles. With three lanes a row needs two lane cycles, and
that schedule is not implemented, so three lanes are not supported
(section 1.2).

Each rotation is a serial recurrence of 13 cycles. The scale rho of rotation j
gives the next pivot's first entry, whose square sets the operand of rotation
j+1. The product a*v - b*u of that entry does not depend on rho, so it is
formed during the reciprocal square root, and only its scale by rho remains in
the loop. The recurrence is the scale (2 cycles), the square (2), the sum with
the pivot's second square (1) and the reciprocal square root (8). The other
rows and z are rotated by the lanes in the shadow of the recurrence. A
recurrence that formed a*v - b*u after rho would take 16 cycles, and the drop
would cost 335 cycles (unmix Design Review, R1 and S4).


7.7 Projection and ingress
--------------------------

Projection reads one spectra word and one area a cycle, with dye pair p in the
outer loop and channel c in the inner loop. It takes ceil(n/2) * 48 issue
cycles, 960 for 40 dyes, and the last dye pair's b is written 12 cycles after
its last issue cycle. It starts when the solver takes the previous b, so it is
hidden behind any solve of 48 ceil(n/2) + 15 cycles or more, which is also the
period of projection-bound events (975 cycles at 40 dyes, 111 at 4). A 40-dye event that ends with 7 active dyes and no drop costs
979 cycles and is the smallest that hides it. Ingress takes an event in 48
cycles.

7.8 Sustained workload
----------------------

The sustained workload is back-to-back events on a 40-dye panel with 12 active
dyes, a quarter of them with one drop. With each drop at its worst position
the model gives 2,646 cycles an event on average, which is 28,344 events/s at
75 MHz against the specification's 20,000.

7.9 Vector access
-----------------

The vector banks of section 8.3 add no cycle to the costs of section 7.3.
Every vector read and write takes place in the cycle that the step costs
assume. The row selects and indices come from sequencer registers, each read
is combinational into the register that captures it, and each write lands at
the end of its pipeline stage. A scalar read of x or of the work vector
passes a 10:1 multiplexer in a bank and a 4:1 multiplexer at the reduction
within one cycle. The move of x on a drop takes no issue cycle and no lane
slot. The figures at four lanes are listed below with the vector access that
each one includes.

======================================  =====  ======  ===============================================
Figure                                  Limit  Cycles  Vector access
======================================  =====  ======  ===============================================
event of section 7.5, no drop           2,900   2,478  x through the lane ports in every gradient and
                                                       the result
one-drop event of section 7.6           3,200   3,150  a move with the z rotation of each of 12 frames
triangular-solve row turnaround             8       8  ``result0`` written into its bank in cycle 8
======================================  =====  ======  ===============================================

7.10 Lane operand sources
-------------------------

Each lane reads at most two sources of each kind, so that its operand
inputs come from its own factor macro and bank and from one partner. Lane l
(l = 0 to 3) takes its a operand from factor macro FA l and its own bank, and
its b and z operands from FA l and bank l or from FA (l XOR 2) and bank
(l XOR 2), chosen by bit l of ``partner_select`` from the sequencer. Its Gram
operand is entry l of the four-entry group. GR0 holds entries 0 and 2 of each
group and GR1 entries 1 and 3 (section 8.2), so lanes 0 and 2 read only GR0
and lanes 1 and 3 only GR1. A table write of one word writes its two entries
into the two macros at once, each through the byte mask of its half. The reduction keeps its own 4:1
select of the group for the single Gram term of a forward row and of a new
diagonal. With five lanes the Gram operand keeps its rotation over the next
group (section 7.1), and the fifth lane reads no factor or bank source. The
feedback multiplexer of lanes 0 and 1 sits after the operand registers, at
the multiplier's inputs in cycle 3, so it is not on a macro's read path.

In the steps other than the downdate a group starts at a column that is a
multiple of 4, so lane l works on the column held by FA l and bank l and
never selects its partner. In a downdate frame for the column pair
(c, c + 1), with m = c mod 4, the lanes are given the roles below. u and v
are entries c and c + 1 of a row, held by FA m and FA (m + 1) mod 4, or of z,
held by bank m and bank (m + 1) mod 4. The frame's scales are frame_a and
frame_b. Every lane index is taken mod 4. In a row or z row item bits
(m + 2) mod 4 and (m + 3) mod 4 of ``partner_select`` are set, and in every
other item none is.

=============  ============================  ===============
Lane           Row and z row items           Start
=============  ============================  ===============
m              frame_a x u, own source       u x u, own
(m + 1) mod 4  frame_b x v, own source       v x v, own
(m + 2) mod 4  frame_b x u, partner source   idle
(m + 3) mod 4  frame_a x v, partner source   idle
=============  ============================  ===============

In the pivot item lane (m + 2) mod 4 squares its own entry c + 2 of the next
pivot row, and the feedback lane squares the rotated pivot entry that the
reduction returns on ``result1``. The other two lanes are idle.

For row and z row items the reduction forms its pair sum from lanes m and
m + 1 and its pair difference from lane m + 3 less lane m + 2, selected by
``pair_rotate`` = m, which the sequencer gives with the item (frame_a u +
frame_b v and frame_a v - frame_b u). The start and pivot items take the
four-lane sum of cycle 5 as the operand of the reciprocal square root, with
the idle lanes' operands and products at 0, so a*a + b*b needs no pair
select. The feedback lane is lane 0, or lane 1 when m = 2 because lane 0
then squares the pivot row's entry. Only lanes 0 and 1 therefore carry the
feedback register and multiplexer. The lane roles change no operand value, product or sum, so
results and cycle costs stay those of sections 4 and 7.3.

8 Memories and address maps
===========================

8.1 Macros
----------

Nine macros hold the tables and the event state. Port 0 (read-write) has its
data pins on the macro's bottom edge and port 1 (read) on its top edge.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Store
     - Instance
     - Macro
     - Port 0
     - Port 1
   * - IB
     - ``u_ingress/u_buffer/u_macro``
     - 1 KB, 32x256
     - ingress writes
     - projection reads
   * - SP0, SP1
     - ``u_projection/u_spectra0/u_macro``, ``u_projection/u_spectra1/u_macro``
     - 2 KB, 32x512
     - APB loads, projection reads
     - tied off
   * - GR0, GR1
     - ``u_solver/u_gram_store/u_gram0/u_macro``, ``.../u_gram1/u_macro``
     - 2 KB, 32x512
     - APB loads, solver reads
     - tied off with four lanes, next-group reads with five
   * - FA0 to FA3
     - ``u_solver/u_factor_store/u_factor0/u_macro`` to ``u_factor3/u_macro``
     - 2 KB, 32x512
     - solver writes
     - solver reads

The 2 KB macro is ``sky130_sram_2kbyte_1rw1r_32x512_8`` and the 1 KB macro is
``sky130_sram_1kbyte_1rw1r_32x256_8``. A read registers its address at a
rising edge and gives its data after the following falling edge. A read of the
address that is being written in the same cycle is undefined, and the factor
store passes the staged write data to the reader.

8.2 Address maps
----------------

Each store holds its contents as below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Store
     - Word address
     - Contents
   * - IB
     - slot s * 64 + area a (s = 0, 1, a = 0 to 47)
     - area a, sign-extended from 24 to 32 bits. The slot's tag is in a
       register.
   * - SP0
     - w = p * 48 + c for w < 480
     - bits 15:0 A[c][2p], bits 31:16 A[c][2p+1] (p = 0 to 9)
   * - SP1
     - w - 480 for w = 480 to 959
     - the same layout for p = 10 to 19
   * - GR0
     - i * 10 + q (i = 0 to 39, q = 0 to 9)
     - G[i][4q] in bits 15:0, G[i][4q+2] in bits 31:16
   * - GR1
     - i * 10 + q
     - G[i][4q+1] in bits 15:0, G[i][4q+3] in bits 31:16
   * - FA0 to FA3
     - FA(c mod 4) at d * 10 + floor(c / 4)
     - L entry of the row of dye d at column position c, 24 bits of a
       32-bit word

The table words that software writes are mapped to these addresses as given
in unmix Ports and Registers, section 6.

8.3 Vectors
-----------

x, the work vector (s, u and e in turn) and z are held by position in four
banks, one beside each factor lane. Bank l
(``u_solver.u_vectors.banks[l].u_bank``, on ``clk_vectors``) holds entries
4i + l (i = 0 to 9) of all three, 720 flip-flops, and no other lane writes
them. Lane l reads its own x and work entries and z from its own bank and
from bank l XOR 2 (section 7.10), and the reduction reads all three. r is held in ``unmix_vectors``, which instantiates the banks, and is
read through a 40:1 multiplexer by ``r_index``.

With five lanes there are still four banks. The fifth lane uses no vector
lane port, because it idles in the factor-bound steps (section 7.1) and takes
x only as ``x_broadcast`` in the gradient. Three lanes are not supported
(section 1.2).

The ports of ``unmix_vector_bank`` are listed below. Its parameters are
``BANKS`` (4), ``LANE`` (l) and ``ROWS`` (10).

================================  ===  =======  ============================================
Port                              Dir  Bits     Function
================================  ===  =======  ============================================
clk                               in   1        ``clk_vectors``
read_rows                         in   10       lane l's bits of ``lane_read_rows``, one-hot
x_lane, work_lane, z_lane         out  24 each  entries at the row of ``read_rows``
work_row                          in   4        row of the work scalar, ``work_index`` / 4
work_bank                         out  24       work entry at ``work_row``
active_count                      in   6        k
nonpositive                       out  1        a work entry below k is at or below 0
lane_write_enable                 in   1        bit l of ``lane_write_enable``
lane_write_column, lane_write_x   in   6, 1     column of the lane write, x rather than work
lane_result                       in   24       lane l's result
work_write, work_write_index      in   1, 6     ``result0`` into work at the index
z_write, z_write_index            in   2, 6     ``result0`` into z at the index,
                                                ``result1`` at the index + 1
result0, result1                  in   24 each  reduction results
x_copy                            in   1        x from work in every entry
x_clear, x_move                   in   1, 1     x at ``x_write_index`` cleared, or loaded
                                                from ``x_scalar``
x_write_index                     in   6        j on a move, k on a clear
x_scalar                          in   24       data of the move
================================  ===  =======  ============================================

The row selects of the lane ports come one-hot from registers in the
sequencer (``lane_read_rows``, 10 bits for each bank), so that the read multiplexers see registers only. The write
indices and ``work_row`` arrive in binary, and each bank decodes them beside
its registers. A lane write of column c goes to row floor(c/4), plus one when
l < c mod 4. An index write hits bank (index mod 4) at row floor(index/4).
Each bank forms the index + 1 of ``z_write[1]`` itself. The sources of each
entry are listed below, highest priority first. The sequencer never asserts
two x sources for one entry in the same cycle. The banks have no clear of
all entries (section 3.2).

======  ===================================================================
Vector  Sources
======  ===================================================================
x       copy from work (``x_copy``), move (``x_move``), lane write, clear
        (``x_clear``)
work    lane write, ``result0`` at ``work_write_index``
z       ``result0`` at ``z_write_index``, ``result1`` at the index + 1
======  ===================================================================

x is read through the lane ports. ``lane_read_rows`` gives lane l the row of
the op's column c, floor(c/4) plus one when l < c mod 4. In a cycle in which
``x_index`` holds the position p of a gradient, stream or result read of x,
lane p mod 4 gets row floor(p/4) in its place. The sequencer registers
``x_index`` at the same edge as the row selects.

In the line search the lane column trails the stream by nine positions. While
the stream reads position t, the column is at q = t - 9, and by the column
rule lane q mod 4 gets row floor(q/4). That read is the tagged read of x[q],
which pairs x[q] with the reciprocal step that returns for it, and it needs
no select of its own.

The reduction selects ``x_lanes`` by ``x_index`` mod 4 into ``x_scalar``,
which feeds the lanes (``x_broadcast``), the line-search denominator,
``result_value`` and the move. Its ``x_tag`` multiplexer is a 4:1 of
``x_lanes`` selected by the returning tag mod 4.

No lane is asked for two rows at once. In the gradient and the result no lane
op reads a vector lane port, and the line search issues no lane op while it
streams. The stream and the tagged read never fall on one lane, because 9 is
not a multiple of 4, and the x updates start after the stream. The move of
downdate frame j reads x[j + 1] on the row that the frame's z rotation
already selects on lane (j + 1) mod 4.

The work vector has a scalar port of its own, a 10:1 multiplexer in each bank
by ``work_row`` and a 4:1 at the reduction by ``work_index`` mod 4, because it
cannot share the lane ports. In the back-substitution window of row r, which
lasts P = max(8, C) cycles with C = ceil(r/4), the scale of row r - 1 reads
the work scalar in cycle P - 1, while the lanes read the operands of the
column group issued in cycle P - 3. That group exists for r of 21 or more, so
lane (r - 1) mod 4 would need two rows at once in every back substitution
over 22 or more positions.

Every back substitution starts from e = z without a copy. The scale of the
top row reads z at that position on the z lane port of its bank, through the
reduction's z operand multiplexer, a 4:1 of ``z_lanes`` selected by the
column mod 4. The lane ops of the top row's window take their third operand
from z in place of work and write the updated entries to work, where the
later windows read them.

Each bank masks its ``nonpositive`` flags to the entries below k, and the
sequencer ORs the four bits.

x is compacted on a drop by moves. Frame j of a downdate (j = p to k - 2,
section 3.5) moves x[j + 1] into x[j]. The move goes with the frame's z
rotation (``KIND_ZROW``), which every frame issues exactly once. ``x_move``,
``x_write_index`` = j and ``x_index`` = j + 1 are registered with that op's
row selects, and x[j] is written at the end of the second cycle after the
issue. The next frame's z rotation comes at least 11 cycles later, so
x[j + 1] is read before it is overwritten. Afterwards x[k - 1] is stale, and
no entry at or above the new k is read before the clear of an add or the copy
after a feasible solve. A drop at p = k - 1 runs no frame and needs no move.
The drops of one line search run highest position first, so the positions
still to be dropped lie below every move.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 3:1 strip, 1 unit south to north and 3 units west to east. It
is fixed at RTL freeze from 45% utilization, with spares included. Utilization
is the standard-cell area (logic, spares, taps, clock and repair buffers, no
fill or decap) over the core less the macros and their keep-outs. The
keep-outs are a 10 um halo round each macro and the 40 um channels between
neighbouring macros. The derivation is given below for the planning cell area
of 0.57 mm2 and for the floor.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Quantity
     - Planning
     - Floor
   * - macro area, 8 x 683.10 x 416.54 + 479.78 x 397.50 um
     - 2,467,021 um2
     - 2,467,021 um2
   * - halos, 20 (w + h) + 400 for each macro
     - 197,090 um2
     - 197,090 um2
   * - channels, 7 x 20 x 416.54 um beyond the halos
     - 58,316 um2
     - 58,316 um2
   * - standard-cell area A
     - 570,000 um2
     - 500,980 um2
   * - core = macros + keep-outs + A / 0.45
     - 3,989,094 um2
     - 3,835,717 um2
   * - width sqrt(3 x core)
     - 3,459.4 um
     - 3,392.2 um
   * - height width / 3
     - 1,153.1 um
     - 1,130.7 um

The planning derivation takes every macro upright. The lower row then needs
4 x 683.10 + 479.78 = 3,212.18 um of macros, four 40 um channels and two
10 um end halos, which is 3,392.18 um. The floor is the cell
area at which the width equals that row, 0.50 mm2 (unmix Design Review, R4).
Below it the channels that carry no port face are first narrowed to what global
routing shows they need. If the row still does not fit, the outline is the
narrowest 3:1 strip that holds it, and the utilization below 45% is listed as a
miss with its figure. Cells are never added to reach the area.

The upper row of four factor macros needs 2,872.40 um with its channels and
end halos, 519.78 um less than the lower row, and that length at the east end
beside FA3 holds the output unit. The width that the lower row
leaves over on the core stands as the solver bay (section 9.2), which is
67 um wide at the planning size and closed at the floor. The two rows with their halos take
873.08 um of the height, which leaves 280 um (258 um at the floor) for the
centre channel, the write channel and the south tie-off strip.

The RTL is frozen at commit 5b063da. Its netlist is three times the planning
size, so the outline comes from the frozen netlist as the table below gives.
One change of the architecture followed the freeze: the vector banks of
section 8.3 (commit 54f0ee9), for which the global route of run r15 and review
finding L1 give the reason. The outline stays as the frozen netlist set it.
The keep-outs are taken as the floorplan script lays them out, which adds the
south tie-off strip, the margins of the write channel and the row ends too
short for a tap to the halos and channels of the planning table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Quantity
     - Frozen netlist
   * - cells after synthesis (buffers and ties aside)
     - 116,599 (108,820)
   * - registers
     - 11,825
   * - scan-inserted cell area with 29,410 taps
     - 895,276 um2
   * - spare cells, 445 groups of 96.3 um2
     - 42,872 um2
   * - frozen cell area A
     - 938,148 um2
   * - core less the rows that take cells, by the floorplan script
     - 2,806,684 um2
   * - die, 3:1, rounded up to whole microns
     - 3,867 x 1,289 um (4.985 mm2)
   * - core
     - 3,846.52 x 1,264.80 um (4.865 mm2)
   * - rows that take cells, less the channels
     - 2,058,394 um2
   * - utilization of A in those rows
     - 45.6%
   * - utilization of A by the planning table's keep-outs
     - 43.8%

The die height was set from the spare count of an earlier layout, so the rows
hold the frozen area at 45.6% rather than 45.0%. The centre channel is
308.66 um high.

SP1 stands turned by a quarter (R270) in the south-east corner, where its
footprint is 416.54 um wide and 683.10 um high, so the south row takes
3,125.62 um with its channels and end halos (section 9.2). The width that it
leaves over, 720.82 um, widens the channel between GR1 and SP0, and the one
between FA2 and FA1, to 760.82 um, with 740.82 um of rows between the halos.
The east end beside FA3 is 253.30 um wide and holds the output unit and the
131 result pins (a pitch of 1.93 um). Over SP1 the centre channel narrows to
42.10 um between SP1's halo and FA3's. The
utilization figures above count the bay's rows as free rows and no channel
keep-out in it.

With the logic of the frozen netlist in the centre channel alone, global
routing needed about twice the channel's horizontal tracks at x = 1.1 to
1.8 mm (run r10). The bay gives the solver room north and south of the
channel, where every factor and Gram read port lies at its side. A vertical
cut over the macro columns meets 391.72 um of rows (431.72 um between the
macro bodies), about 1,010 horizontal tracks of met1 and met3 after the
router's adjustments, while the bay's cut meets the full core height, so the
bay's width sets how much of the solver's wiring stays off the macro columns
(run r23). The cut over SP1 and FA3 is the narrowest of the strip, 125.16 um
of rows in the neck, the write channel and the strip. Only the output unit's
inputs, FA3's east pins and SP1's address and control cross it.

Turning SP1 widened the bay from 474.02 to 740.82 um of rows (run r25). A
turned SP0 would save the same width, but it would rise into the centre
channel at the west end and leave 42 um of the west edge beside the channel,
where the 105 pins of APB, clocks, resets and scan need 143 um at the pins'
pitch of 1.36 um.

Both Gram macros stand west of the bay and SP0 east of it, beside IB and
SP1, so that projection and its three macros lie together in the centre
channel east of the bay, where projection is fenced during global
placement. With SP0 at the west end the placer drew projection into the
bay between its macros, where its logic carried 15% of the window's wire,
and the move took 14% off the placement's route probe (run r28). The fence
is an inclusive region for the global placer alone, so other cells may
stand in it, and it is released before legalization, so the read buffers of
FA1 and FA3, the clock tree's nodes and the spares are placed in it as
anywhere else. With five lanes port 1 of GR0 and GR1 is read on the south
strip, and that read has no budget on this floorplan, so a five-lane build
needs a floorplan of its own.

9.2 Macro placement
-------------------

The macros stand in two rows, and the logic runs along the centre channel
between them. The floorplan script finds the macros by master and instance
pattern and places them by the rules of the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Macro
     - Position
     - Orientation
     - Faces
   * - GR0
     - south row, west end, under FA0
     - MX
     - port 0 north to the centre channel, port 1 tied on the south strip
   * - GR1
     - south row, second, under FA2, west of the bay
     - MX
     - port 0 north, port 1 tied on the south strip
   * - SP0
     - south row, third, under FA1, east of the bay
     - MX
     - port 0 north, port 1 tied on the south strip
   * - IB
     - south row, fourth, raised
     - R0
     - port 0 south to the in_* pins, port 1 north to projection
   * - SP1
     - south-east corner, from the south strip to 722.76 um
     - R270
     - port 0 west to the channel beside IB and to the centre channel,
       its address and control north, port 1's address and control tied
       on the south strip, its two upper address bits on the west face,
       dout1 on the east face left open
   * - FA0 to FA3
     - north row, FA0, FA2, FA1 and FA3 from west to east, the bay
       between FA2 and FA1
     - MX
     - port 1 south to the lanes, port 0 north to the write channel

The solver bay is a full-height column of free rows between GR1 and SP0 and
between FA2 and FA1, centred near x = 1.80 mm. Lane l reads FA l and its
partner's FA (l XOR 2) (section 7.10), so FA0 and FA2 stand west of the bay
for lanes 0 and 2, and FA1 and FA3 east of it for lanes 1 and 3. Lanes 1 and
3 take their Gram entries from GR1 beside the bay, and lanes 0 and 2 from GR0
at the west end (section 8.2). With FA1 west of the bay and lane 1 on GR0,
lane 1's partner read from FA3 ran 2.97 mm and missed its half cycle by
0.345 ns (run r29). The lanes sit in it where the
bay crosses the centre channel, and the farthest factor read pins, at the
outer ends of FA0 and FA3, lie about 1.95 mm from its centre. Placed, the
farthest FA3 bit ran 2.51 mm to its capture register and kept 0.22 ns, and
the worst FA3 bit 0.05 ns (run r25, an estimate on the typical model).
Projection has no recurrence. Its reads from SP0, SP1 and the ingress
buffer keep the two capture stages that SP0 needed at the west end, which
now only lengthen the projection's pipeline by a cycle that the solve hides
(section 7.7). The ingress buffer is raised so that the ingress logic fits on the
channel under it.

In the macro's own view (R0), port 0's address and control pins lie on its
left edge and port 1's on its right edge, and port 1's two upper address bits
lie on the face of port 0. A used port therefore needs access on its side edge
as well as its face, and a tied-off port is tied on three edges. In MX the
side pins of FA2's port 1 and SP0's port 0 lie on the bay's edges, those of
GR1's port 0 and FA1's port 1 on the channels beyond, and those of GR0's
port 0 in the halo at the west end. The factor read
port's two upper address bits lie on the north face, in the write channel.

The sketch below shows the plan. It is not to scale.

::

    north edge: out_* over the north-east end
    +-----------------------------------------------------------------------+
    | write channel: factor write staging, spares                           |
    | FA0 (MX)      FA2 (MX)  |       |  FA1 (MX)      FA3 (MX)  | output   |
    +-------------------------+       +---------------------------+         |
    | APB, regs   lanes, vectors, sequencer, reduce, rsqrt    projection, b |
    +-------------------------+       +---------------------------+---------+
    | GR0 (MX)      GR1 (MX)  |  bay  |  SP0 (MX)   IB (R0)  | SP1 (R270)   |
    | tie-off strip           |       |             ingress  |              |
    +-----------------------------------------------------------------------+
    west edge: apb_*, clk, pclk, rst_n, presetn, scan_*   south edge: in_*

9.3 Pins and layers
-------------------

Each interface sits on one edge, and the east edge has no pins, supplies
included. The pins per edge are listed below.

==========  =====================================================  =====
Edge        Ports                                                  Pins
==========  =====================================================  =====
south       in_valid, in_ready, in_data, in_tag, under IB            114
north       out_valid, out_ready, out_data, out_last, north-east     131
west        apb_*, clk, pclk, rst_n, presetn, scan_*                 105
east        none                                                       0
==========  =====================================================  =====

Signals use met1 to met4, and met4 and met5 carry power. The macros block met1
to met4, and signals between the faces go round the macro ends and
through the channels.

10 Timing plan
==============

10.1 Corners and margins
------------------------

Setup is met at the slow corner and hold at all three corners. The corners and
margins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - setup corner
     - ss_100C_1v60, maximum RC
   * - hold corners
     - all three, ss_100C_1v60 with maximum RC, tt_025C_1v80 with
       nominal RC and ff_n40C_1v95 with minimum RC
   * - on-chip variation
     - 5% (late 1.05, early 0.95) on cells and nets
   * - setup uncertainty
     - 0.4 ns on ``clk``, 0.6 ns on ``pclk``
   * - hold uncertainty
     - 50 ps
   * - macro arcs
     - typical Liberty view only, with a 10% derate (late 1.10, early
       0.90). Every figure that includes them is an estimate.
   * - macro address and mask pins
     - the macros' 0.04 ns slew limit is met by no cell, and those pins are
       listed as macro pins held to the SDC's limit

10.2 Half-cycle read
--------------------

The farthest read bit has half a cycle from the falling edge at the macro to
the rising edge at the lane operand register. Its budget at ss_100C_1v60 is
given below. It rests on the typical macro model and is an estimate. It
is timed at the floorplan before placement settles it.

==========================================================  =======
Part                                                        ns
==========================================================  =======
half period                                                   6.667
clock uncertainty                                             0.400
skew allowance between macro clock and capture register       0.150
macro clock to data, 0.529 ns typical at 27.6 fF, x 1.10      0.582
buffer within 100 um of the pin                               0.350
repeated route of up to 2.51 mm, FA3 to its lane             3.514
2:1 partner mux                                               0.500
bypass mux                                                    0.500
capture register setup                                        0.300
5% on-chip variation of the data path                         0.272
margin                                                        0.099
==========================================================  =======

The route is the farthest bit measured placed (run r25), at 1.4 ns/mm. GR0
at the west end is as far from the lanes as FA0, and its reads are judged
with the factor reads. The clock-path variation between regions of section
11.1 (0.315 ns) is not in the table, and it is in the timing after the
clock tree, where the read is judged. With
the macro's read taken at twice its typical delay (1.058 ns) in place of the
derated figure, the margin would be -0.40 ns. The read therefore holds only
while the macro's clock to data stays within 1.28 times its typical figure,
and it is judged on the placed design. The macro clock pins are
balanced with the registers that capture their data, because a late macro
clock shortens the read.

10.3 Port budgets
-----------------

Each port's budget counts from the mean clock arrival at its registers, and
each port is registered next to its pin. ``in_ready``, ``out_valid``,
``out_data``, ``out_last``, ``apb_ready``, ``apb_rdata`` and ``apb_slverr`` are
driven from registers. The budgets and what they leave inside the block are
listed below.

===========  ========  =========  =========  ==================  ========
Ports        Clock     In (ns)    Out (ns)   Driver, load        Left (ns)
===========  ========  =========  =========  ==================  ========
in_*         clk       5.3        5.3        buf_2, 10 fF        7.633
out_*        clk       6.0        6.0        buf_2, 10 fF        6.933
apb_*        pclk      11.0       11.0       buf_2, 20 fF        8.400
===========  ========  =========  =========  ==================  ========

``out_ready`` drives the load enable of the output registers directly,
because a registered ``out_ready`` would repeat or lose a beat under
backpressure. It has 6.933 ns for that fan-out.

10.4 Crossings
--------------

The only paths between the clocks are the handshake, its held data and the
reset synchronizers. Each path is bounded by a maximum delay of one period of
the capturing clock, with its reason written in the SDC. Its hold check is
removed, because hold has no meaning between the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Path
     - Direction
     - Scheme
   * - ``request``
     - pclk to clk
     - two-flop ``u_sync_request``
   * - ``acknowledge``
     - clk to pclk
     - two-flop ``u_sync_acknowledge``
   * - ``hold_address``, ``hold_write``, ``hold_wdata``
     - pclk to clk
     - loaded as ``request`` rises and stable until the next transfer starts,
       read after ``request`` crosses
   * - ``core_rdata``, ``core_error``
     - clk to pclk
     - stable while ``acknowledge`` is high, read after it crosses
   * - ``rst_n``, ``presetn``
     - pin to clock
     - asynchronous assertion, release through ``unmix_reset_sync``

11 Clock tree, scan, power grid and spares
==========================================

11.1 Clock tree
---------------

The ``clk`` tree enters on the west edge and runs along the middle of the
centre channel. A buffer beside the pin and one trunk buffer carry it to the
middle of the core (x = 1.93 mm). From there a binary tree of buffers on the
channel halves the span three times, down to eight columns of 481 um. Each
branch has its own buffer at the node that it leaves, which drives a single
wire to the next node, and a branch wire longer than 1,000 um gets repeaters.
Every buffer stands at the free row point nearest its place. East of
x = 3.41 mm the channel's middle lies inside the turned SP1, so the last
column's node and feeds stand in the rows beside SP1 and in the neck over it.

Each column is cut at the channel into a south and a north half. A half
whose sinks leave a gap of more than 150 um from south to north is cut in
that gap first, so that the ingress registers under IB and the spare flops
in the strips get trees of their own. A half in which one clock,
free-running or gated, has more than 450 sinks is cut again
at the median of those sinks, across the longer side of their spread, so
that no tool-built tree spans more than about 480 x 600 um. The dense vector
banks and projection MAC lanes give regions of about 120 um. At each column
a feed buffer for each region drives that region's taps, with one column
buffer for every eight feeds, and the taps are placed at the centre of their
own sinks: a buffer for ``clk``, and for each clock gate with registers in
the region the gate itself or a clone of it. The tool builds a tree from
each tap. Delay buffers ahead of the early taps then bring each tap's mean
arrival toward the latest, first by whole buffers at the measured step of
0.219 ns and then by the buffer's size, judged at the tap's output against
the measured means. A register more than 0.17 ns from the clock's mean moves
to a leaf nearer the mean when that gains 50 ps or more. The moves load some
trees, so the taps are trimmed once more at the end, against the latest tap
that has no delay chain, because such a tap cannot be made earlier.

A clone is a ``sky130_fd_sc_hd__sdlclkp_4`` on the same enable and test enable
nets as its gate. It takes the gate's instance name with the region as a
suffix (``u_gate_vectors.u_cell_3nww``), and the gate itself serves the first
region. A gate therefore leads its registers by one region's tree and not by
a branch. A register that drives a gate's enable through buffers alone is
moved to an earlier net by as much of that lead as its own input slack
allows, less 0.3 ns, unless it is a port register. The register of the lane
and vector gates' enable is one and keeps its leaf, and the projection
gate's enable comes from logic.

The macro clock pins hang on free-running nets only, above the datapath
gates, because the spectra macros are loaded over APB while the projection
gate is off (unmix Design Review, R7). Once the taps are balanced, each pin
gets a buffer beside it, fed from the free-running net and through up to four
delay buffers, so that it meets the mean arrival at the registers that capture
its read data (section 10.2). A pin's feed is taken only from a tool-built
tree net, never from a tap's own net or delay chain, and a pin more than
0.08 ns off tries its best-ranked feeds and delay counts, each timed on its
own parasitics. The delay counts are chosen once more after the last trim. A port register that arrives more than 0.25 ns from the mean is
moved to the leaf of its own clock and gate nearest the mean, and a second
round takes any left beyond 0.35 ns. The ``pclk`` tree serves only the APB
corner at the west end and is the tool's, from a buffer at its pin.

The targets follow from the on-chip variation at ss_100C_1v60. The derates
(late 1.05, early 0.95) act on the whole clock path, and clock reconvergence
pessimism removal gives back the part above the last buffer that launch and
capture share. A setup path therefore pays its skew plus 5% of the launch
clock's and 5% of the capture clock's insertion below that buffer, which is
0.10 N for a non-common insertion N. Clocking may take at most 10% of the
period, 1.333 ns, of which the specification's setup uncertainty takes
0.4 ns, so the tree's share is 0.93 ns. The trunk is common to every path.
Below it, two registers in different regions share nothing, and N is set by
the fewest stages that the floorplan allows: three branch levels, the
region's feed buffer, its tap and a tool-built tree of two levels. At ss a
``clkbuf_16`` that drives about 1 mm of channel wire takes 0.6 ns, a shorter
branch or feed stage 0.45 ns, and a tap or a stage of a region tree 0.4 ns.
The budget is listed below.

=================================================  ==========  ====================================
Quantity at ss_100C_1v60                           Target      Derivation
=================================================  ==========  ====================================
trunk, pin to the middle of the core (common)      1.2 ns      two stages of 0.6 ns
non-common insertion between regions, N            3.15 ns     0.6 + 3 x 0.45 + 3 x 0.4
insertion at the registers, mean                   4.35 ns     trunk and N
variation cost between regions, 0.10 N             0.32 ns
tree's share of the period                         0.93 ns     10% of 13.333 ns, less 0.4 ns
skew at the registers                              0.40 ns     share less 0.10 N, less 0.21 ns
                                                               kept for the routed tree
gate lead over its registers                       1.2 ns      a tap and a region tree
macro clock pin against its capture registers      0.15 ns     skew allowance of section 10.2
port registers against the mean                    0.45 ns     0.05 ns under the specification's
                                                               0.5 ns limit
clock-pin slew at tt_025C_1v80                     150 ps      the specification's limit
=================================================  ==========  ====================================

Skew is measured at the registers of each clock with propagated clocks.
Delay buffers that balance the taps add to the insertion above the target.
Run r18c measured the tree on placement estimates of the per-module
synthesis, and run r18d its third round on the stitched database of run r21,
with the results below. Run r27 measured it on the turned-SP1 floorplan at
density 0.60, with the final target and the gap rule. The insertion and the
clock-pin slew miss their targets in every run.

=================================================  ==========  ==================  ==================  ==================
Quantity at ss_100C_1v60                           Target      Run r18c            Run r18d            Run r27
=================================================  ==========  ==================  ==================  ==================
insertion at the registers, mean                   4.35 ns     4.960 ns            4.894 ns            5.317 ns
skew at the registers                              0.40 ns     0.943 ns            0.401 ns            0.378 ns
gate lead over its registers                       1.2 ns      0.58 to 1.73 ns     0.29 to 1.53 ns     not measured
macro clock pin against its capture registers      0.15 ns     +0.226 ns           +0.103 ns           -0.126 ns
port registers against the mean                    0.45 ns     0.385 ns            0.224 ns            0.195 ns
clock-pin slew at tt_025C_1v80                     150 ps      424 ps, 950 pins    339 ps, 1,044 pins  339 ps, 1,042 pins
=================================================  ==========  ==================  ==================  ==================

11.2 Scan
---------

Full scan uses eight chains, stitched by location and balanced within 1%,
between ``scan_in[7:0]`` and ``scan_out[7:0]``. ``scan_out`` is tied low in
the RTL and the scan step stitches the chains. A chain that passes from a
``pclk`` register to a ``clk`` register gets a lockup latch, because the
``pclk`` tree is much shorter than the ``clk`` tree. No chain ends on a
synchronizer's first stage. The spare flops are on the chains.

11.3 Power grid
---------------

The grid has met1 rails, met4 straps in the channels and met5 straps from west
to east over the whole strip, joined to each macro's met4 ring. The turned SP1
has its met4 ring sides along the met5 straps, so its upright met3 sides are
joined to met5 by stacked vias instead. It is fed only
at the west ends of the met5 straps. The drop limit is the specification's 3%
on each rail, with each macro at 5 mW, and it is shared between the levels of
the grid as below.

==============================  =======  ===========
Level                           Share    At 1.80 V
==============================  =======  ===========
met5 straps, west to east       2.5%     45.0 mV
met4 straps and via stacks      0.3%     5.4 mV
met1 rails and macro rings      0.2%     3.6 mV
total                           3.0%     54.0 mV
==============================  =======  ===========

The current of each rail is planned at 38.9 mA, from 45 mW for the nine macros
and 25 mW planned for the logic until the power check gives the workload's
figure. The load is spread nearly evenly along the strip, so a strap fed at one
end drops I R / 2, where R is its resistance over the length of the strip. Fed
from both ends it would drop I R / 8, which is why the west feed alone needs
four times the metal (unmix Design Review, R9). With the maximum met5 sheet
resistance of 0.0358 ohm/sq and a length of 3,460 um, the met5 width of each
net across the strip's height must be at least

::

    W = I * rho * length / (2 * 45 mV) = 0.0389 * 0.0358 * 3460 / 0.090 = 53.5 um

The grid uses met5 straps of 6.0 um at a pitch of 27.2 um for each net, about
250 um of width for each net over the planning height, which takes about 0.5%
at the planned current. The met1 rails between met4 straps 27.14 um apart drop
far less than 0.1 mV, and their share is not at risk. The drop is measured
with power sources on the west edge only. Figures that include the macros'
power rest on the specification's 5 mW and not on a macro model.

11.4 Spare cells
----------------

A spare group holds two NAND2, two NOR2, two inverters, one 2:1 mux and two
resettable scan flops on a ``clk`` leaf and a chain, 96.34 um2 in all, with a
tie cell for the unused inputs. The spare flops' reset pins are on the
synchronized core reset. Spares must make at least 3% of the standard-cell
area of the final layout after revision B has used its cells, and every row
must be within 150 um of a complete group before and after revision B. The
count allows for the growth of the cell area by the clock tree, hold and
repair buffers after the spares are placed, and reserves five whole groups for
revision B, which needs about a third of that. The derivation is given below
for the planning size.

========================================================  ===========
Quantity                                                  Planning
========================================================  ===========
cell area before spares, A                                550,000 um2
share with 15% growth allowed, s = 0.03 x 1.15            3.45%
revision B reserve, 5 groups                              482 um2
spare area, (s A + reserve) / (1 - s)                     20,151 um2
groups, rounded up                                        210
spare area placed                                         20,231 um2
========================================================  ===========

The groups stand on a grid of at most 110 um pitch over the placement area,
and a group is added wherever a row is still beyond 150 um of one. The count
is recomputed from the placed netlist.

12 Revision B provisions
========================

Revision B is a metal-only respin of revision A. No cell is added or moved,
and the layers through licon are unchanged. Both changes are built from spare
cells alone and counted in spare-cell types (NAND2, NOR2, inverter, 2:1 mux,
scan flop). The cell-by-cell change is kept in unmix Revision B Engineering
Change.

The entering-dye change acts at the active mask, which only the selection
reads. Revision A clears ``mask[drop_index]`` by the strobe ``mask_clear`` at
each drop, from the held ``drop_index`` register of the sequencer. Revision B
leaves the dropped dye's bit set and clears it by the held index at the next
add or drop. The add also retires the held index to 40 or more, which matches
no dye, so a later clear by it does nothing. The change uses 5 gates and no
flop against the specification's 20 gates and no flop.

The sticky cap bit is STATUS bit 2 (CAP_STICKY), which reads 0 in revision A.
The per-event cap flag is a live status bit in ``unmix_regs`` in revision A,
so the set, the write-one-to-clear and the read-back are formed beside the
status register from one spare flop and 10 gates, the specification's
limit.

13 Verification
===============

The self-checking testbench is written from this specification and from
unmix Ports and Registers, independently of the RTL, and it compares each
result with the reference model bit for bit. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - sustained workload of section 7.8, with the figures below and the
       activity for power, then two more panels loaded in turn. On one, 12
       true dyes end after three dependent rejections at 12 active dyes, on
       near copies of three narrow dyes. On the other, two broad dyes enter
       over 12 narrow ones and are dropped at 14 and 13 active dyes.
   * - ``test=drops``
     - events with one or more drops, including one-drop events at 13 active
       dyes, each interval checked against section 7.3. Two events reach 30
       or more active dyes and drop positions 0 to 2, so that the moves of x
       cross every bank in frames over 13 cycles. Seventeen events put
       line-search candidates on x entries just cleared by an add (positions
       20 to 38) or just written by the moves of a drop (20 to 37). The last
       two, which end with 31 and 29 active dyes and have areas up to full
       scale, each have a line search whose move leaves the winner's x at 1
       by rounding, so that only the clear of the winner drops it.
   * - ``test=tables``
     - reset values, table loads with the engine idle, refused accesses
       while RUN or BUSY is 1, the access phase held after ``apb_ready``, the
       wait states of each transfer, then results checked
   * - ``test=backpressure``
     - ingress gaps, results held off until every buffer is full, random
       ``out_ready``
   * - ``test=core_reset``
     - core reset alone in mid-traffic and across each cycle of an APB
       transfer, at the minimum length, then an access in the first cycle;
       the response cycle of a transfer held over the reset; reset pulses
       with ``scan_mode`` set
   * - ``test=apb_reset``
     - APB reset alone across each cycle of a transfer, at the minimum
       length, then an access in the first cycle. Then, with RUN at 0, a
       sweep of the reset across every window of the handshake's crossing
       for reads and for writes of each setting, CTRL and both tables, while
       the bus carries another slave's write to a word of this block. Every
       register and the named table words must then hold their old value or
       the cut write's own.
   * - ``test=both_reset``
     - both resets together from a random state, then an access at the later
       release
   * - ``test=numerics``
     - dependent dye, zero denominator, two dyes reaching zero at once,
       saturating areas, cap reached inside a repeated line search, results
       that depend on the seed slope's last bit, rotation products at the
       rounding half. Its events of 30 or more active dyes run back
       substitutions over 22 or more positions, which would expose a work
       read through the lane ports. Four events at 38 to 40 active dyes
       close the run. Three end at a chosen iteration cap just after the
       moves of a drop or the clear of an add, so that the result reports x
       as those writes left it. The other reaches 40 active dyes and leaves
       a value in x[39] that the last event's 40th add must clear. A clear
       or move select of any one x entry held off therefore changes a result
       at every position 0 to 39.
   * - ``test=framing``
     - tag-change realignment and RUN cleared mid-event
   * - ``test=random``
     - random mixed traffic

Every event that adds a dye reads x through the lane ports in its gradients
and its result, and starts each back substitution from z. Every line search
at 10 or more active dyes reads x on two lanes at once, and from 14 active
dyes its tagged read reaches a row above 0, which the events of 30 or more
active dyes cover.
The drops and numerics runs follow events with more active dyes by events
with fewer, so a step that read a stale entry at or above k would show as a
mismatch.

The workload run prints the figures below, which the sign-off goals
``bench_event_cycles``, ``bench_drop_cycles`` and ``bench_events_per_s`` take.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Figure
     - Definition
     - Limit
   * - ``FIGURE event_cycles``
     - longest interval between successive result ends for back-to-back
       events that end with 12 active dyes and no drop, dependent
       rejections included, on a 40-dye panel
     - 2,900 at most
   * - ``FIGURE drop_cycles``
     - largest (interval - 2,900) / D, rounded up, over back-to-back events
       that end with 12 active dyes after D of 1 or more drops
     - 300 at most
   * - ``FIGURE events_per_s``
     - events over the sustained segment at the run's clock period
     - 20,000 at least
   * - ``FIGURE sustained_end_ns``
     - time at which the sustained segment has drained, the end of the
       window for power
     -

14 Results
==========

The measured column below comes from run r53, which built the block from a
clean checkout of commit a13cfd0 (the APB hold registers of section 8.2 of
unmix Ports and Registers) with the flow of ``make signoff``. It routed the netlist with its global-route overflow and ran the
sign-off command on it. Timing at placement uses ideal clocks, after the
tree propagated clocks on placement parasitics, and at sign-off the
command's extracted parasitics of the shorted route. The SRAM figures rest
on a typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Model
     - Measured
   * - event cycles, 12 active, no drop, three dependent rejections
     - 2,900
     - 3,237
     - 3,237
   * - drop cycles, 12 active after two drops at 14 and 13 active
     - 300
     - 488
     - 488
   * - events/s, sustained workload
     - 20,000
     - 28,344
     - 28,344
   * - setup WNS, func, ss_100C_1v60
     - 0 ns
     -
     - -0.000 ns placed and -0.249 ns after the tree, -3.911 ns at
       sign-off on the shorted route
   * - half-cycle read slack of the farthest bit (estimate)
     - 0 ns
     -
     - +0.056 ns placed (FA3)
   * - hold WNS after the tree and at sign-off
     - 0 ns
     -
     - +0.101 ns after the tree, -0.0699 ns at ss in the func mode at
       sign-off on one scan link from a pclk lockup latch to a spare flop
       on clk, timed across the asynchronous clocks
   * - utilization with spares and taps
     - 70% after the tree
     -
     - 46.9% placed, 50.2% final
   * - global-route overflow
     - 0
     -
     - 101,058
   * - detailed-route violations
     - 0
     -
     - 535,147 after round 0, 64,335 violations of the kit's rules at
       sign-off
   * - static IR drop, each rail
     - 3%
     -
     - 0.859%, fed from the west edge (estimate)
   * - spare area after routing
     - 3%
     -
     - 3.39%, every row within 104.7 um of a group

15 Derivative on a larger outline
=================================

The frozen outline does not route the solver as built (section 14). The
derivative ``unmix_wide`` keeps the RTL, the netlist, the constraints, the
modes and clocks, the port names and edges, the macros, the spares and the
scan of ``unmix`` on a larger 3:1 outline. The level ``unmix`` keeps the
outline of section 9 and its listed misses, so the design as a whole is not
signed off while it fails. The derivative gives the figures for a decision on
the block's area. Both levels build from the same scripts, and the values
that differ stand in the derivative's settings file under the sections of
the stages that read them.

15.1 Outline
------------

The core holds the macros and the scan-inserted standard cells with spares
and taps at 45% with the macros counted as cells, the figure that the macro
placer reports as design utilization. The die adds the frozen outline's core
margins of 10.12 um on the west and east and 10.88 um on the south and north.
The cell area is measured on the release build (run r37) and scaled for the
taps of the larger core, as below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - macro area
     - 2,467,025 um2
   * - scan-inserted cells without taps, run r37
     - 838,120 um2
   * - spares, run r37
     - 39,037 um2
   * - taps, 1.705% of the free rows (37,078 of 2,174,578 um2 in run r37)
     - 83,950 um2 on 4.92 mm2 of rows
   * - cells with spares and taps, A
     - 961,107 um2
   * - core by the rule, (2,467,025 + A) / 0.45
     - 7,618,000 um2
   * - core, 584 rows of 2.72 um by 10,458 sites of 0.46 um, rounded up
     - 4,810.68 x 1,588.48 um, 7,641,637 um2
   * - die, with the margins
     - 4,830.92 x 1,610.24 um, 7.779 mm2, aspect 3.000

Rows and sites are whole, and the core is rounded up, 0.31% over the rule,
so that the cells and macros take 44.9% of it. The rule counts the
scan-inserted netlist as section 9.1 does for the frozen outline, so the
clock tree and the repair buffers (about 121,000 um2 in run r37) come on top
and are reported as a figure. By the definition of section 9.1 the same
cells fill about 20% of the free rows. That definition's 45% sized the
frozen outline at RTL freeze and does not apply here: the derivative's
outline is not an RTL-freeze outline, and its rule is the one above. Both
figures are reported with their definitions. The outline is settled by a
converged global route (section 15.8) and is then fixed.

15.2 Macro placement
--------------------

The solver's reads bind the floorplan. Lane l reads FA l and FA (l XOR 2)
every cycle in half a cycle, and the farthest factor bit had 0.054 ns placed
on the frozen outline (run r37). The six solver macros therefore keep their
places round the bay exactly as on the frozen outline: the bay stays 720.82
um wide, and FA0, FA2, GR0 and GR1 west of it and FA1 and FA3 east of it keep
their x positions. The new height goes to the centre channel, which carries
the lanes, the vectors and every net that crosses a macro column, and the
new width goes to the east end, where projection and the output unit have no
recurrence. SP1 stands upright (MX) like SP0, its port 0 facing projection in
the centre channel, because the turn of section 9.2 only gave the frozen
bay its width. Every other rule of section 9.2 holds. The positions are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Macro
     - Orient.
     - Lower-left corner, um
     - Faces
   * - GR0, GR1
     - MX
     - (20.12, 39.66), (743.22, 39.66)
     - port 0 north to the centre channel
   * - SP0, IB, SP1
     - MX, R0, MX
     - (2,187.14, 39.66), (2,910.24, 58.70), (3,430.02, 39.66)
     - port 0 north; IB port 0 south to the in_* pins
   * - FA0, FA2, FA1, FA3
     - MX
     - (20.12, 1,109.16), (743.22, ...), (2,187.14, ...), (2,910.24, ...)
     - port 1 south to the lanes, port 0 north to the write channel

The channels across the strip are listed below against the frozen outline.
A vertical cut through a macro column meets the horizontal tracks of the
free height above, between and below the two macros, on met1 and met3.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Channel
     - ``unmix``
     - ``unmix_wide``
   * - south strip, core edge to the south macros
     - 28.78 um
     - 28.78 um
   * - centre channel, halo to halo
     - 308.66 um
     - 632.96 um
   * - write channel, north macros to the core edge
     - 74.28 um
     - 73.66 um
   * - free height over a macro column
     - 431.72 um
     - 755.40 um
   * - horizontal tracks over a macro column, measured on the frozen
       outline in run r23 and scaled by the free height
     - about 1,010
     - about 1,770 (1.75 times)
   * - nets crossing the column cut beside the bay (run r23)
     - 1,108 to 1,371
     - the same netlist

The worst cut then uses about 78% of its tracks. That is a first-order
figure and not a proof, because run r23's 8.17 mm2 strip still left 1,561
overflow after 30 rounds before repair. The tracks of the write channel
count in the cut but serve the centre channel's nets only through the 40 um
channels between the factor macros, so the new height goes to the centre
channel and not to the write channel.

The taller centre channel puts lanes in its middle about 162 um farther from
each macro face than on the frozen outline. At 1.4 ns/mm that costs the
farthest factor read about 0.22 ns, and FA3 lies east of the trunk's middle
while the lanes lie west of it, so the clock variation between regions
applies as well. That leaves the read of section 10.2 about 0.47 ns short
if the lanes stay in the channel's middle. The lanes must therefore sit
near the factor faces, where the Gram reads, with about 1.15 ns to spare at
GR0's far end, can take the longer vertical run. The derivative's global
placement is timing-driven for this, and the reads are judged on the placed
design against their half cycle. If they still miss, the lanes' operand
registers get a region within the frozen outline's distance of the factor
faces.

15.3 Pins
---------

The pins keep their edges and counts (section 9.3): 114 on the south edge
under IB, 131 on the north edge and 105 on the west edge along the centre
channel, none on the east edge. The result pins keep the frozen outline's
span of 223.30 um, from the channel east of FA3 to where the frozen core
ends, so that the output unit stays beside the solver's result path and
does not drift to the far east end. At the pin placer's minimum of 1.36 um
the 131 pins need 178 um of it.

15.4 Timing across the strip
----------------------------

Port budgets (section 10.3) count from the mean clock arrival at the port
registers and do not change with the outline. The clock tree's trunk runs
to the middle of the core at x = 2.42 mm instead of 1.93 mm. The wider
east end holds projection and the output unit, whose paths have no
recurrence and were not among the worst of run r37.

15.5 Clock tree
---------------

The tree keeps the structure of section 11.1, with eight columns across the
wider core, 601 um each instead of 481 um. The trunk to the middle of the
core grows from about 1.9 mm to 2.4 mm and takes one more repeater. The
first branch spans a quarter of the core, 1,203 um, so by section 11.1's
rule for branches over 1,000 um it takes a repeater, two stages of 0.5 ns.
A branch stage over 601 um takes about 0.5 ns at ss instead of 0.45 ns.
The targets follow from the same on-chip variation budget as below.

=================================================  ==========  ====================================
Quantity at ss_100C_1v60                           Target      Derivation
=================================================  ==========  ====================================
trunk, pin to the middle of the core (common)      1.8 ns      three stages of 0.6 ns
non-common insertion between regions, N            3.60 ns     2 x 0.5 + 0.5 + 0.45 + 0.45 + 3 x 0.4
insertion at the registers, mean                   5.40 ns     trunk and N
variation cost between regions, 0.10 N             0.36 ns
tree's share of the period                         0.93 ns     10% of 13.333 ns, less 0.4 ns
skew at the registers                              0.36 ns     share less 0.10 N, less 0.21 ns
                                                               kept for the routed tree
macro clock pin against its capture registers      0.15 ns     skew allowance of section 10.2
port registers against the mean                    0.45 ns     as on the frozen outline
clock-pin slew, every corner                       150 ps      the specification's limit
=================================================  ==========  ====================================

Trial C's tree came out at 6.092 ns of mean insertion and 0.390 ns of skew
on placement parasitics, with 2,556 clk pins over 150 ps at ss (run r41).
Every net of the tree is driven by clkbuf_16, which meets 150 ps at ss up
to about 0.067 pF, some 250 um of clock wire and a few pins. The builder
sizes its nets to the buffer's own limit of 1.5 ns, and its level nets
carry up to 1,049 um of wire, so the slow pins are the inputs of leaf
buffers and registers on those nets (run r46). The spare flops' leaves are
slow because the spare groups stand in rows where no other register is,
and the builder drives them from a level buffer at its node. Splitting the
slow nets of the region trees into buffered groups of 0.065 pF left 423
pins over the limit and raised the skew to 0.974 ns, because a region's
branches got different numbers of new stages. Buffering the trunk and feeds
as well would cost about 4 ns of insertion. Holding the builder's
characterization to 150 ps left 2,218 pins over at ss and raised the worst
to 0.616 ns (run r51). The clock-pin slew therefore
needs a tree planned for it (inverter repeaters on the trunk and feeds, and
regions small enough for one level of 150 ps nets), which is not yet built.

15.6 Power grid and IR drop
---------------------------

The grid keeps the pattern of section 11.3 and its west-edge feed. The met5
straps run 4,811 um instead of 3,846 um, and the strip has 58 pairs instead
of 46. With the planned 38.9 mA a rail, the width that the met5 share of
45 mV needs across the height is

::

    W = I * rho * length / (2 * 45 mV) = 0.0389 * 0.0358 * 4811 / 0.090 = 74.4 um

against 348 um of met5 for each net (58 straps of 6.0 um), which takes about
0.53% of the supply at the planned current. For a given current the drop
goes as the strap length over the number of straps, 4,811 / 58 against
3,846 / 46, so the measured drop of run r37 (0.861% on VPWR, an estimate)
should stay within about 1% of itself. The drop is measured with the west
edge as the only source.

15.7 Spares
-----------

Spares follow section 11.4 on the larger core: at least 3% of the final cell
area, groups on a grid of at most 110 um pitch over the placement area, and
a group added wherever a row is beyond 150 um of one. The empty rows at the
east end need groups for the reach rule alone, so the count is recomputed
from the placed netlist.

15.8 Settling the outline
-------------------------

The outline of section 15.1 is taken through repair and the clock tree, and
the clock-tree database is routed globally with the router's own congestion
rounds until no overflow is left. The stage fails on any overflow, and no
detailed route starts on an overflowing route. Where overflow remains, its
place and the units whose nets cross there are read first, and the placement
fixes that the larger core allows go into the next trial. If a converged
route still overflows after those fixes, the outline grows once, by the
ratio of the routed demand to the capacity in the overflowing window as the
router's congestion report gives them, and at most to the locked 8.8 mm2. An
overflow left at that outline is listed as a miss with its figure, and the
best route is taken on to the detailed route.

Trial C's route ended with 10,008 overflow after 240 rounds (run r44). The
horizontal overflow lies at the east edge of the FA2 and GR1 column, where
the lanes' operand buses cross from lane 0 to the vectors, and fills the
centre channel's height there. Over the overflowing cells the horizontal
demand is 1.138 times the capacity, counting the demand on cells over the
macros. The centre channel therefore grows by 1.138 and is rounded up to
whole rows, and the width keeps 3:1, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Section 15.1
     - Grown, trial G
   * - rows x sites
     - 584 x 10,458
     - 617 x 11,043
   * - core, um
     - 4,810.68 x 1,588.48
     - 5,079.78 x 1,678.24
   * - die, um
     - 4,830.92 x 1,610.24
     - 5,100.02 x 1,700.00
   * - die area
     - 7.779 mm2
     - 8.670 mm2
   * - centre channel, halo to halo
     - 632.96 um
     - 722.66 um
   * - free height over a macro column
     - 755.40 um
     - 845.10 um

The macros keep their x positions and the north row rises with the core's
top edge. With the same cells the macro-counted utilization falls from
44.9% to 40.2%.

The grown outline routed worse: after 30 rounds on each clock-tree database
trial G kept 58,088 overflow against trial C's 19,917, with 18% more wire
(run r44). Its timing-driven placement split the reduction between the bay
and the output unit 2 mm east and drew lanes 1 and 3 west, so setup after
the tree fell to -1.039 ns. Three outlines (A, C and G) therefore keep
overflow, and the outline of section 15.1 stays, as the best of them. Its
overflow is listed as a miss. A region that holds the reduction and the
lanes at the bay is the next attempt on the grown outline.

15.9 Trials
-----------

The trials so far are listed below. Run r40 placed the outline of section
15.1 three ways, run r41 took two of them through the clock tree to the
global route, run r44 counted trial C's route and grew the outline
(trials G and H), and run r47 held the solver in a region on the grown
outline (trial I). Timing is at ss_100C_1v60 on placement parasitics, and the
probe is the placement stage's three congestion rounds, which rank the
trials only.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - A, rule's first outline
     - B, density 0.45
     - C, rounded up, timing-driven
     - G, grown by 1.138
     - H, G with padding
     - I, G with a solver region
   * - setup WNS placed
     - +0.051 ns
     - -0.983 ns
     - +0.045 ns
     - -0.976 ns
     - -1.050 ns
     - -8.484 ns
   * - least half-cycle read slack (estimate)
     - +0.059 ns
     - +0.020 ns
     - +0.062 ns
     - -0.735 ns
     - -0.236 ns
     - -0.665 ns
   * - probe wirelength and overflow
     - 8.27 m, 30,301
     - 13.27 m, 87,178
     - 7.74 m, 14,834
     - 8.88 m, 49,469
     - 8.99 m, 50,830
     - 11.33 m, 208,415
   * - setup WNS after the tree
     - +0.017 ns
     - not taken on
     - +0.023 ns
     - -1.039 ns
     - not taken on
     - not run
   * - global route, 30 rounds without clock rules
     - not run
     - not taken on
     - 19,917
     - 58,088
     - not taken on
     - not run
   * - global route with the router's own sets
     - overflow left after 100
     - not taken on
     - 10,008 after 240
     - stopped, no count
     - not taken on
     - not run

A lower global density spreads the logic over the empty core and lengthens
the wire, so it is not the fix here. Timing-driven placement keeps the lanes
at the factor faces, which answers review finding W1, and halves the
probe's overflow. No route reached zero overflow, so trial C's outline is
kept as the best attempt (run r44). A region holding the lanes, the
reduction, the vectors and the sequencer over the bay on the grown outline
(trial I) placed far worse, because the timing-driven placer's trial buffers
join no group and were kept out of the bay, west of the cut (run r47).

Trial C was then routed with its overflow (run r56). The route stage ended
at 10,499 after 217 rounds, and the detailed route took its violations
from 119,964 after round 0 to 6,797 after round 10, still falling, where
the frozen outline's route stayed above 431,000 (run r33). On the extracted
route setup missed by 6.318 ns at ss and the clock skew reached 2.835 ns
(run r57), because the clock and signal nets detour round the overflow and the repair
on global-route parasitics is skipped while the route overflows. The
derivative therefore keeps trial C's outline, 4,830.92 x 1,610.24 um, as
the best attempt, although it does not route clean.
