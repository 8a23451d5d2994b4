=====================================================
Run r55: proofs for the survivors of the new draw
=====================================================

The APB hold registers changed the RTL that the sign-off command's mutant
check draws from, and the new draw left four survivors. Mutant 5 (the
rotation scale) keeps its proof from run r43, and mutant 100 is run r39's
mutant 101 (``work_write`` without its reset) under a new number. Mutants
23 and 110 were new. Neither changes an output, so each got a formal check
in ``make mutant-proofs`` with a wrong variant that must be refuted. No
RTL, draw, bench, case or sign-off configuration was changed.

1 Projection stage flags (mutant 23)
====================================

``stage_upper`` carries ``spectra_upper`` two stages down to the operand
select, where ``spectra_operand`` takes SP1's data for ``stage_upper[2]``
and loads only while ``stage_valid[2]`` is high. Without its reset the
register is a plain flop that keeps shifting during reset, so it holds its
start value for at most two edges after the reset is released. The valid
flags are reset, and ``stage_valid[2]`` rises no earlier than two edges
after ``issuing``, which itself rises one edge after the reset at the
earliest. Every load therefore sees the same select as in the design.

The check ``stage_upper`` puts the mutated register beside the real one in a
copy of ``unmix_projection`` and proves that the two agree whenever
``stage_valid[2]`` is high. The copy has the RESET block of the other
checks (reset low until the first edge, free after it), a free start value
in every register without reset, and SRAM wrappers without contents, so
the macros' read data is free. The wrong variant ``stage_upper_wrong``
makes the same compare in every cycle out of reset and is refuted at step
1, where the mutated register still holds its start value.

2 Clear of the entering x entry (mutant 110)
============================================

In the z phase the sequencer raises ``do_x_clear`` at step 0, and one edge
later the banks zero x at ``x_write_index``, which holds k there. This
starts the entering dye's abundance at zero. The mutant raises it at every
step of the phase, so x[k] is zeroed again at each of the following
``k_chunks + 6`` edges. The last of these comes after the add, while
``x_write_index`` still holds the old k. Nothing else writes x in the z
phase, because copies belong to the feasibility check, moves to the drop
frames and lane writes of x to the line search.

The check ``x_clear`` puts the mutated clear and its index register in a
copy of ``unmix_sequencer``. A record of the last clear is kept on the
vector banks' gated clock (the clock-gate model with multiclock on) and is
dropped at any copy, move or lane write of x. The check proves that every
clear of the mutant that the design does not make, and that no copy or
move overrides, lands on the entry that the last clear zeroed. The wrong
variant ``x_clear_wrong`` aims the extra clears at x[k - 1], an active
entry, and is refuted at step 59.

3 Checks on bad inputs
======================

Each new check was also run from a scratch copy of the script with a fault
that it must find. Both show that the compare is reached with the mutant's
register live.

================  ==============================================  ======================
Check             Bad input                                       Outcome
================  ==============================================  ======================
stage_upper       mutated register fed from ``issuing``           refuted at step 4, 6 s
x_clear           extra clears in the drop phase as well, where   refuted at step 139,
                  x[k] is still to be moved by a frame            150 s
================  ==============================================  ======================

4 Outcome
=========

``make BUILD=... mutant-proofs`` took 11.3 minutes on one thread and
ended::

    stage_upper      proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:03 (3)
    stage_upper_wrong refuted    as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:04 (4)
        summary:   failed assertion unmix_projection._witness_.check_1036 at projection.v:451.13-451.62 step 1
    x_clear          proved     as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:16 (16)
    x_clear_wrong    refuted    as expected
        summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:32 (32)
        summary:   failed assertion unmix_sequencer._witness_.check_1972 at sequencer.v:1559.13-1559.77 step 59
    MUTANT PROOFS PASS: 20 checks
    ...
    ROTATION FLOOR PASS

The sign-off command's function checks were then run once on the branch
(``--only design,bench,coverage,mutants -j 4``, 8.7 minutes)::

    PASS  coverage     3 of 3 items passed, 132 s
    PASS  bench        14 of 14 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 519 s
            note: survivor 5 (all): rtl/unmix_rsqrt.v:222: u_solver.u_rsqrt.scale_right[5] stuck at 0 ...
            note: survivor 100 (control): rtl/unmix_sequencer.v:1264: u_solver.u_sequencer.work_write is never reset
            note: survivor 110 (control): rtl/unmix_sequencer.v:474: 'step == 7'd0' stuck at 1, in the logic of u_solver.u_sequencer.do_x_clear

In this run the command's own prover settled mutant 23 as equivalent and
drew another mutant in its place, which the bench caught. Its ``pdr`` runs
under a CPU limit of 25 s and printed ``Property proved. Time = 17.55
sec``. The run that first listed the four survivors had left mutant 23
undecided, so its verdict in the command can go either way from run to
run. The figures before (the function checks of commit faaa438) and after
are listed below.

==================  =============  ==================
Draw                Before         After
==================  =============  ==================
all modules         28 of 30       29 of 30 (96.7%)
control logic       18 of 20       18 of 20 (90.0%)
==================  =============  ==================

Each survivor is answered as listed below.

======  ===================================  ====================================
No.     Change                               Evidence
======  ===================================  ====================================
5       ``scale_right[5]`` stuck at 0        ``rotation_scale`` and its floor
                                             (run r43)
100     ``work_write`` never reset           ``work_write`` (run r39, as 101)
23      ``stage_upper`` never reset          ``stage_upper``, and the command's
                                             prover in this run
110     z phase clears x at every step       ``x_clear``
======  ===================================  ====================================

5 Not checked
=============

No bench run or case was added, since neither mutant changes an output.
The bench, the generator and the cases are unchanged, so revision B's
patches and ``make ci-revb`` were not run again, nor was gate simulation.
The ``x_clear`` check states the banks' write order (copy, move, lane
write, then clear) in its own text, and does not read it from
``unmix_vector_bank``. Its record of a zeroed entry is conservative, but
the exemption for a clear that a copy or move overrides rests on that
order. The mutant check still lists mutants 5, 100 and 110, since it takes
no outside proof.
