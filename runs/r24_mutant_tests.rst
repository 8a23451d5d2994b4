=====================================
Run r24: tests for surviving mutants
=====================================

Run r24 took both draws of mutants on the RTL of commit 0401fcc, the default
draw and a second one (``--seed 2``), and answered each survivor. One
survivor now fails a bench run. The other seven change nothing that the
ports or registers can show under the specification's clocks and reset
length, and each is listed below with its reason. No RTL, draw or
sign-off configuration was changed.

1 Survivors
===========

The two draws were run from the project's root, each on two threads::

    signoff run signoff/unmix.toml --only mutants -j 2 --out build/h_mut/mut_default
    signoff run signoff/unmix.toml --only mutants -j 2 --seed 2 --out build/h_mut/mut_seed2

They took 9.3 and 12.0 minutes. The survivors are listed below as the
command reported them, with the place and the change.

======  =====  =======  =============================  ==========================================================
Draw    No.    Group    Place                          Change
======  =====  =======  =============================  ==========================================================
1       5      all      ``unmix_rsqrt.v:222``          ``scale_right[5]`` stuck at 0 in ``scale_saturate``
1       101    control  ``unmix_sequencer.v:1245``     ``work_write`` never reset
2       10     all      ``unmix_apb.v:60``             ``u_sync_acknowledge.stage2`` stuck at 0 in ``start``
2       12     all      ``unmix_factor_store.v:87``    ``factor_read_count[1]`` stuck at 1 in ``read_enables``
2       18     all      ``unmix_clock_gate.v:12``      ``vectors_enable`` stuck at 1 at the GATE pin of
                                                       ``u_gate_vectors``
2       91     control  ``unmix_sequencer.v:1139``     ``first2`` stuck at 1 in the z row's ``rhs_index`` load
2       97     control  ``unmix_sequencer.v:1391``     the line search's winner select stuck at 1
2       104    control  ``unmix_sram_512x32.v:27``     port 1 enable of FA1 stuck at 1
======  =====  =======  =============================  ==========================================================

2 Line search winner
====================

Mutant 97 keeps the ``winner`` register loading, so at the moves it no
longer names the winning position, and x at the winner is left as the move
leaves it instead of being set to 0 (specification, section 3.4). In every
event of the bench the rounded move had already put the winner at exactly
0, so no run could tell. A residue needs x near 10^6 b units. With the
reference model's step arithmetic and 20,000 random pairs of x and
denominator in each range, 16% of the x from 10^6 to 4 x 10^6 were left
above 0, and none from 10^4 to 10^5.

The generator now adds two events to the drops file, found with a register
solver that leaves the clear out. Both are decoy events whose areas are
scaled up to full scale, and they end with 31 and 29 active dyes. In each,
one line search leaves the winner's x at 1, so only the clear drops that
dye. The earlier events of every case file are unchanged, and revision B's
patches still apply. The mutant now fails at the first of them::

    BENCH FAIL drops: event 29 beat 0: out_data a001b489092a9b01164e0e5574071175,
    expected a001b49f092a1d0116490e5581071177 (at 6626364.635 ns, cycle 496953)

3 Survivors that no input shows
===============================

The seven below were read against the RTL. None was proved equivalent,
because the command's proof did not finish on any of them. The reason for
each is listed below.

======  ==================================================================================
No.     Reason
======  ==================================================================================
5       The saturation acts only for an exponent below 5 in the diagonal mode or below 16
        in the rotation mode. Only diagonals above the floor of 1,024 are sent, so e is
        at least 5, and a rotation's pivot includes a factor diagonal of at least 2^16,
        so its operand is at least 2^32 (specification, section 6.4). The line search
        takes the squared root and not the scaled value.
101     ``work_write`` loads only the vector banks. ``vectors_enable`` is reset
        asynchronously, so the gate's latch takes 0 in the low phase before the first
        rising edge in reset. By that edge the unreset register has reloaded 0 from the
        sequencer's pipeline, which is reset.
10      ``request`` falls at the pclk edge that raises ``apb_ready``, and the core drops
        the acknowledge within 40 ns. The next transfer of an APB master reaches
        ``start`` four pclk edges later at the earliest, and its response could be
        taken one edge after that, when the synchronized acknowledge is always low.
        Without the guard a start can only come one cycle sooner.
12      For read counts 0 and 1 the macros at offsets 0 and 1 are both read. No lane
        takes the data of a column beyond the count.
104     FA1 is read in every cycle. A lane takes FA1's data only in a cycle in which
        the sequencer reads FA1 anyway.
18      The vector banks get clock edges while the sequencer is idle or in reset, when
        none of their write strobes is high. Every entry is also written in an event
        before it is read (specification, section 3.2).
91      ``rhs_index`` loads the entering dye in every cycle of the z row's dot product
        instead of only in the first cycle. The entering dye changes only at the next
        selection, which comes after the add's back substitution.
======  ==================================================================================

For mutant 10, a scratch copy of the testbench ran 1,250 back-to-back
register transfers. The writes and reads alternated so that each read
returned a different word from the transfer before it, and pclk ran 0% to
2% fast so that its phase swept clk many times. The table gives the
outcome on the instrumented netlist of the second draw.

================  =======================  ============================
pclk period       Design                   Mutant 10
================  =======================  ============================
20.0 to 19.6 ns   pass, longest 9 cycles   pass
12.0 ns           pass, longest 11 cycles  fails: ``apb_ready`` in
                                           access cycle 4
================  =======================  ============================

No transfer at a pclk of 19.6 to 20 ns waited for the previous handshake,
so the guard never acted. It acts only with pclk faster than clk, which the
specification excludes. The interface's allowance of up to 2 more cycles
for a transfer that follows another at once was therefore not seen. The
sweep is not part of the testbench because it changes no result at the
specified clocks.

4 Results
=========

After the new events, both draws were repeated and the bench and
coverage were run, each on one thread::

    signoff run signoff/unmix.toml --only mutants -j 1 --out build/h_mut/mut_default_after
    signoff run signoff/unmix.toml --only mutants -j 1 --seed 2 --out build/h_mut/mut_seed2_after
    signoff run signoff/unmix.toml --only design,bench,coverage -j 1 --out build/h_mut/bench_after

The three ran side by side and took 16.4, 21.4 and 1.8 minutes. The
figures before and after are listed below.

===================================  ==============  ==============
Figure                               Before          After
===================================  ==============  ==============
default draw, all modules            29 of 30        29 of 30
default draw, control                19 of 20        19 of 20
second draw, all modules             27 of 30        27 of 30
second draw, control                 17 of 20        18 of 20 (90%)
bench runs                           10 of 10        10 of 10
coverage, lines and branches         99.2%, 98.8%    99.2%, 98.8%
event and drop cycles                2,478, 299      2,478, 299
===================================  ==============  ==============

The drops run simulates 7 ms instead of 6 ms and takes 3.3 s on one
thread. Revision B's copy, built from the patched tree with its own
generator, passed its bench (16 of 16 items).

5 Not checked
=============

``make ci`` was not run as a whole, so its total time with the longer drops
run was not measured. Gate simulation was not repeated. Reasons for the
seven survivors of section 3 rest on reading the RTL, and only mutant 10 has
a measured bound.
