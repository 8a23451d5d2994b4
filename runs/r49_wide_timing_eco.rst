=====================================================
Run r49: the timing ECO stage on trial C's route
=====================================================

Run r49 ran the timing ECO stage (``flow/timing_eco.tcl``) on run r45's
routed database of ``unmix_wide``, to repair slew, capacitance, hold and
setup on the extracted route. It ran ``make LEVEL=unmix_wide
timing-eco`` twice on eight threads in run r45's build folder, with the
route taken as built (``make -o``): at commit e6783fd, and then with the
stage's fix for its first stop. The second attempt was stopped at the start
of round 1 of its detailed route. The stage is now off for the derivative
(``flow/levels/unmix_wide.tcl``), so run r45's sign-off stays the
derivative's figures. The same run read why wires of run r45's route lie
inside three SRAMs (section 4).

1 Repair
========

Both attempts repaired the same way, on OpenROAD's extraction of the
route with the kit's rules at the slow and fast corners::

    timing eco: before  func  setup -4.055 ns, hold -0.636 ns
    timing eco: before  shift setup -0.847 ns, hold -0.632 ns
    [INFO RSZ-0034] Found 1886 slew violations.
    [INFO RSZ-0036] Found 121 capacitance violations.
    [INFO RSZ-0039] Resized 1481 instances.
    [INFO RSZ-0038] Inserted 210 buffers in 1444 nets.
    [INFO RSZ-0046] Found 855 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 214 hold buffers.
    timing eco: setup slack -3.789 ns is below -0.5 ns, setup repair skipped

The repair's own figures (hold +0.022 ns after it) rest on no wire for the
nets it made (``EST-0027 no estimated parasitics``), so they are not a
result. The legalizer moved the 1,905 new and resized cells, at most
193.3 um, and the stage took the wires off the 5,010 nets whose pins had
changed.

2 First attempt: the router stops on stored wires
=================================================

The detailed route stopped at the start of its round 0 with 128 errors
such as::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(28.75, 722.67) end=(28.29, 723.01), layer met1 on net net40542
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.37, 771.63) end=(49.91, 771.97), layer met2 on net apb_rst_n

The stored wires are not diagonal. A walk of the database's wires of five
of the nets named (net40542, apb_rst_n, _037219_,
core_rst_n_tree_0_2042748, net40820) with OpenROAD's wire decoder found no
step that changes both coordinates, and 1 to 20 points in each that carry
a wire extension (31 in all). Extraction is not the source: the same five
nets held 32 such points before ``extract_parasitics`` and 31 after it.
On run r45's route 1,631 signal and clock nets (40 of them clock nets) hold
3,616 points with an extension, which the detailed route wrote and the
router then reads back as a diagonal segment. Revision B's changes, which route
12 and 25 nets on the same wires, did not meet the error (run r50).

The stage now takes the wires off every net that holds such a point before
it routes, so that the router lays those nets again (``flow/timing_eco.tcl``,
landed with this record).

3 Second attempt: the reroute through the overflow
==================================================

With 1,494 further nets unrouted (those of the 1,631 that the repair had
not already cleared), round 0 ran without an error in 20 min 19 s and left
1,306,926 violations, against the route's 6,971 after its round 10::

    [INFO DRT-0199]   Number of violations = 1306926.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing       29      0  11140      0 221943      0  40588      0    928
    Min Area             0      0  78816      0      0      0  15650      0    327
    Short                0      2 131768     64 592891    410 142622    319  59492
    Total wire length = 7104202 um.

The first 20% of the round's work found no violation; the count jumped to
354,287 at 30% and to 1,005,069 at 80%. The violations were not mapped, but
the 6,504 nets that the stage laid again run through the overflowing
columns of row ``unmix_wide_global_route``, where every track is taken. The wire grew from 6.776 m to 7.104 m. The
route's own eleven rounds had taken 116,797 violations to 6,971 in 2 h 58
min, so ten rounds from 1.3 million could not end within the run, and the
stage was stopped.

An ECO cannot mend this route: every repaired net has to be laid again
through gcells that already hold more wire than tracks. The stage is off
for the derivative until a route converges, and hold (-0.886 ns at ss),
slew (9,687 pins) and capacitance (248 pins) stay listed with run r45's
figures.

4 The wires inside the SRAMs
============================

Run r45's sign-off found 7,710 places where a wire touches the inner met1
of a 512x32 SRAM, and the run did not find why. The route's own records
give the cause:

* The global route guides of run r45 hold 37 met1 and 20 met2 boxes more
  than 5 um inside FA1, 210 and 78 inside FA2 and 85 and 21 inside Gram1,
  for 15, 35 and 27 nets, where the macro LEF obstructs met1 and met2 over
  all but a 0.62 um ring. These three macros flank the bay, where the
  global route overflows.
* The detailed router's last report holds 1,428 violations between a
  net and one of these macros (shorts on met1 to met4 and spacing),
  273 of them met2 shorts in FA2.
* The final DEF holds met1 segments deep inside the three macros, for
  example net36978 from (1,285.01, 1,220.77) to (1,419.33, 1,220.77) um
  across FA2.

So the overflowing global route sends nets across the macros, whose tracks
it counts as over capacity, and the detailed router follows the guides and
leaves the shorts against the macros' obstruction. The LEF's open ring is
not involved. The wires go with the overflow.
