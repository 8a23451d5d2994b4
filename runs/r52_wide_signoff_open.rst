=====================================================
Run r52: both derivative revisions with misses listed
=====================================================

Runs r45 and r50 judged the derivative's revisions before their misses
stood in signoff/pending. With a row for every miss, run r52 ran the
sign-off command again on the same databases at commit b1cb5b2:
``unmix_wide`` with ``make LEVEL=unmix_wide signoff-run`` on eight threads,
and revision B in its patched tree (with the checkout's signoff/pending and
runs/signoff.csv copied in, as ``make revb-source`` copies them) beside it
on six threads.

1 Revision A
============

The run took 38 minutes and every failing item matched its row::

    OPEN  antenna      0 of 1 items passed, 282 s
    OPEN  routing      ... 2291 s
    OPEN  drc          ... 2298 s
    PASS  record       0 s
    SIGNOFF OPEN unmix_wide (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Its figures equal run r45's (setup -4.907 ns at ss, hold -0.886 ns, cell
area 1.089 mm2 by the command's count, wire 6.776 m), so the record
compare passes. SIGNOFF OPEN is not a sign-off: every miss of run r45
stays.

2 Memory
========

The revision B run beside it was killed by the kernel's out-of-memory
killer after its antenna check (the command's own process at 15.6 GB
resident), while revision A's run held the rest of the machine's 47 GB::

    Out of memory: Killed process 21452 (python3) total-vm:20767892kB, anon-rss:15607940kB

Two sign-off runs of the derivative do not fit at once, where two of the
frozen outline did (run r37, where three ran out). ``make signoff`` now
runs a level's sign-off runs one after the other (revision A, A with change
1, revision B) with the own checks beside them (``flow/signoff.mk``), and
its shell logic was tried with the sub-makes stubbed to pass, to fail, and
to fail only revision A's run: it reported every check passed, then each
failing target, with a nonzero status in both failing cases.

3 Revision B
============

Revision B was then run alone in the same patched tree on ten threads
(49 minutes), and every failing item matched its row under
``unmix_wide_revb``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN unmix_wide_revb (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults

Its figures equal run r50's (setup -4.908 ns, hold -0.888 ns, 265 LVS
shorts, 2,491 DRC, 213 antenna nets, 6,990 rule markers and 1,168 shorts of
the router's checker). As for revision A, SIGNOFF OPEN is not a sign-off.

4 Release bars
==============

``signoff run signoff/unmix_wide.toml --release`` on revision A's same
databases, at commit 99c3413 on eight threads (36 minutes, its own output
folder), gave SIGNOFF FAIL unmix_wide (23 passed, the record among them;
failed: routing, antenna, drc, lvs, slack, clocks, electrical), since the
release bars take no open item. It is not release 1.1, which needs one
``make signoff`` of every level from a clean checkout; revision B's
release bars were not run.
