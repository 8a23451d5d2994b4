================================================================
Run r51: the tree builder held to 150 ps in its characterization
================================================================

Run r46 found that the tree builder of the clock-tree stage sizes its nets
to the clock buffer's own slew limit in Liberty (1.5 ns), so nothing in
the stage holds a clock net to the specification's 150 ps. Run r51 tried
the builder's own control for that limit: ``configure_cts_characterization
-max_slew`` ahead of ``clock_tree_synthesis`` in ``flow/cts.tcl``, so that
the builder characterizes its wire segments up to 150 ps only. It ran the
tree stage of ``unmix_wide`` from trial C's ``stitched.odb`` (run r41),
taken as built, in a scratch worktree of commit 736719e with a build folder
of its own, and judged the tree with ``scripts/clock_report.tcl`` on
placement parasitics (``PARASITICS=placement``), as run r41 judged trial C.
The change is not kept.

1 First try: the limit alone
============================

With ``-max_slew 150e-12`` alone (four threads) the stage made the same
tree as run r41, buffer for buffer: 1,482 clock buffers from the builder,
the same tap trims and the same summary (setup +0.023 ns, hold +0.100 ns).
In the tool's source (the characterization of the clock tree module,
TechChar) both the slew and the capacitance limit are taken from Liberty
whenever one of the two is not given, so the slew limit was dropped.

2 Second try: both limits
=========================

With ``-max_slew 150e-12 -max_cap 1.017161e-12`` (the clkbuf_16's own
capacitance limit at ss, so that only the slew limit is new; eight
threads) the builder made 1,958 clock buffers. The figures at ss,
functional mode, against trial C's tree of run r41:

=====================================  ===============  ===============
Figure, ss_100C_1v60                   run r41          run r51
=====================================  ===============  ===============
clk tree pins                          16,512           17,390
pins over 150 ps                       2,556            2,218
worst clock-pin slew                   0.509 ns         0.616 ns
pins over 150 ps at tt and at ff       1,376 and 682    988 and 695
clk insertion, mean                    6.092 ns         5.983 ns
clk skew                               0.390 ns         0.398 ns
SRAM clock pins against capture        -0.111..+0.165   -0.108..+0.329
delay buffers ahead of the taps        235              194
setup and hold after the tree          +0.023, +0.100   +0.038, +0.100
=====================================  ===============  ===============

The worst pin is now ``clkbuf_4_15_0_clk_lanes_2sw/A``, a level net of the
lanes' region tree. The limit bounds the slews that the characterization
tries, yet 13% of the pins stay over 150 ps and the worst gets worse, while
an SRAM clock pin moves to +0.329 ns against its target of 0.15 ns. Why the
builder's level nets still exceed the limit was not read further.

3 Outcome
=========

The fourth attempt at the clock-pin slew (after runs r44 and r46) takes
the pins over 150 ps at ss only from 2,556 to 2,218 and worsens the worst
pin and the SRAM clock pins, so ``flow/cts.tcl`` stays as it is and the
miss stays listed (row ``unmix_wide:clocks:slew/*/tt_025C_1v80``). A fix
needs the builder's nets split by their load, as in run r46, with the skew
that the split adds taken back in the tap balance.
