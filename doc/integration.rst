=======================
unmix Integration Notes
=======================

1 Block
=======

unmix is a hard block of the acquisition ASIC that unmixes each event's 48
detector areas into up to 40 dye abundances. It is one flat sky130hd macro
with nine OpenRAM macros inside, a 3:1 strip placed between the pulse
processor on its south edge and the event packetizer on its north edge. The
ports, registers and formats are specified in unmix Ports and Registers, and
the design in unmix Specification.

2 Pins and edges
================

Each interface sits on one edge, and the east edge has no pins, supplies
included. The pins are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Placement
   * - south
     - ``in_valid``, ``in_ready``, ``in_data[95:0]``, ``in_tag[15:0]``
     - 114
     - under the ingress buffer, toward the pulse processor
   * - north
     - ``out_valid``, ``out_ready``, ``out_data[127:0]``, ``out_last``
     - 131
     - over the north-east end, toward the event packetizer
   * - west
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``,
       ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 105
     - along the west edge
   * - east
     - none
     - 0
     -

Signals are on met1 to met4 and the block's power is on met4 and met5. Each
port is registered next to its pin. The port budgets, counted from the mean
clock arrival at the port registers, are given in unmix Specification,
section 10.3, and are carried in the Liberty view.

3 Clocks
========

Both clocks come from the chip's clock generator and enter on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk``
     - 75 MHz
     - 25 MHz from the tester
     - shared with the pulse processor and the packetizer, which exchange
       data with the block on it
   * - ``pclk``
     - 50 MHz
     - 25 MHz from the tester, same source and phase as ``clk``
     - asynchronous to ``clk`` in functional mode, shared with the APB
       master

The block has no clock mux. The chip selects the tester clock on both ports
in shift mode. The block's clock gates stop the datapath
between events, and the macros run on the free-running ``clk``.

4 Resets
========

``rst_n`` and ``presetn`` are active low and can be asserted asynchronously in
any order. Each is released through a synchronizer in its own clock, and its
release need not be timed by the chip. Each must be asserted for at least
24 ``clk`` cycles and 16 ``pclk`` cycles (320 ns at the rated clocks), with
both clocks running, for a whole cycle of the internal APB handshake to run
out. The derivation and the behaviour of each reset alone are
in unmix Ports and Registers, section 8.

A core reset alone loses the events in the engine, clears the registers and
keeps the tables. An APB reset alone leaves the core running. The APB master
should be reset with ``presetn``, because a transfer cut by an APB reset gets
no response. In functional mode ``scan_mode`` must be 0, because it holds both
resets inactive.

The pulse processor must start each event with a tag that differs from the
tag of the previous event, also after its own reset, so that the block can
realign the framing. The packetizer must take the 8 beats that end with
``out_last`` as a result, and discard any earlier beats since the previous
``out_last``, which only a core reset in mid-result can leave.

5 Software start-up
===================

Software loads the block as below after power-up, after a core reset, and
before each change of panel.

#. Write CTRL with RUN = 0.
#. Read STATUS until BUSY is 0. An event already admitted finishes first.
#. Write the SPECTRA table (960 words) and the GRAM table (800 words).
#. Write PANEL, TOL and CAP.
#. Write CTRL with RUN = 1.

A table or settings write made while RUN or BUSY is 1 is refused with
``apb_slverr``. A refused write means that step 1 or step 2 was skipped.
A partial event held in ingress keeps BUSY at 1 until its remaining beats
arrive. A sender that stopped mid-event must finish the event, or a core
reset must clear it. The tables keep their contents through both resets, and
a core reset returns PANEL, TOL and CAP to 40, 64 and 100.

6 Power
=======

The grid is fed only from the west edge, at the ends of the met5 straps. The
chip's grid must reach those strap ends, because nothing can be joined on the
east, north or south edges. The static drop limit is 3% on each rail, with
each macro taken at 5 mW. The block is signed off with ideal supplies at its
west-edge strap ends, and its 3% is the block's share. The drop of the chip's
grid up to those strap ends adds to it, and the chip's budget must hold both.
Inside the block the 3% is shared between met5 (2.5%), met4 with its via
stacks (0.3%) and the met1 rails with the macro rings (0.2%), as derived in
unmix Specification, section 11.3.

7 Scan
======

The block has full scan on eight chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, balanced within 1%. In test ``scan_mode`` is held at 1.
``scan_en`` is 1 to shift and 0 to capture, and it also enables the clock
gates. Shift runs at 25 MHz with both clock ports driven from the tester in
phase. Chains that pass from ``pclk`` to ``clk`` registers carry lockup
latches, and the chip needs no skew control between the two clock ports in
shift. The spare flops are on the chains.

8 Hand-off views
================

The views of revision A are built by ``make handoff`` from the finished
layout into ``build/unmix/handoff``, and those of revision B by ``make
handoff-revb`` from its ECO database into ``build/unmix/revb/handoff``, which
also holds the ECO scripts and the RTL and bench patches in ``eco/``.
Revision B differs from revision A in no layer up to licon. The files of each
revision are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``unmix.gds``
     - routed layout with fill, holding the macros and the cells
   * - ``unmix.lef``
     - abstract with the signal pins on their edges, li1 to met4 blocked over
       the whole block, and met5 blocked over the supply straps. The supply
       pins ``VPWR`` and ``VGND`` are the west ends of the met5 straps.
   * - ``unmix.v``
     - scan-inserted, routed netlist with the spare cells, without fill and
       tap cells
   * - ``unmix_supplies.v``
     - the same netlist with ``VPWR`` and ``VGND`` on every cell
   * - ``unmix_ss_100C_1v60.lib``, ``unmix_tt_025C_1v80.lib``,
       ``unmix_ff_n40C_1v95.lib``
     - timing model of the block at each corner
   * - ``unmix_ss_100C_1v60.spef``, ``unmix_tt_025C_1v80.spef``,
       ``unmix_ff_n40C_1v95.spef``
     - parasitics of the routed block at maximum RC (ss), nominal RC (tt)
       and minimum RC (ff)
   * - ``unmix_func.sdc``, ``unmix_shift.sdc``
     - the constraints of each mode, as the block is signed off with them

The parasitics are extracted with OpenRCX and the PDK's rules for each RC
corner, the same rules that sign-off uses. Each timing model is written in a
session that holds only its own corner, from the final netlist and that
corner's parasitics, in functional mode. The macros are timed with their
typical view at every corner. The models carry no derate and no driving cell
on the ports, so the chip applies its own OCV and times its own drivers.

The abstract carries no antenna areas on its pins, so the antenna check of
nets that enter the block must be made on the chip's merged GDS.

The SDC files source the sign-off tool's ``sdc.tcl``, which sets each port
delay against the mean clock arrival at the port registers. They must be read
with that tool installed, after the layout and its parasitics.

9 Estimates
===========

The macros have a typical Liberty view only, at 1.8 V and 25 C. Their arcs
carry a 10% derate at all corners, and any figure that includes them is an
estimate. The estimates are the half-cycle read from the factor and Gram
macros into the lanes, the setup and hold of the macro pins, the paths
through macros in the block's Liberty view, and the block's power and IR drop,
which take each macro at the specification's 5 mW. The chip team should keep
margin on paths that meet the block's ports through those arcs.

10 Figures
==========

The figures below come from the release build, run r37, on each
revision's routed database. Insertion is the mean clock arrival at the
port registers as the sign-off command reads it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Revision A
     - Revision B
   * - outline (um)
     - 3,867 x 1,289
     - same as revision A
   * - ``clk`` insertion delay at the port registers, ss and ff
     - 5.220 ns and 1.915 ns
     - 5.221 ns at ss
   * - ``pclk`` insertion delay at the port registers, ss and ff
     - 0.999 ns and 0.386 ns
     - same as revision A
   * - power on the sustained workload (estimate)
     - 154.9 mW
     - 154.9 mW
   * - static IR drop, each rail (estimate)
     - 0.861% of VPWR, 0.784% of VGND
     - 0.861% of VPWR
   * - scan chain lengths
     - 1,574 to 1,575 registers on eight chains
     - same as revision A

Neither revision is signed off. The route overflows, so the timing and
parasitics in the views describe a shorted route, and the release notes
list every open item.

11 Rebuilding
=============

Each revision is rebuilt from a clean checkout with the installed tools.
``make finish`` builds revision A to its GDS in ``build/unmix/final``, and
``make revb`` applies both changes of revision B to that database into
``build/unmix/revb/eco``, first change 1 and then change 2. ``make
signoff`` does both and runs the sign-off command on each revision and
every check of the project's own, and ``make handoff handoff-revb`` writes
the views of section 8. The thread count is given with ``THREADS``, and a
run repeats exactly only at the same count. On fourteen threads revision
A took 85 minutes to its GDS in run r37, and each sign-off run about 50
minutes on six.

Both levels build from the same scripts, each into its own folder. The
frozen outline is ``LEVEL=unmix``, the default, into ``build/unmix``, and the
derivative is ``LEVEL=unmix_wide`` into ``build/unmix_wide``, with any target
above. ``make signoff`` builds every level named in ``LEVELS`` (both by
default) side by side and then signs them off one level at a time, and
within a level one sign-off run at a time (revision A, A with change 1,
revision B), because a run holds 10 to 16 GB and two at once ran the
machine out of memory (run r52).

12 Derivative on the larger outline
===================================

The derivative ``unmix_wide`` has the same ports, clocks, resets, scan
chains, supplies and SRAM estimates as sections 2 to 7 and 9 give, on an
outline of 4,830.92 x 1,610.24 um (specification, section 15). Its pins keep
their edges and counts, as listed below. Its best placement has been routed
with the global route's overflow (run r56), so its figures describe a route
with shorts, and no figure of section 10 applies to it. The hand-off views
of both its revisions (``make LEVEL=unmix_wide handoff handoff-revb``, into
``build/unmix_wide/handoff`` and ``build/unmix_wide/revb/handoff``) were
built from run r56's route and revision B's changes on it in run r57, and
they carry its misses.

==========  ==========================================================  =====
Edge        Position                                                    Pins
==========  ==========================================================  =====
south       ``in_*`` under IB, x = 2,910.24 to 3,390.02 um                114
north       ``out_*`` east of FA3, x = 3,633.34 to 3,856.64 um             131
west        APB, clocks, resets and scan along the centre channel         105
east        none                                                            0
==========  ==========================================================  =====

The supplies are fed on the west edge at the met5 straps' ends as for the
frozen outline. The straps are 4,811 um long and 58 pairs high, so the
planned drop from the west feed is about the same as the frozen outline's
(specification, section 15.6). On the routed layout of run r56 the static
drop with the SRAMs at 5 mW was 0.754% of VPWR and 0.725% of VGND
(estimate, run r57), within the block's 3% share.

The figures of the routed derivative are listed below, from the sign-off
command's extraction of run r56's route (run r57) and from the project's
clock report on OpenROAD's extraction of the same route (run r56). The
clock figures are far from their targets because the clock nets detour
through the overflow, so the chip must not budget on them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ``unmix_wide``, runs r56 and r57
   * - ``clk`` insertion at ss, mean and spread at the registers (clock
       report, run r56)
     - 7.425 ns, 6.008 to 8.985 ns
   * - ``pclk`` insertion at ss, mean (clock report, run r56)
     - 1.079 ns
   * - ``clk`` port skew at the port registers, ss (run r57)
     - 1.414 ns
   * - power on the sustained workload (estimate, run r57)
     - 157.9 mW
   * - scan chain lengths
     - 1,604 to 1,605 registers on eight chains

The derivative is rebuilt with ``LEVEL=unmix_wide`` and any target of
section 11, into ``build/unmix_wide``. On twelve threads its global route
took 87 minutes and its detailed route of eleven rounds 3 h 29 min in run
r56. Its timing ECO stage is off, because the nets that it repairs cannot be
routed again through the overflow (run r49), so hold, slew and capacitance
carry the route's misses. Revision B's changes on the routed database take
12 and 13 minutes, and each hand-off set about 8 minutes, on six threads
(run r57).
