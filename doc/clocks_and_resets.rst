Clocks and Resets
=================

Every clock that carries event data comes from the experiment's 40 MHz
distributed clock, so a slot of 1.2 µs is a whole number of cycles in each of
them. PLL A at the upper left makes the processing and transmit clocks from
the distributed clock, and each input link brings its own forwarded clock.
PLL B at the upper right makes the MAC and SRAM clocks from a local 125 MHz
oscillator, so they are asynchronous to the slot.

Clocks
------

=============== ========= ======================== ============================
Domain          Frequency Source                   Network
=============== ========= ======================== ============================
``proc``        90 MHz    PLL A ``CLKOS2``         global
``tx``          120 MHz   PLL A ``CLKOP``          global
``tx90``        120 MHz   PLL A ``CLKOS``, 90°     global, output gearing only
``rx0``-``rx3`` 240 MHz   forwarded link clock     bank edge clock
                120 MHz   CLKDIVF of the link      global
``mac_tx``      125 MHz   PLL B ``CLKOP``          global
``mac_tx90``    125 MHz   PLL B ``CLKOS``, 90°     global
``mac_rx``      125 MHz   ``rgmii_rxc``            global
``sram``        150 MHz   PLL B ``CLKOS2``         global
``sram_out``    150 MHz   PLL B ``CLKOS3``, 162°   global
=============== ========= ======================== ============================

The processing and transmit clocks come from one VCO, so 3 processing cycles
last exactly as long as 4 transmit cycles (33.3 ns) and every third processing
edge meets a transmit edge. nextpnr times no path between them all the same,
so they are crossed like any other pair of clocks.

PLL settings
------------

================== ======== ========
Parameter          PLL A    PLL B
================== ======== ========
Input              40 MHz   125 MHz
``CLKI_DIV``       1        1
``CLKFB_DIV``      3        1
``FEEDBK_PATH``    CLKOP    CLKOP
``CLKOP_DIV``      6        6
VCO                720 MHz  750 MHz
``CLKOP``          120 MHz  125 MHz
``CLKOS_DIV``      6        6
``CLKOS``          120 MHz  125 MHz
``CLKOS2_DIV``     8        5
``CLKOS2``         90 MHz   150 MHz
``CLKOS3_DIV``     unused   5
``CLKOS3``         unused   150 MHz
``CLKOP_CPHASE``   2        2
``CLKOS_CPHASE``   3        3
``CLKOS_FPHASE``   4        4
``CLKOS2_CPHASE``  2        2
``CLKOS3_CPHASE``  unused   4
``CLKOS3_FPHASE``  unused   2
================== ======== ========

The VCO runs at the input frequency times ``CLKFB_DIV`` times ``CLKOP_DIV``,
because the feedback is taken from ``CLKOP``. An output lags ``CLKOP`` by
``CPHASE - CLKOP_CPHASE + (FPHASE - CLKOP_FPHASE)/8`` VCO cycles. The 90° outputs
of divider 6 therefore lag by 1.5 VCO cycles (2.083 ns at 720 MHz, 2.000 ns at
750 MHz), and ``sram_out`` by 2.25 VCO cycles (3.0 ns, 162° of 150 MHz).
The ``sram_out`` phase comes from the SRAM interface budget in :doc:`spec/sram`,
where 90° left the read data setup short by 0.23 ns on the assumed SRAM
figures.

``ecppll`` picks a 600 MHz VCO for these outputs and cannot then place 90 MHz
or 150 MHz on a secondary output, so the dividers were set by hand. The phase
fields are the values that ``ecppll`` writes for the same output dividers
(``ecppll -i 40 -o 100 --clkout1 100 --phase1 90 --clkout2 75`` and
``ecppll -i 40 -o 100 --clkout1 100 --phase1 90 --clkout2 120 --clkout3 120
--phase3 90``), where only the input and feedback dividers differ. The
simulation model ``tb/sim/ecp5/ehxplll.v`` applies the same rule, and
``tb/unit/top/tb_pll.sv`` measures the periods and lags above to 1 ps (record
``runs/top-unit-tests.md``).

Both PLLs are held in reset by the board reset. nextpnr places PLL A at
``EHXPLL_UL`` and PLL B at ``EHXPLL_UR``, the only sites that their input pins
reach (record ``runs/pins-first-pnr.md``).

The LEDs of PLL A and PLL B are driven straight from the two lock outputs, so
each shows its own PLL while the other PLL or the processing clock is down.
The other LEDs come from processing-domain flops and are gated with PLL A's
lock, so they stay dark while PLL A is unlocked and its flops have no clock.

Slot timer
----------

The slot timer runs in the transmit domain and counts 0 to 143. Its 8-bit
event number increments as the count wraps to 0. Position 0 of a slot is the
slot reference *E* of the event whose input frames fill the slot before it,
and the event number from position 0 on is that event's number. Only the board
reset and the loss of PLL A's lock clear the timer, which then starts at
position 0 with event number 0. No domain reset, relock or run-state change
moves it.

Trailer positions
~~~~~~~~~~~~~~~~~

Each receiver flips its ``trailer_toggle`` and presents the frame's event
number on ``trailer_event`` when it sees a trailer. The timer synchronizes the
toggle with two flops and takes the position of the first cycle in which the
synchronized toggle differs from its previous value, together with the event
number. That position is set by ``TRAILER_LAG`` = 5. The receiver flips its
toggle 4.1 transmit cycles after the trailer's last bit at the pins, and the
synchronizer and the edge detect add 3 cycles. With ``TRAILER_LAG`` = 7 the
top-level testbench measured the timer wrapping 1.0 cycle before the trailer
end (records ``runs/tb-ci-first.md`` and ``runs/tb-ci-third.md``), so 5 puts
the wrap 1.0 cycle after it. The receive and transmit clocks have the
same frequency, so both count in transmit cycles. The synchronizer adds an uncertainty of one
cycle, so a link whose phase sits near a clock edge can show two positions one
apart from slot to slot. The ``TRAILER`` register reports a position as seen
for 160 cycles after its trailer, and the align command does not use this
flag.

Align command
~~~~~~~~~~~~~

The align command works in the configure state only. It takes every link
that is locked when the register block executes the command, each at the
position of its last good trailer, however old. While a link is locked its
trailer comes back to the same position in every slot, so a bad frame, which
flips no toggle, leaves the link in the choice. For each link it takes the
distance to the next trailer forward around the slot (equal
positions are ordered by link number, and a link alone has distance 144). The
link with the largest distance sent the latest trailer, because every other
link's trailer follows it closely, and ties go to the lower link number. With
positions 110, 115, 120 and 10 the distances are 5, 5, 34 and 100, so the
command picks the link at 10.

The timer then waits for that link's next trailer, at most 304 cycles, and in
the cycle that sees it sets the position to ``TRAILER_LAG`` and the event
number to the trailer's event number. From then on the latest trailer ends
1.0 cycle before *E*, within the synchronizer's uncertainty of one cycle, and
the event number from *E* on is the number of the event
whose trailer ended there. The other links keep their offsets from the chosen
one. The wait covers two trailers, so one bad frame of the chosen link does
not fail the command. The command fails, and leaves the timer as it was, when
no link is locked or the chosen link sends no good trailer in time.

A link that locks after the command has been executed takes no part in the
choice. If it is the latest link, the timer is set from an earlier trailer,
and the late link's sector can be empty in every event until the next align.
Before you align, wait until ``LOCK`` shows every link that you expect. After
the align, read ``LOCK`` again, and align once more if a link has locked in
between. A position is measured in the timer's phase of its trailer, so after
an align or a phase write let two slots pass before the next align, so that
every link can send a good trailer in the new phase.

The largest skew between the links is 64 transmit cycles (533 ns). With the
one-cycle uncertainty of each position, the gap after the latest trailer is
then at least 79 cycles and every other gap at most 65, so the choice holds.
Beyond 70 cycles the command can pick the wrong link.

Phase write
~~~~~~~~~~~

The phase register advances the timer by a shift of 0 to 143 cycles and adds
a value to the event number, both in one cycle. The position moves as if the
timer had counted the extra cycles, so the event number also counts one when
the shift carries the position past 0. A shift is exact whatever the crossing
delay of the write, which an absolute position could not be. To set the phase
that an align would set, read the trailer position *p* and the event number of
the chosen link and write the shift ``(TRAILER_LAG - p) mod 144``.

After any phase change the timer sends no slot marker for 8 cycles, so the
processing copy sees the phase change before the next marker.

Processing copy
~~~~~~~~~~~~~~~

The processing domain keeps a copy of the timer that counts 0 to 107 with its
own event number. The transmit timer flips a slot marker at each position 0
that it reaches by counting and presents the new event number with it. The
copy synchronizes the marker with two flops, and in the first cycle in which it
sees the flip it takes position 1 and the marker's event number, so the copy's
position 0 starts 0 to 11.1 ns after *E*. Which of the two a build gives depends
on the routed delay, and it stays fixed while the copy is aligned. Copy
position 0 is *E*, and every deadline of the specification counts from it.

The copy is aligned by the first marker after a processing reset and after
every phase change, which it sees through a phase epoch bit that the timer
flips on every change. Until it is aligned the copy counts freely and no event
is accepted. A marker seen more than one cycle away from position 1 while the
copy is aligned sets a sticky slip flag in the ``STATE`` register.

Crossings
---------

Every signal that leaves its clock domain is listed here. The bound is the
largest routed delay from the launching flop to the first capturing flop that
the crossing tolerates. A gray-coded pointer tolerates a skew between its
bits of one destination period, and a bundled bus sampled at least one
destination cycle after its toggle or request tolerates the same delay, so
the bound of every crossing is the destination period rounded down to half
a nanosecond: 11 ns into ``proc``, 8 ns into the 120 MHz and 125 MHz
domains and 6.5 ns into ``sram``.

nextpnr reports the longest routed path between every pair of clocks but
does not check it. ``flow/crossings.py`` reads that report after routing and
fails when a pair of domains exceeds its bound, when a pair has a routed
path but is not listed in ``constraints/crossings.csv``, or when a listed
pair has no routed path, because then the check cannot decide. The table
holds one bound per pair of domains, the smallest of its crossings. It has
not yet been run on the routed image, because the image does not fit the
device.

=== ============ ============ ========================= =================================== =========
#   From         To           Signals                   Synchronizer                        Bound
=== ============ ============ ========================= =================================== =========
1   ``rx0-3``    ``tx``       trailer toggle            two flops and edge detect           8 ns
2   ``rx0-3``    ``tx``       trailer event (8)         sampled two cycles after the        8 ns
                                                        toggle's first capture
3   ``tx``       ``proc``     slot marker, phase epoch  two flops and edge detect           11 ns
4   ``tx``       ``proc``     marker event (8)          sampled with the marker edge        11 ns
5   ``proc``     ``tx``       timer command (21)        request-acknowledge handshake       8 ns
6   ``tx``       ``proc``     timer status (86)         request-acknowledge handshake       11 ns
7   ``tx``       ``proc``     transmit counts (8 × 3)   gray-coded count, two flops         11 ns
8   any          ``proc``     PLL locks, board ID       two flops, static levels            none
9   ``proc``     every domain domain reset bits         reset synchronizer of the domain    none
10  ``rx0-3``    ``proc``     link data                 receiver's own asynchronous FIFO    receiver
11  ``rx0-3``    ``proc``     clock-present toggle      receiver's own watchdog             receiver
12  ``proc``     ``tx``       transmit buffer, marks    transmitter's own buffer            transmitter
13  ``mac_rx``,  ``proc``     register bus              MAC (:doc:`spec/mac`)               MAC
    ``mac_tx``
14  ``rx0-3``,   ``sram``,    capture, playback,        SRAM controller (:doc:`spec/sram`)  SRAM
    ``tx``,      ``proc``     register requests
    ``proc``
=== ============ ============ ========================= =================================== =========

A bundled bus (rows 2, 4, 5 and 6) changes together with its toggle or request
and is sampled at least one full destination cycle after the toggle was first
captured, so a bus that arrives no later than the bound after its toggle is
stable when sampled. The gray-coded counts (row 7) change one bit at a time,
and the bound keeps the bits of one count within a destination cycle of each
other. The handshakes and count crossings have their two sides reset by the
board reset and PLL A's lock only, so the two sides always leave reset
together.

Resets
------

The board reset (``rst_n`` low) resets both PLLs and every domain. Each domain
reset is asserted at once and released on the third rising edge of the
domain's own clock after its sources clear. The host can reset each domain
alone with the bits of the ``RESET`` register (see :doc:`interface`).

================== ================================ ================================= ====================================
Reset              Asserted by                      Holds                             Keeps
================== ================================ ================================= ====================================
board              ``rst_n`` low                    both PLLs and every domain        nothing
processing base    board, PLL A unlocked            register block, run control,      nothing, the transmit base reset
                                                    counters, register bus, command   comes from the same sources
                                                    and status crossings
transmit base      board, PLL A unlocked            slot timer, trailer positions,    nothing in the transmit domain
                                                    command and status crossings,
                                                    transmit count crossings
processing         processing base, ``RESET`` bit 0 conversion, dispatcher, scan,     register block, run state, tables,
                                                    fit, scorers, sorter, processing  counters, slot timer
                                                    copy, every input link's
                                                    processing side
transmit           transmit base, ``RESET`` bit 1   both output links                 slot timer, counters
input link *k*     processing, ``RESET`` bit 2+k    input link *k*'s processing side  the other links, slot timer
                                                    and crossing FIFO
MAC                PLL B unlocked, board,           MAC                               everything else
                   ``RESET`` bit 6 (256-cycle
                   pulse)
SRAM               PLL B unlocked, board,           SRAM controller                   everything else
                   ``RESET`` bit 7
================== ================================ ================================= ====================================

A processing reset drops every event in flight. The run state stays as it
was, the copy loses its alignment, and no event is accepted until the first
slot boundary after the copy is aligned again, at most two slots after the
reset ends. Output frames whose events were lost
are sent with ``nodata`` set. Table writes are refused while the processing
reset is asserted. A table write that the register block has accepted reaches
its table whatever the host writes to ``RESET`` after it, because the units
store table writes without looking at their own reset. The register bus
itself is reset only by the processing base reset, so the host can set and
clear the processing reset.

A transmit reset holds both output links. Their data lanes are low while it is
asserted and their forwarded clocks keep running. The slot timer keeps
counting, so the first frame after the reset leaves at its usual cycle.

An input link reset holds the link's processing side and both sides of its
crossing FIFO. The receiver's clock-present toggle and the CLKDIVF are never
reset, and the receiver locks again after the reset as after a clock loss.
The sector of the link is empty until it is locked.

The MAC reset bit starts a pulse of 256 processing cycles, so the request that
set it can still be answered, and then clears itself. A MAC reset clears the
MAC's kept session, so the host must open a new session afterwards. The other
bits are levels that stay until the host clears them.

After a board reset the domains leave reset in this order: the PLLs lock, the
processing and transmit domains leave reset three edges later, the slot timer
starts at position 0, and the processing copy aligns on the first marker, at
most one slot later. The register bus accepts a request in the first
processing cycle after its reset ends, and the run state is configure.
