======================================================
Run r43: proofs for the last four surviving mutants
======================================================

Run r43 answered the four mutants that run r39 left open: the rotation
scale's saturation (mutant 5), the two that add reads of factor macros
(mutants 12 and 104) and the APB start guard (mutant 10). Mutants 5, 12
and 104 are proved to change no output. Mutant 10 changes the design but
no test at the specified clocks can fail it. No RTL, draw, bench or sign-off
configuration was changed, so the RTL is still that of commit d442f2d.

The proofs are made by ``make mutant-proofs`` (``scripts/mutant_proofs.py``
and ``scripts/rotation_floor.py``), which now holds sixteen formal checks
and the rotation floor. A check whose statement leans on another's result
takes that result as an assumption. No check assumes its own result, or
that of a check that assumes it.

1 Rotation scale (mutant 5)
===========================

The root's output scaling saturates in rotation mode when the exponent of
its operand is below 16, that is for an operand below 2^32. Without
``scale_right[5]`` the shift wraps to a small value instead of 0x7fffff.
The mutant shows only for an operand that the reduction does not issue, as
the table below lists. An output of the root without its valid is never
taken, because the reduction and the vectors qualify every use of
``root_value`` by ``root_valid``.

==============  =============================================  ===================
Mode            Operand issued with a valid                    Mutant range
==============  =============================================  ===================
diagonal        d above 1,024, so the exponent is 5 or more    exponent below 5
rotation        a*a + b*b of a pivot                           below 2^32
line search     the denominator, or 1 in place of 0            0
==============  =============================================  ===================

In a pivot (a, b), b is a diagonal of the factor, so a*a + b*b is at least
b*b. The diagonal of an add is at least 65,568 (at d = 1,025). The diagonal
that a rotation writes can be smaller than b, because a*a + b*b is rounded
to 22 fraction bits before it is scaled by rho. That rounding can put the
result below b by up to about 2^20 / b, which is 16 LSB here. The script
evaluates the reference model's arithmetic for every operand from the
bound's square to 67,000^2, and above that bounds the result from the
root's largest error over every mantissa. The bound settles at 65,552, so
every rotation operand is at least 65,552^2 = 4,297,064,704, above
2^32 = 4,294,967,296. The margin rests on the diagonal floor. With a floor
of 1,023 the bound falls to 65,520 and a rotation operand can fall below
2^32. The script printed::

    smallest diagonal of an add       65568 (diagonal above 1024)
    rotated diagonal from b >= 65568   65552
    rotated diagonal from b >= 65552   65552
    root error over every mantissa    5.48e-07
    rotated diagonal above the search 66967.7 or more
    every rotation operand is at least 65552^2 = 4297064704, above 2^32
    ROTATION FLOOR PASS

Two formal checks cover the rest. ``rotation_scale`` puts the mutated
output register beside the real one in a copy of ``unmix_rsqrt`` and
proves that the two agree whenever ``out_valid`` is high, for operands in
the ranges above with the rotation operand at 2^32 or more.
``diagonal_operand`` proves that the sequencer never raises
``diagonal_check`` in a cycle that loads another operand, so a diagonal's
valid always goes with the operand that was compared with the floor. Note
that the floor is computed on the reference model, whose rotation
arithmetic the RTL matches bit for bit in every bench run, and not on the
RTL's own datapath. No legal input reaches the mutant's range, so no bench
case can kill it.

2 Extra factor reads (mutants 12 and 104)
=========================================

Mutant 12 turns the one-macro read of a pivot (count 1, at column
row + 2) into a read of three macros. Mutant 104 reads FA1 at every edge.
A read changes only the macro's read data, so either mutant can change an
output only where a lane operand or a frame register takes a macro's data
without a read of that macro at the previous edge, and the value then
reaches a result. The property that no such take reaches a result was
stated on the whole sequencer in run r39 and again here, and ``abc pdr``
left it undecided, so it is not kept in the target::

    factor_reads     undecided (TIMEOUT) expected pass
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:25:01 (1501)

The reason was found while splitting it. With the sequencer's inputs free,
the panel size can exceed 40, a dye can enter twice and k can pass 60, and
then ``row_chunks`` wraps to 0 in a forward row whose lanes still take
factor data. The property holds only while k stays below 61, which follows
from k at 40 or below, and the prover could not find that bound on its own. It was therefore split into the checks
below, each on a copy of one module with every other input free.

==================  ==========  ================  ============================================
Check               Module      Engine            Statement
==================  ==========  ================  ============================================
panel_range         regs        abc pdr           ``panel_dyes`` stays from 1 to 40
bank_flags          vector      abc pdr           no position is flagged as at or below 0
                    bank                          while k is 0
active_entry        sequencer   abc pdr           every add sets a mask bit below 40 that was
                                                  clear, and no add or drop meets a mask clear
active_drop         sequencer   smtbmc, depth 4   every drop finds k at 1 or more, and the
                                                  drop flags lie below k
active_count        sequencer   smtbmc, depth 3   k never exceeds the mask bits that are set,
                                                  so k is at most 40
factor_issue        sequencer   abc pdr           every issue reads the macros that its
                                                  operands will take
factor_stage        sequencer   abc pdr           no lane or frame register takes data from a
                                                  macro that the last edge did not read
idle_pivot          sequencer   abc pdr           the products of a pivot without a next frame
                                                  reach no reader
==================  ==========  ================  ============================================

The assumptions run in one direction. ``active_entry`` and
``factor_issue`` assume the panel range, ``active_drop`` the bank flags,
``active_count`` the conclusions of ``active_entry`` and ``active_drop``,
``factor_issue`` k at 40 or below, and ``factor_stage`` the conclusion of
``factor_issue``. The auxiliary assertions of ``active_entry`` and
``active_drop`` (the chain from the gradient scan to the entering dye, and
the moves in the pipe against the search steps) strengthen the property so
that the engines decide it. ``active_drop`` and ``active_count`` are
inductive in a few steps, which ``smtbmc`` shows in seconds, where ``abc pdr``
had not decided them when it was stopped after 3 to 15 minutes.

``factor_stage`` allows three takes without a read, because each leaves
every result unchanged:

- a lane operand whose other operand is the constant zero, which gives a
  zero product (the forward row of row 0 takes FA0 to FA3 with no read)
- an operand of lane 0 or 1 while its feedback select is high, since the
  multiplier then takes the feedback alone
- the pivot lane of a pivot without a next frame, whose products
  ``idle_pivot`` shows reach no reader

The readers were taken from the RTL. Factor data goes only to the lanes'
operand registers (``A_FACTOR``, ``B_FACTOR``) and to the reduction's frame
registers. Each operand register is loaded at every edge. A lane product
is read by the lane's accumulator and result under ``lane_update_mode``
and by the reduction's lane sum and pair sums under ``accumulate_mode``,
``operand_mode`` 1 and 3, ``root_sum`` and ``root_diagonal``. Every data
take that can differ between the design and a mutant therefore reaches no
register that outlives it, and both mutants change no output.

3 APB start guard (mutant 10)
=============================

The mutant drops ``!acknowledge`` from the slave's ``start``, so a new
transfer can start while the synchronized acknowledge of the previous one
is still high. The guard acts when the core's acknowledge falls at or
after the second ``pclk`` edge after the request falls. The core drops it
at most three ``clk`` cycles (39.999 ns) after the request falls. Two
``pclk`` cycles last 40 ns at the nominal period, but only 39.6 ns with the
bench's jitter of up to 0.1 ns on each ``pclk`` phase, so the guard can
act. With ideal synchronizers the acknowledge still falls before the third
``pclk`` edge, and the synchronized acknowledge is low at the edge after
the early start. The transfer then completes one ``pclk`` cycle sooner
with the right data.
Its wait states stay within those that the specification allows for a
transfer behind one whose handshake returns to idle (unmix Ports and
Registers, section 4.1).

Run r39 concluded from the nominal periods that the guard never acts in
the bench, which is not so. The mutant was applied to a scratch copy of the RTL with a line that printed
each cycle in which the guard would have held the start, and the ten bench
runs were made with ``scripts/index_checks.py``::

    test=workload            BENCH PASS
    test=tables              BENCH PASS
    ...
    test=random,seed=7       BENCH PASS
    INDEX CHECKS PASS: 10 runs

The guard's condition occurred 20 times over the ten runs, from once in
``test=framing`` to five times in ``test=core_reset,seed=3``. The mutant
is not equivalent to the design. It would fail only if the core's
acknowledge were still high at the third ``pclk`` edge after the request
falls, because the early transfer would then end at once with the old
response. Even with the extra synchronizer edge of the reset length's
budget (unmix Ports and Registers, section 8.4) the core drops it within
4 ``clk`` cycles (53.3 ns), which
is later than three ``pclk`` cycles only for a ``pclk`` above 56 MHz. The
specification gives 50 MHz, so no test at the specified clocks can fail
the mutant.

4 Checks on bad inputs
======================

Each new check was run once on a scratch copy with a fault that it must
find. The outcomes are listed below. A ``smtbmc`` check reports a fault as
a failed induction step, because its base case is only a few steps long.

=====================  ================================================  ==================================
Check                  Bad input                                         Outcome
=====================  ================================================  ==================================
panel_range            DYES_MAX of 41                                    refuted at step 2
bank_flags             flags without the ``ENTRY < active_count`` term   refuted, 3 s
active_entry           eligibility without the mask                      refuted at step 59, 47 s
active_drop            moves flag position k as well                     induction fails, 14 s
active_count           k + 2 at an add                                   induction fails, 14 s
factor_issue           a Givens row reads one macro                      refuted at step 280, 16.3 min
factor_stage           a pivot's ``frame_rotate_b`` at column + 3        refuted at step 139, 82 s
factor_stage_wrong     reads credited to the next macro (in the target)  refuted at step 146, 100 s
idle_pivot             ``root_sum`` also without a next frame            refuted at step 159, 9.5 min
diagonal_operand       ``diagonal_check`` one stage early                refuted at step 18, 17 s
rotation_scale         diagonal shift of 12 instead of 5                 refuted at step 9, 18 s
rotation_scale_wrong   rotation operands from 2^31 (in the target)       refuted at step 9, 23 s
rotation_floor         diagonal floor of 1,023                           ROTATION FLOOR FAIL, bound 65,520
=====================  ================================================  ==================================

5 Outcome
=========

The target was run from the worktree's root with ``BUILD`` in a scratch
folder, one check at a time::

    make mutant-proofs BUILD=...

It took 9.7 minutes on one thread and printed::

    rhs_index        proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:36 (36)
    work_write       proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:10 (10)
    vectors_gate     proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:23 (83)
    rhs_index_wrong  refuted    as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:16 (16)
        summary:   failed assertion unmix_sequencer._witness_.check_1925 at sequencer.v:1524.9-1524.48 step 7
    panel_range      proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:00 (0)
    bank_flags       proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:02 (2)
    active_entry     proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:19 (19)
    active_drop      proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:12 (12)
    active_count     proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:29 (29)
    factor_issue     proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:39 (159)
    factor_stage     proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:13 (13)
    factor_stage_wrong refuted    as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:01:40 (100)
        summary:   failed assertion unmix_sequencer._witness_.check_2102 at sequencer.v:1566.13-1566.65 step 146
    idle_pivot       proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:11 (11)
    diagonal_operand proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:11 (11)
    rotation_scale   proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:11 (11)
    rotation_scale_wrong refuted    as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:23 (23)
        summary:   failed assertion unmix_rsqrt._witness_.check_470 at rsqrt.v:261.13-261.52 step 9
    MUTANT PROOFS PASS: 16 checks
    smallest diagonal of an add       65568 (diagonal above 1024)
    rotated diagonal from b >= 65568   65552
    rotated diagonal from b >= 65552   65552
    root error over every mantissa    5.48e-07
    rotated diagonal above the search 66967.7 or more
    every rotation operand is at least 65552^2 = 4297064704, above 2^32
    ROTATION FLOOR PASS

The two ``smtbmc`` checks were also run on z3, where they were proved in
15 s and 122 s. The outcome of each of the four is listed below.

======  ==========  ===========================  ==============================================
No.     After r39   After r43                    Evidence
======  ==========  ===========================  ==============================================
5       undecided   proved                       ``rotation_floor``, ``rotation_scale``,
                                                 ``diagonal_operand`` (section 1)
12      undecided   proved                       the eight checks of section 2
104     undecided   proved                       the eight checks of section 2
10      undecided   not equivalent, no failing   20 acts of the guard in ten passing runs
                    test                         (section 3)
======  ==========  ===========================  ==============================================

The survivors of run r24's list are counted below.

==================================  =============  =============
Survivors of run r24's list         After r39      After r43
==================================  =============  =============
proved to change nothing            3              6
undecided                           4              0
not equivalent, no failing test     0              1
killed by a test                    0              0
==================================  =============  =============

6 Not checked
=============

The sign-off command's mutants check was not run again, because nothing
that it reads was changed. Its default draw still lists mutant 5 and its
second draw mutants 10 and 12, since it cannot take a proof from outside.
Mutant 104 is no longer drawn (run r39). ``bank_flags``
elaborates the vector bank with its default parameters, which are lane
0's, and the other three lanes carry the same guard. The operand floor of
mutant 5 rests on the reference model's arithmetic. No bench case was
added, so the bench and ``make ci`` were not run.
