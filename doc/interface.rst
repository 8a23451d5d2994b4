===========================
unmix Ports and Registers
===========================

1 Ports
=======

unmix has three data interfaces, two clocks with their resets, and the scan
ports. Each interface sits on one edge of the block, and the east edge has no
pins. All functional outputs are driven from registers. The ports are listed
below, with the value that each output holds while its domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 8 8 12 40

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - In reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 75 MHz
   * - ``pclk``
     - in
     - 1
     -
     - west
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - west
     -
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     -
     - west
     -
     - APB reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - south
     -
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - south
     - 0
     - ingress beat accepted
   * - ``in_data``
     - in
     - 96
     - clk
     - south
     -
     - four 24-bit areas
   * - ``in_tag``
     - in
     - 16
     - clk
     - south
     -
     - event tag
   * - ``out_valid``
     - out
     - 1
     - clk
     - north
     - 0
     - result beat valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - north
     -
     - result beat taken
   * - ``out_data``
     - out
     - 128
     - clk
     - north
     - held
     - five abundances and one metadata byte
   * - ``out_last``
     - out
     - 1
     - clk
     - north
     - 0
     - last beat of a result
   * - ``apb_sel``
     - in
     - 1
     - pclk
     - west
     -
     - APB select (PSEL)
   * - ``apb_enable``
     - in
     - 1
     - pclk
     - west
     -
     - APB access phase (PENABLE)
   * - ``apb_write``
     - in
     - 1
     - pclk
     - west
     -
     - APB write (PWRITE)
   * - ``apb_addr``
     - in
     - 14
     - pclk
     - west
     -
     - byte address, bits 1:0 ignored (PADDR)
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - west
     -
     - write data (PWDATA)
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - west
     - 0
     - read data (PRDATA)
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - west
     - 0
     - transfer done (PREADY)
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - west
     - 0
     - transfer refused (PSLVERR)
   * - ``scan_en``
     - in
     - 1
     - clk
     - west
     -
     - scan shift enable and clock-gate test enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     -
     - test mode, holds both resets inactive, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - clk
     - west
     -
     - scan chain inputs, read only in ``shift``
   * - ``scan_out``
     - out
     - 8
     - clk
     - west
     -
     - scan chain outputs, tied low in the RTL and stitched by the flow

Each clock can run at any frequency up to its rated one, at any ratio. The
wait states of section 4.1 are counted at the rated frequencies. ``pclk`` can
be stopped at any time outside a reset. A transfer under way completes when it
runs again, and the core runs on.

The parameter ``SOLVER_LANES`` (4 or 5, default 4) sets the number of
solver lanes. It changes the cycle costs and nothing else that is seen at the
ports. Three lanes are not supported.

2 Ingress
=========

2.1 Beat format
---------------

An event is 12 beats. Beat k carries areas 4k to 4k+3, each a 24-bit two's
complement integer, as below.

=============  =========================
Bits           Content
=============  =========================
in_data 23:0   area 4k
in_data 47:24  area 4k+1
in_data 71:48  area 4k+2
in_data 95:72  area 4k+3
in_tag 15:0    event tag, on each beat
=============  =========================

2.2 Handshake
-------------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_data`` and ``in_tag`` are sampled only at such
an edge. ``in_ready`` is a register that is high for at most one cycle in
every four, at a fixed phase, whether or not ``in_valid`` is high, because each
beat is written to the ingress buffer as four words. ``in_ready`` can
therefore fall without a transfer. The fastest event takes 48 cycles.

2.3 Admission
-------------

Beat 0 of an event is offered ``in_ready`` only while CTRL.RUN is 1 and the
slot that ingress fills next is free. It is offered at the first phase slot at
which both hold. Beats 1 to 11 are offered ``in_ready``
whatever RUN is. After beat 11 the slot is full and waits for projection. It
is freed when projection has read its last area. With two slots, one event can
be received while the previous one is projected.

2.4 Framing rule
----------------

``in_tag`` must be constant through an event and must differ between
consecutive events, including across a reset of the sender. The tag of beat 0
is the event's tag. If a later beat carries a different tag, the partial event
is discarded and that beat is taken as beat 0 of a new event in the same slot,
whatever RUN is. This realigns the framing after a reset of either side. An
event is complete after 12 beats of one tag.

3 Results
=========

3.1 Beat format
---------------

A result is 8 beats. Beat k carries the abundances of dyes 5k to 5k+4, each a
24-bit two's complement integer in b units, and metadata byte k, as below.
Abundances of inactive dyes and of dyes at or above DYES are 0.

================  ====================================================
Bits              Content
================  ====================================================
out_data 23:0     abundance of dye 5k
out_data 47:24    abundance of dye 5k+1
out_data 71:48    abundance of dye 5k+2
out_data 95:72    abundance of dye 5k+3
out_data 119:96   abundance of dye 5k+4
out_data 127:120  metadata byte k
out_last          1 on beat 7
================  ====================================================

The metadata bytes are listed below.

====  ====================================================================
Beat  Metadata byte
====  ====================================================================
0     tag bits 7:0
1     tag bits 15:8
2     bits 5:0 active count, bits 7:6 zero
3     bit 0 cap, bit 1 dependent, bits 7:2 zero
4     iteration count
5     zero
6     zero
7     zero
====  ====================================================================

The active count is the number of active dyes at the end of the event, and the
iteration count is the number of adds, dependent rejections and line searches.
Cap is 1 when the iteration cap ended the event, and dependent is 1 when the
event excluded a dye. Results leave in the order in which their events
arrived.

3.2 Handshake and backpressure
------------------------------

A beat is transferred at a rising edge at which ``out_valid`` and ``out_ready``
are both high. ``out_valid``, ``out_data`` and ``out_last`` are registers and
are held stable until the beat is taken. With ``out_ready`` high the 8 beats
leave in 8 consecutive cycles. ``out_ready`` may be low for any number of
cycles. The output unit has one result buffer. The solver waits at the end
of the next event until the last beat of the previous result has been taken,
and projection and ingress then fill behind it. It then holds five events: the
result being sent, one at the solver's result step, one b in projection and
one in each ingress slot. No result is lost or repeated.

4 APB access
============

4.1 Protocol
------------

The slave follows APB3 with PREADY and PSLVERR. Each access is one 32-bit
word and ``apb_addr`` is a byte address whose bits 1:0 are ignored. A transfer
has a setup phase (``apb_sel`` high, ``apb_enable`` low) followed by an access
phase (both high), which the master holds until ``apb_ready`` is high.
``apb_ready`` is high for exactly one cycle, with ``apb_rdata`` and
``apb_slverr``, and those two keep their values until the next transfer ends.
The slave takes a new transfer only after it has seen a cycle with
``apb_enable`` low since its last one, which each setup phase gives.

The access is performed in the ``clk`` domain through a four-phase handshake,
so the access phase has wait states whose number depends on the phase between
the clocks. Counting the first access-phase cycle as 1, ``apb_ready`` is high
in cycle 7 or 8 for a register and for a refused table access, and in cycle 9
or 10 for a table word that is read or written, and one cycle later for each
synchronizer that takes an extra edge. A transfer that
follows another at once can wait up to 2 more cycles while the previous
handshake returns to idle.

4.2 Access rules
----------------

The outcome of each kind of access is listed below. A refused access has no
effect, returns ``apb_slverr`` = 1 and reads 0. Locked means that CTRL.RUN is 1
or STATUS.BUSY is 1 in the core cycle in which the access is performed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Outcome
   * - read of any register
     - performed at any time, no error
   * - write of CTRL
     - performed at any time, no error
   * - write of PANEL, TOL or CAP while not locked
     - performed, no error
   * - write of PANEL, TOL or CAP while locked
     - refused
   * - write of PANEL with a word outside 1 to 40
     - refused
   * - write of ID, STATUS or EVENTS
     - no effect, no error (revision B clears CAP_STICKY, section 5)
   * - read or write of a table word while not locked
     - performed, no error
   * - read or write of a table word while locked
     - refused
   * - any address outside the map of section 5 and section 6
     - refused

A write returns read data 0. Reserved bits read 0 and ignore writes. The
software start-up procedure is to clear RUN, read STATUS until BUSY is 0, load
the tables and settings, and set RUN.

5 Register map
==============

The registers are listed below at their byte offsets.

========  ==========  ======  ==================================  =============
Offset    Name        Access  Content                             Reset
========  ==========  ======  ==================================  =============
0x000     ID          RO      identity                            0x554D_0001
0x004     CTRL        RW      run control                         0x0000_0000
0x008     PANEL       RW      panel size                          0x0000_0028
0x00C     TOL         RW      gradient tolerance                  0x0000_0040
0x010     CAP         RW      iteration cap                       0x0000_0064
0x014     STATUS      RO      engine status                       0x0000_0000
0x018     EVENTS      RO      solved events                       0x0000_0000
========  ==========  ======  ==================================  =============

The fields of each register are listed below. Bits that are not listed are
reserved.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 10 50

   * - Register
     - Bits
     - Field
     - Reset
     - Function
   * - ID
     - 31:0
     - IDENTITY
     - 0x554D_0001
     - constant
   * - CTRL
     - 0
     - RUN
     - 0
     - 1 admits new events at ingress. Clearing it lets the events already
       admitted finish.
   * - PANEL
     - 5:0
     - DYES
     - 40
     - number of dyes in the panel, 1 to 40. A write must hold a word from 1
       to 40.
   * - TOL
     - 22:0
     - TOLERANCE
     - 64
     - a dye enters only if its gradient is above this value, unsigned, in b
       units
   * - CAP
     - 7:0
     - ITERATION_CAP
     - 100
     - largest number of iterations of an event. 0 ends each event at once
       with the cap flag set.
   * - STATUS
     - 0
     - BUSY
     - 0
     - an event is somewhere in the engine, one cycle behind the engine
   * - STATUS
     - 1
     - CAP
     - 0
     - the last solved event was ended by the cap
   * - STATUS
     - 2
     - CAP_STICKY
     - 0
     - revision A reads 0. Revision B sets it when an event is ended by the
       cap and clears it by a write of STATUS with bit 2 set. A set wins
       over a clear in the same cycle. Only the core reset clears it
       otherwise.
   * - STATUS
     - 3
     - DEPENDENT
     - 0
     - the last solved event excluded a dye
   * - EVENTS
     - 31:0
     - COUNT
     - 0
     - solved events, wraps at 2^32

BUSY is 1 while ingress holds a beat, a partial event or a full slot, while
projection runs or its b buffer waits for the solver, while the solver runs,
and until the last beat of a result has been taken. CAP, DEPENDENT and EVENTS
change together in the cycle in which the solver passes the event's result to
the output unit, after any wait for the result buffer, and before its result
beats are sent. In revision B CAP_STICKY is set in that cycle when the
cap ended the event, and a STATUS write is performed in one core cycle like
every other access.

6 Tables
========

The two tables are held in the macros, are not reset and keep their contents
through both resets. They are read and written one word at a time while the
engine is not locked.

6.1 SPECTRA
-----------

SPECTRA holds the reference spectra A[c][j] (channel c = 0 to 47, dye j = 0 to
39) as Q1.15 two's complement, two dyes a word. Word w = p * 48 + c, for dye
pair p = 0 to 19, is at byte address 0x1000 + 4w, from 0x1000 to 0x1EFC. Words
0 to 479 are held in SP0 at macro address w, and words 480 to 959 in SP1 at
macro address w - 480.

=======  ==============
Bits     Content
=======  ==============
15:0     A[c][2p]
31:16    A[c][2p+1]
=======  ==============

6.2 GRAM
--------

GRAM holds the Gram matrix G[i][j] (i, j = 0 to 39) as Q2.14 two's complement,
two entries a word. Word w = i * 20 + h, for row i and h = 0 to 19, is at byte
address 0x2000 + 4w, from 0x2000 to 0x2C7C. Word w is held at macro address
i * 10 + floor(h / 2), its low entry in GR0 and its high entry in GR1, each in
the low half of the macro word for an even h and in the high half for an odd
h.

=======  ==============
Bits     Content
=======  ==============
15:0     G[i][2h]
31:16    G[i][2h+1]
=======  ==============

G must be symmetric, which is the duty of the software that loads it. The
engine does not compute G. The reference model's ``gram_from_spectra`` gives
the values that match a spectra table, G[i][j] = sat16(rnd(SUM_c A[c][i] *
A[c][j], 16)). Entries of dyes at or above DYES are not read.

7 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
listed below. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - table access while an event is in the engine
     - refused (section 4.2). The macro port is never shared between a table
       access and projection or the solver.
   * - write of PANEL, TOL or CAP mid-event
     - refused. The settings are constant through an event.
   * - RUN cleared mid-event
     - the events already admitted, including a partial one in ingress,
       finish and give their results. A beat 0 can still be taken at the
       rising edge after the one at which the write is performed, never
       later. No event can begin after the write has completed on APB, apart
       from a restart in the same slot by the framing rule of section 2.4.
       BUSY falls one cycle after the last result beat is taken.
   * - RUN set while BUSY is 1
     - performed. Admission resumes with the next beat 0.
   * - read of STATUS or EVENTS while they change
     - the register is sampled in one core cycle and returns one coherent
       value. STATUS and EVENTS read one after the other can straddle the end
       of an event.
   * - revision B, a write that clears CAP_STICKY in the cycle in which an
       event is ended by the cap
     - the set wins and CAP_STICKY stays 1
   * - result backpressure
     - beats held, the solver waits at its result step, then projection and
       ingress stop behind it (section 3.2). The cycle costs of the solver do
       not include the wait.
   * - ingress stalled by the sender mid-event
     - the partial event waits for its next beat without a time limit and
       BUSY stays 1
   * - ingress writes and projection reads of the ingress buffer
     - always different slots. The order is free.
   * - a new APB transfer while the previous handshake returns to idle
     - extra wait states, no effect on either transfer
   * - two APB transfers
     - one transfer at a time, in the order of the bus

8 Resets
========

8.1 Core reset alone
--------------------

``rst_n`` low resets the registers of the ``clk`` domain. CTRL, PANEL, TOL,
CAP, STATUS and EVENTS take their reset values, and ingress, projection, the
solver and the output unit become idle. ``in_ready``, ``out_valid`` and
``out_last`` are 0 while the reset lasts. The events in the engine are lost
without a result. A result that was being sent stops without ``out_last``, so
the receiver takes the 8 beats that end with ``out_last`` as a result and
discards any beats before them since the previous ``out_last``. A partial
event that the sender goes on sending after the reset is discarded by the
framing rule of section 2.4. The tables keep their contents.

An APB transfer that the core has not acknowledged stays pending with
``apb_ready`` low and is performed once the core has left reset, against the
reset values. A transfer that the core performed just before the reset can be
performed a second time. A write of RUN = 1 that is held over the reset, or
performed again after it, sets RUN while PANEL, TOL and CAP hold their reset
values of 40, 64 and 100, and events are then admitted and solved with those
settings until software clears RUN. Every other access is harmless when
repeated. In revision B a STATUS write performed again clears a CAP_STICKY that the reset
has already cleared, and no event can end before it because RUN is 0.
A table write cut by the reset is therefore written again. A transfer whose
acknowledge had already reached the slave completes with its own read data,
because the core's response registers have no reset.

8.2 APB reset alone
-------------------

``presetn`` low resets ``unmix_apb`` and ``u_sync_acknowledge``. ``request``,
``apb_ready``, ``apb_rdata`` and ``apb_slverr`` are 0 while the reset lasts.
The hold registers of the address, direction and write data have no reset and
are loaded only at the ``pclk`` edge that raises ``request``. They keep the
cut transfer's values through the reset, whatever the bus then carries, until
the next transfer starts. An access that the core has already taken, or whose
request is already in ``u_sync_request``, completes in the core with its own
address and data, and a write takes effect. An access whose request had not
reached ``u_sync_request`` is not performed. No response is given for a transfer cut by
the reset. The core, its registers, the tables and the events in the engine are
not affected.

8.3 Both resets
---------------

Both resets together bring the whole block to its reset state. The tables keep
their contents.

8.4 Minimum length
------------------

Each reset must be asserted for at least 24 ``clk`` cycles and 16 ``pclk``
cycles (320 ns at the rated clocks) with both clocks running. The longer
of the two covers a whole cycle of the APB handshake, 11 ``clk`` and 7
``pclk`` edges with each synchronizer taking its latest edge, at every ratio,
so that any transfer that had started when a reset began has run out before the
reset ends, whatever state the handshake was in. The terms are listed below.

=========================================================  =======  ======
Term                                                       Edges    ns
=========================================================  =======  ======
request to acknowledge in the core, table word access      7 clk    93.3
acknowledge to the slave's response register               4 pclk   80.0
request's fall to acknowledge's fall in the core           4 clk    53.3
acknowledge's fall to the slave                            3 pclk   60.0
whole cycle                                                         286.7
specified minimum (24 clk cycles, 16 pclk cycles)                   320.0
=========================================================  =======  ======

Two cases need this length. After an APB reset the slave must find the
acknowledge low, or an old acknowledge would complete a new transfer with old
data. After a core reset the slave can still act on an acknowledge that the
reset has dropped for up to 4 ``pclk`` edges, and its request must have fallen
before the core samples it again, or the core would perform the old transfer
once more while the slave starts a new one. Both are met with margin. In scan
mode the resets do not reach the logic.

8.5 First cycle after a reset
-----------------------------

Each domain leaves reset on the second rising edge of its own clock after its
reset pin rises, or on the third if the pin rises within the synchronizer's
setup window.

In the first ``clk`` cycle after a core reset, ``in_ready`` is 0 and stays 0
until RUN is set. A beat offered then is not taken. ``out_valid`` is 0. An
APB transfer held over the reset reaches the core in its third cycle after
the reset, because the request synchronizer leaves reset with the core. The
first access that the core performs sees the reset values, reads BUSY as 0,
and can read or write the tables, whose contents are those from before the
reset. Once RUN is set, ``in_ready`` for beat 0 rises within 4
cycles.

In the first ``pclk`` cycle after an APB reset the handshake is idle because
of the minimum length. A transfer whose setup phase falls in that cycle is
taken normally. A transfer whose access phase is already under way when the
slave leaves reset is taken as a new transfer and completes normally.
``apb_rdata`` reads 0 until the first response.
