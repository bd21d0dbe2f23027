Input Link Receiver
===================

Each of the four input links has its own receiver (``rx_link``). The
forwarded 240 MHz clock drives an edge clock through ECLKSYNCB, and CLKDIVF
divides it by two into the 120 MHz receive clock (``rx_clk``). An IDDRX2F per
lane gears the 480 Mb/s data 4:1, so each receive cycle brings one nibble per
lane. The receiver aligns the six lanes to the frame in fabric, parses and
checks the frame, and passes its items through a gray-coded asynchronous FIFO
to the processing domain. A small block in the processing domain watches the
receive clock, drives the receive reset, decides lock and realignment, and
counts errors.

========================== ============ ==========================================
Block                      Clock        Function
========================== ============ ==========================================
``rx_gearing``             edge, rx     ECLKSYNCB, CLKDIVF, six DELAYG and IDDRX2F, bridge
``rx_align``               rx           lane history, frame search, word assembly
``rx_deframe``             rx           parser, CRC-16, items, trailer marker
``async_fifo``             rx, proc     crossing, 16 items of 50 bits, LUT RAM
``rx_monitor``             proc         watchdog, link reset, lock, counters
========================== ============ ==========================================

``rx_core`` holds everything behind the gearing, so the fabric part can be
placed and timed on its own.

Ports
-----

=================== ====== ========= =================================================
Port                Dir    Clock     Meaning
=================== ====== ========= =================================================
``pin_clk``         in     --        forwarded clock after its LVDS input buffer
``pin_data[5:0]``   in     --        data lanes after their LVDS input buffers
``trailer_toggle``  out    rx        flips on every good trailer, never reset
``trailer_event``   out    rx        event number of the last good trailer
``proc_clk``        in     --        processing clock
``proc_rst``        in     proc      processing reset, asynchronous assertion
``proc_locked``     out    proc      link locked
``proc_valid``      out    proc      ``proc_item`` is valid, one item per cycle at most
``proc_item``       out    proc      ``rx_item_t``
``proc_count_inc``  out    proc      one-cycle counter pulses, see `Counters`_
=================== ====== ========= =================================================

The processing side has no ready signal, so you must take an item in every
cycle in which ``proc_valid`` is high.

Gearing
-------

CLKDIVF runs with ``RST`` and ``ALIGNWD`` tied low, so no link reset can stop
the receive clock. IDDRX2F gives the earliest bit on ``Q0``, which becomes bit
3 of the lane nibble, because lane *l* carries word bits ``4l+3`` down to
``4l`` with the highest bit first. The four outputs of every lane are
registered once in fabric.

The phase of CLKDIVF against the word boundary is not known after the clock
starts, and the lanes may be skewed, so a nibble generally holds bits of two
words. The aligner sorts this out.

Each side of the device has two CLKDIVF, and nextpnr places a CLKDIVF only at
the index of the edge clock that feeds it, while it gives the first edge clock
of every bank index 0. Link 1 therefore passes its forwarded clock through
the left ECLKBRIDGECS in front of ECLKSYNCB (parameter ``LINK`` = 1), which
gives it bank 6 ECLK1 and CLKDIV1. The right bridge gives index 0, so links 2
and 3 need an extra IDDRX2F on a spare bank 2 pin, clocked by the edge clock
of link 3, at the top level. ``rx_link`` has no port for its edge clock yet,
so the right side does not pack (``runs/ooc-rx-edge-clocks.md``). In
simulation the bridge is a plain wire.

Alignment
---------

Each lane keeps its last 16 received bits. In every receive cycle the aligner
tests the four bit phases of each lane for the comma nibble ``1100`` followed
eight bits later by the header sync bits ``10``. These are the only bits that
are the same in every frame. The same test one and two cycles earlier covers
the offsets that are one and two words older, so every lane is tested at 12
offsets (0 to 11 bits). This covers a common bit phase of 0 to 3 bits and a
lane skew of up to one word either way.

The search has three states.

======== ======================================================================
State    Action
======== ======================================================================
HUNT     Wait for a cycle in which every lane matches at one or more offsets.
         Keep each lane's set of matching offsets, and count that cycle as
         word 0 of a frame.
VERIFY   Exactly one slot (144 cycles) later, keep only the offsets that match
         again. Go back to HUNT if a lane has none left. After four
         observations in a row, take each lane's offset and go to ALIGNED.
ALIGNED  Select each lane's nibble at its offset and assemble the 24-bit word.
         Count words 0 to 143. Stay until the next receive reset.
======== ======================================================================

Random data hides a comma pattern at a given lane offset with probability
2^-6. A lane therefore matches at one of its 12 offsets in about 17% of all
cycles, and all six lanes at once in about 2.6 x 10^-5 of them, which is
about one false start in 270 slots. A false start is dropped at its first
verification unless every lane matches again at a kept offset, which has a
probability of about (1/64)^6. The true frame position matches in every slot,
so the first true start comes within one slot of the search beginning. If a
false offset of a lane survives the four observations next to the true one
(probability about 66 x 64^-4, or 4 x 10^-6), the encoded offset is wrong,
the first frame fails its CRC and the link is realigned as described below.

Frames with identical data in every slot defeat the periodicity test. The
event number makes every header differ, but the bits of the comma test do not
include it. The CRC rejects such an alignment, and the search starts again at
a new point of the slot, but the time to lock is then not bounded.

Relock time
~~~~~~~~~~~

The following steps are counted from the return of the clock with no false
start.

================================================ ========== ==================
Step                                             Time       Bound
================================================ ========== ==================
Clock seen steady (64 processing cycles)         0.75 µs    watchdog
Receive reset released (3 receive cycles)        0.03 µs    synchronizer
HUNT up to the first header                      ≤ 1.2 µs   one slot
VERIFY, three more observations                  3.6 µs     three slots
Wait for the next header in ALIGNED              1.2 µs     one slot
Two good frames                                  2.4 µs     two slots
END of the second frame reaches the monitor      0.1 µs     latency
Total                                            ≤ 9.3 µs
================================================ ========== ==================

Each false start adds at most one slot, and a wrong offset adds one frame,
the realignment pulse and a new search (about 10 µs). Relock stays within
100 µs unless nine such faults follow each other, which the probabilities
above put far out of reach. The unit test measured at most 9.06 µs after
a clock stop and 9.15 µs after a processing reset over ten seeds
(``runs/ooc-rx-sim.md``).

Deframing
---------

The deframer starts at the first word 0 after the aligner reaches ALIGNED
and parses every frame as the specification defines it. It computes the
CRC-16 over words 0 to 142, 24 bits per cycle.

============= ======================================================================
Word          Check and item
============= ======================================================================
0             Sync bits ``10`` in every lane. Push ``ITEM_HEADER`` with
              ``payload[11:0] = {event, ncand}``.
1 to 141      While a candidate has stubs left, take two words and push
              ``ITEM_STUB`` with the 48-bit stub. A layer above 5 is a format
              error. Otherwise, while candidates are left, expect a candidate
              header (``{2'b11, 14'b0, n}``) and push ``ITEM_CAND`` with
              ``payload[7:0] = n``. Otherwise expect an idle word.
142           Comma ``24'hCCCCCC``, and no candidate or stub may be left over.
143           Compare the CRC and the stub total. Push ``ITEM_END``.
============= ======================================================================

A wrong sync field, a missing candidate marker or a non-idle word after the
last candidate is a format error and stops the parse for the rest of the
frame, so no further items come until ``ITEM_END``. The CRC is still checked.
The reserved bits of a stub are not checked.

``ITEM_END`` carries ``payload[2:0] = {frame_ok, crc_ok, format_ok}`` and the
number of stubs pushed in ``payload[15:8]``. ``frame_ok`` is ``crc_ok`` and
``format_ok``. The event number check against the slot timer belongs to the
dispatcher. Stubs are pushed as they arrive, so a bad frame's stubs reach the
dispatcher, which must drop every frame that does not end with ``frame_ok``.

``trailer_toggle`` flips in the receive domain at every trailer of a frame
with ``frame_ok``, whether or not the link is locked, and ``trailer_event``
holds that frame's event number until the next flip. Neither is reset, so a
link reset can't produce a false edge.

Crossing
--------

The items cross in a gray-coded asynchronous FIFO of 16 entries. The densest
burst is a header and 15 empty candidates, 16 items in 16 receive cycles
(12 processing cycles). The reader takes one item per processing cycle and
sees a new write pointer about 3 processing cycles after the write, so at
most about 7 entries are used. The unit test, with random frames, never
filled more than 4 (``runs/ooc-rx-sim.md``). A push into a full FIFO is
dropped and counted.

Both sides of the FIFO are reset by the same flop of the processing domain
(``link_reset``). The read side uses it directly, and the write side and the
rest of the receive logic use it through a three-flop reset synchronizer on
``rx_clk``. The reset is asserted at once on both sides, even with the receive
clock stopped, and released on the receive side when the clock runs.

Processing side
---------------

Clock watchdog
~~~~~~~~~~~~~~

Bit 2 of a three-bit counter on ``rx_clk`` is the clock-present toggle. The
counter has no reset at all, so it runs as soon as the receive clock does. The
toggle changes every 4 receive cycles, about every third processing cycle.

The monitor samples it with a two-flop synchronizer and counts the processing
cycles since its last change.

================================ ==============================================
Condition                        Result
================================ ==============================================
32 cycles without a change       clock lost, lock cleared, link reset asserted
64 cycles in a row, each with a  clock present, link reset released
change in the last 8 cycles
================================ ==============================================

After ``proc_rst`` the clock counts as lost until it has been steady for 64
cycles.

Lock and realignment
~~~~~~~~~~~~~~~~~~~~

The monitor looks at every ``ITEM_END`` that leaves the receiver.

================================== ================================================
Event                              Result
================================== ================================================
2 good frames in a row, unlocked   locked
4 bad frames in a row, locked      unlocked
4 CRC failures in a row, locked    realignment
1 CRC failure, unlocked            realignment
clock lost, realignment, reset     unlocked, frame counts cleared
================================== ================================================

A realignment is a link reset pulse of 16 processing cycles, so the search
starts again from HUNT. A frame with a good CRC and a format error counts as
bad but does not realign, because the alignment is evidently right.

``link_reset`` is ``proc_rst``, a lost clock or a realignment pulse. The item
that follows a clock loss or realignment decision in the FIFO is not passed
on, because the FIFO reset one cycle later would cut its frame anyway. After
any link reset the next item is always an ``ITEM_HEADER``. A frame that was
cut by the reset has no ``ITEM_END``, and the dispatcher must drop it.
``proc_locked`` falls in the cycle after the decision.

Counters
~~~~~~~~

``proc_count_inc`` pulses for one processing cycle per event.

==== ==================== ============================================================
Bit  Name                 Event
==== ==================== ============================================================
0    CRC error            ``ITEM_END`` with ``crc_ok`` low
1    format error         ``ITEM_END`` with ``format_ok`` low
2    lock lost            ``proc_locked`` falls, for any reason
3    clock lost           the watchdog declares the receive clock lost
4    realignment          a realignment pulse starts
5    relock               ``proc_locked`` rises
6    FIFO overflow        an item was dropped at the full crossing FIFO
7    spare                always 0
==== ==================== ============================================================

The lock-lost pulse comes one cycle after ``proc_locked`` falls, from two
flops that ``proc_rst`` does not reset. A fall that ``proc_rst`` makes
therefore counts too, with the pulse in the first cycle after the reset is
asserted. The other bits stay low while ``proc_rst`` is asserted. The counters
themselves are cleared only by the processing base reset, so a link or
processing reset of a locked link counts exactly one lock loss.

Reset
-----

``proc_rst`` resets the processing side and sets ``link_reset`` at once, which
resets the receive logic and both sides of the FIFO. In the first cycle after
``proc_rst`` ends, ``proc_valid`` and ``proc_locked`` are low and no item is
pending. The link then waits for the clock to be steady, searches and locks
as after a clock loss. The clock-present counter, ``trailer_toggle`` and
``trailer_event`` keep running through every reset.

Latency
-------

The worst latencies over ten seeds of the unit test (``runs/ooc-rx-sim.md``)
are listed here. Both include the lane skew.

======================================== =========================== ===========
Path                                     Measured worst              Budget
======================================== =========================== ===========
Last bit of a word at the pins to the    5.88 receive cycles         8 receive
aligned word
Last trailer bit at the pins to its      9.15 processing cycles      12
``ITEM_END`` at ``proc_valid``
======================================== =========================== ===========

The first path has the IDDRX2F output, the fabric register, the lane history,
up to two word delays of the lane selection and the word register. The second
adds the deframer register, the FIFO write, the two-flop pointer synchronizer
and the output register, about 4.7 processing cycles after the aligned word,
against a budget of 6. The IDDRX2F latency is that of the simulation model
(one receive cycle after the last bit).

Verification
------------

``tb/unit/rx/run.sh`` drives the receiver serially at 480 Mb/s per lane with
a center-aligned forwarded clock, a random common bit phase, a random lane
skew of up to one word either way and a slow phase wander of 1 to 2 ns that
moves the clock and the data together. The frames come from
``tb/unit/rx/gen_frames.py`` with the formats of ``models/ff/formats.py``.
Every run checks each delivered item against its frame, single and burst CRC
errors, three kinds of format error, a 10 µs clock stop in mid-frame and a
processing reset in mid-traffic, which must count one lock loss. The results
are in ``runs/ooc-rx-sim.md``.
