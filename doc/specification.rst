Final-Fit Board Image Specification
===================================

The image receives track candidates from four track-finding links, converts
their stubs to global polar form, rescans every candidate with stub-pair seeds
and window tests, fits the survivors, grades them with tree scorers and sends
the tracks to the trigger correlator on two output links. It runs on an
LFE5U-85F, speed grade 8, in the CABGA756 package. Every event leaves the same
number of cycles after its last input word, at 120 million stubs per second.

The algorithm follows the track candidate builder slides (algorithm overview
and hardware implementation) for seeds, window tests and the priority rule,
and the seed filter and linear regression fitter poster (the linear
regression fitter) for the fit. This document gives every format, rule and
deadline that the bit-exact model (``models/``) and the RTL (``rtl/``) share.
Where this document and the code disagree, the code is wrong.

The ports, registers and host protocol are in :doc:`interface`, the pins in
:doc:`pins_and_banks`, the clocks and resets in :doc:`clocks_and_resets`.
The timing budgets of the external interfaces are in :doc:`io_timing`.

.. contents::
   :local:
   :depth: 1

Event slot and schedule
-----------------------

Events arrive at a fixed rate of one every 1.2 µs, which is one slot. All
event clocks come from the 40 MHz distributed clock, so a slot is a whole
number of cycles in each of them.

========================== =========== ================ ==================
Clock                      Frequency   Cycles per slot  Cycles in 5.0 µs
========================== =========== ================ ==================
Distributed reference      40 MHz      48               200
Processing (``proc``)      90 MHz      108              450
Receive, transmit          120 MHz     144              600
========================== =========== ================ ==================

The slot timer runs in the transmit domain and counts 0 to 143. Position 0
of slot *s* is the slot reference *E(s)* of the event whose input frames
occupy the slot before it. After alignment (see `Slot timer and alignment`_)
the trailer of the latest locked link ends 0 to 2 transmit cycles before
*E(s)*. The event's output frame starts at *E(s)* + 456 transmit cycles and
ends at *E(s)* + 600 transmit cycles. Its last word therefore leaves 5.0 µs
plus a constant 0 to 2 transmit cycles after the event's last input word, the
same for every event after an align.

The processing domain keeps a copy of the timer (0 to 107). Every stage has a
hard deadline, counted in processing cycles after *E(s)*. Work that is not
finished by its deadline is truncated, flagged and counted, and the schedule
never slips.

=================================================== ======== ======================================
Stage                                               Deadline Derivation
=================================================== ======== ======================================
Gearing, deframing, CRC, crossing, conversion,      24       see `Close`_
event close
Scan engines issue                                  56..159  104 issue cycles from a fixed start
Scan results at the merge                           172      drain ``D_SCAN`` = 12
Fit issue window                                    100..207 27 issue slots, 4 cycles apart
Fit results                                         260      last issue at 204 plus 56
Scoring                                             280      8-cycle scorer occupancy plus pipeline
Sort, format and transmit buffer written            320      17 writes per link plus pipeline
First output word leaves                            342      456 transmit cycles
Last output word leaves                             450      600 transmit cycles
=================================================== ======== ======================================

The 22 processing cycles between 320 and 342 are the margin, and the
transmit side reads a buffer that was complete at least 4 transmit cycles
before its first word. The testbench asserts every deadline.

Note that the scan of event *s* + 1 starts issuing at 164, before the scan
results of event *s* are complete at 172. The engines are pipelined, so the
two events share no state. The fit issue windows of consecutive events,
100 to 207 and 208 to 315, do not overlap.

Input links
-----------

Each input link has six LVDS data lanes and a forwarded clock. The clock is
240 MHz and center-aligned, and each lane carries 480 Mb/s. The receiver
gears each lane 4:1 into the 120 MHz divided clock, so a link delivers one
24-bit word per receive cycle and 144 words per slot.

Lane *l* (0 to 5) carries word bits ``4l+3`` down to ``4l``, bit ``4l+3``
first. Every link sends exactly one frame of 144 words in each slot.

======== ========================== ==========================================
Position Word                       Content
======== ========================== ==========================================
0        header                     each lane nibble is ``{2'b10, p[2l+1:2l]}``
                                    with ``p[11:0] = {event[7:0], ncand[3:0]}``
1..141   candidates, then idle      candidate header, then two words per stub,
                                    for each of ``ncand`` candidates, then
                                    idle words (``24'h000000``)
142      comma                      ``24'hCCCCCC``
143      trailer                    ``{stubs[7:0], crc[15:0]}``
======== ========================== ==========================================

A candidate header is ``{2'b11, 14'b0, n[7:0]}`` with *n* its stub count. A
stub is two words, bits 47 to 24 first.

=========== ======= ================== ======================================
Stub field  Bits    LSB                Range
=========== ======= ================== ======================================
layer       47:45   1                  0 to 2 inner, 3 to 5 outer
module_id   44:36   1                  0 to 511, geometry table index
local_x     35:23   2^-9 cm signed     ±8 cm, across the strips
local_z     22:13   2^-5 cm signed     ±16 cm, along the beam
bend        12:8    half strip, signed ±15
reserved    7:0     must be 0          ignored
=========== ======= ================== ======================================

A frame holds at most 15 candidates and 70 stubs, because words 1 to 141
hold at most one candidate header and 70 stubs. The trailer's ``stubs`` field
is the frame's stub count. The CRC is CRC-16 with polynomial ``0x1021``,
initial value ``0xFFFF``, no reflection and no final inversion, over words 0
to 142, each taken as 24 bits with bit 23 first.

A frame is good when its CRC matches, every header field agrees with the
content (candidate markers, ``ncand``, stub total, idle words after the last
stub) and every layer is 0 to 5. Any other frame is bad, marks its sector
empty for that event and is counted by cause. The event number is checked
when the event is built (see `Event building`_).

Alignment and lock
~~~~~~~~~~~~~~~~~~

The receiver aligns each lane in fabric to the frame, so a lane may sit at
any of the four bit phases of the gearing and lag or lead the others by up to
one word. The per-lane known bits are the comma nibble ``1100`` at word 142
and the two ``10`` sync bits of the header nibble at word 0. A link is locked
after two consecutive good frames on one alignment, and it loses lock on a
lost clock or on four consecutive bad frames. A locked link is realigned with
a fixed-length reset pulse of its receive logic after four consecutive CRC
failures. The receive section of this document gives the search procedure
and its worst-case time, which must leave relock within 100 µs of the clock
returning.

Clock loss
~~~~~~~~~~

Each divided receive clock drives a clock-present toggle that no reset
touches, and CLKDIVF keeps running. The processing domain samples the toggle
through a two-flop synchronizer. After 32 processing cycles without a change
the link is declared lost, its sector is empty from the next event on, and
the receive logic and both sides of its crossing FIFO are held in reset
together. After 64 consecutive processing cycles with toggling, the resets
are released and the search starts. No other domain is reset.

Stub conversion
---------------

Each stub's ``module_id`` selects an entry of its link's geometry table,
which the host loads. The module is a plane at radius ``r_mod`` from the beam
axis, centered at azimuth ``phi_mod`` (sector relative) and at ``z_mod``.

============ ======= ================= ======================================
Entry field  Width   LSB               Bus word
============ ======= ================= ======================================
r_mod        14      2^-7 cm           word 0 bits 13:0
phi_mod      16 s    2^-15 rad         word 0 bits 29:14
z_mod        15 s    2^-6 cm           word 1 bits 14:0
mtype        1       module type       word 1 bit 15 (0 in the barrel)
============ ======= ================= ======================================

The conversion vectors the point (``r_mod``, ``local_x``) with a CORDIC,
which gives the radius *r* and the angle offset. Then

* ``r = sqrt(r_mod^2 + local_x^2)`` in 2^-7 cm,
* ``phi = phi_mod + atan(local_x / r_mod)`` in 2^-15 rad, wrapped to 16 bits,
* ``z = z_mod + 2 * local_z`` in 2^-6 cm, wrapped to 15 bits,

and ``layer``, ``bend`` and ``mtype`` pass through. The exact iteration,
rounding and gain correction are given in :doc:`spec/conversion`.

=========== ======= ================== ======================================
Global stub Width   LSB                Range
=========== ======= ================== ======================================
layer       3       1                  0 to 5
mtype       1       1                  module type
bend        5 s     half strip         ±15
r           14      2^-7 cm            0 to 128 cm
phi         16 s    2^-15 rad          ±1 rad, sector relative
z           15 s    2^-6 cm            ±256 cm
=========== ======= ================== ======================================

Event building
--------------

An event closes at processing cycle 24 (`Close`_). A sector takes part in the
event only if its link is locked and its frame for the event is good and
complete at the close. All other sectors are empty. A frame belongs to the
event whose close follows the frame's end, and its event number must equal
that event's number, so a frame numbered for another event never takes part
in any event, even if a later close expects that number. A header opens the
buffer of its event number only if no done frame waits there for its close
and no closed event still reads it. Any other frame is a wrong frame and
stores nothing, so it costs at most its own sector.

Playback
~~~~~~~~

In SRAM playback (``play_active`` high) the event builder takes the frame of
each link from the playback words of that link, and every link frame is
ignored. A played frame passes the same checks as a received one (CRC, header
fields, candidate markers, stub count, layers). Its recorded event number is
not compared, because it is the number of the capture. The header's number is
replaced by the number of the event whose close follows the frame's end, and
every sector counts as locked. A sector therefore takes part if its played
frame is good and complete at the close. The lock and realignment rules of the
receivers do not apply to played frames, so a bad played frame empties only
its own sector.

A playback event is requested at copy position 0 of every slot *n* whose event
number is a multiple of four, while events are accepted. Its words arrive at
positions 3 to 146 after *E(n)*, and each frame reaches the event builder
complete at cycle 157, which lies 25 cycles after the close of event *n* + 1
and 81 cycles before the last frame end that the close of event *n* + 2
takes. The frames are numbered *n* + 2, and that event closes, is scanned and
is sent like a live event. The three events between two played ones have no
frames and close with every sector missing.

A frame cut short by the start or end of playback or by a reset never takes
part in an event, because the event builder gets no frame end for it. Link
items pass again from the next header of each link after playback ends, and
that frame takes part in its event as usual.

Caps
~~~~

Stubs are counted per candidate in link order. A stub is kept only if the
candidate has kept fewer than 24 stubs and, for an inner layer, fewer than 4
stubs on that layer. Dropped stubs are counted, and the candidate is flagged
``capped``.

Candidate order
~~~~~~~~~~~~~~~

The event order interleaves the four sectors: candidate 0 of links 0, 1, 2
and 3, then candidate 1 of each, and so on, skipping empty sectors and
missing candidates. A candidate's position in this order (``order``, 0 to 59)
breaks every later tie. A candidate whose kept stubs cover fewer than five
distinct layers gets no work and gives no track.

Seeds and tests
~~~~~~~~~~~~~~~

Let *a*, *b* and *c* be the kept stubs on inner layers 0, 1 and 2, and *o* the
kept stubs on outer layers. Seeds are stub pairs on two inner layers, listed
in this order, each list in link order:

1. type 01: every stub *i* of layer 0 with every stub *j* of layer 1, *i*
   outer loop, tested against every stub on layers 2 to 5,
2. type 12: layer 1 with layer 2, tested against every stub on layers 3 to 5,
3. type 02: layer 0 with layer 2, tested against every stub on layers 3 to 5.

Types 12 and 02 are listed only if all three outer layers have kept stubs,
because otherwise they cannot reach five layers. A candidate has at most 48
seeds. A seed's tests are issued for the outer stubs first, then (type 01)
for the layer-2 stubs, each group in link order. The order matters only for
a seed cut by the budget, because keep-best works per layer.

A seed runs only if its line in r-z meets the beam line within the beam
spot, following the seed filter of the seed filter and linear regression
fitter poster (the seed filter algorithm, step 3). For seed stubs 1 (lower
layer) and 2, in integer LSBs::

    dr   = r2 - r1                  15 s
    dz   = z2 - z1                  16 s
    num  = z1 * dr - r1 * dz        z1 15 s by dr 15 s, r1 14 u by dz 16 s
    pass = |num| <= z0_max * |dr|   z0_max 16 u by |dr| 15 s

``z0_max`` is in z LSBs (2^-6 cm) and is written by the host at word address
``0x02040`` (bits 15:0). The value ``16'hFFFF``, which is also the reset value,
turns the filter off so that every seed passes, and the generated events use
1280 (20 cm). A seed that fails is never
issued and costs no engine cycle. Without the filter a full candidate needs
``abc + o(ab + bc + ca)`` tests.

Window test
~~~~~~~~~~~

For seed stubs 1 and 2 (1 on the lower layer) and tested stub 3, all in
integer LSBs of the global stub, the test computes exactly::

    dr12 = r1 - r2          dr31 = r3 - r1
    dp12 = phi1 - phi2      dp13 = phi1 - phi3
    dz12 = z1 - z2          dz13 = z1 - z3
    s_rphi = dp12 * dr31 + dp13 * dr12
    s_rz   = dz12 * dr31 + dz13 * dr12
    pass   = |s_rphi| <= w_rphi * |dr12|  and  |s_rz| <= w_rz * |dr12|

The windows come from the window table at address ``{mtype of stub 3,
seed type, layer of stub 3}``. In the window address the seed type is 0 for
type 01, 1 for type 12 and 2 for type 02. A window word holds ``w_rphi`` in
bits 15:0 and ``w_rz`` in bits 31:16, both unsigned. Every operand fits 18
bits signed:

============================ ===================== =========================
Product                      Operands              Product width
============================ ===================== =========================
``dp12 * dr31``              17 s by 15 s          32 s
``dp13 * dr12``              17 s by 15 s          32 s
``dz12 * dr31``              16 s by 15 s          31 s
``dz13 * dr12``              16 s by 15 s          31 s
``w_rphi * |dr12|``          17 s (16 u) by 15 s   31 u
``w_rz * |dr12|``            17 s (16 u) by 15 s   31 u
``z1 * dr`` (filter)         15 s by 15 s          30 s
``r1 * dz`` (filter)         15 s (14 u) by 16 s   31 s
``z0_max * |dr|`` (filter)   17 s (16 u) by 15 s   31 u
============================ ===================== =========================

Keep-best and class
~~~~~~~~~~~~~~~~~~~

Within one seed, each tested layer keeps the passing stub with the smallest
``|s_rphi|``, and on a tie the earlier stub. After the seed's last test its
layers are the two seed layers and every tested layer with a kept stub. With
*ni* inner and *no* outer layers the class is:

======= ============================= ===================
Class   Layers                        Code
======= ============================= ===================
six     6                             3
3i2o    3 inner and 2 outer           2
2i3o    2 inner and 3 outer           1
none    anything else                 0
======= ============================= ===================

A candidate keeps the track candidate of its first seed with the highest
class. A stored track candidate is replaced only by a strictly higher class.

Work assignment
~~~~~~~~~~~~~~~

Each of the eight scan engines has a budget of 104 cycles per event, charged
with one cycle per test and one cycle per inner stub load. An engine loads a
candidate's ``n = a + b + c`` kept inner stubs into its seed store before
testing any of its seeds, and it loads them again for every part of the
candidate that it receives. Outer stubs are read only by the tests. The
dispatcher walks the candidates in event order and fills engine 0, then
engine 1, and so on, over the seeds that pass the beam-spot filter. A seed's
tests are never split between engines, except by the cut at the end of
engine 7::

    engine, used = 0, 0
    for cand in event order, with seeds:
        s = 0
        while s < len(seeds):
            if engine == 8: cut the rest; break out of both loops
            if used + n + T[s] > 104:
                if engine == 7 and used + n < 104:
                    part(seed s only, tests = 104 - used - n); cut the rest
                else:
                    engine, used = engine + 1, 0
                continue
            used += n; first = s
            while s < len(seeds) and used + T[s] <= 104:
                used += T[s]; s += 1
            if s < len(seeds) and engine == 7 and used < 104:
                last seed s gets 104 - used tests; used = 104; cut the rest
            emit part(engine, seeds first .. s - 1 or the cut seed)

*seeds* lists only the seeds that pass the filter, and *T[s]* is the number
of tests of seed *s*. A part covers a range of the candidate's full seed list
that ends on a passing seed, and a mask marks the passing seeds in it. A
candidate with no passing seed gets no part. A candidate with any seed or test
not issued is flagged ``truncated``. A candidate cut with part of its work
done counts on counter 34, a candidate that gets no part because of the cut
counts on counter 35, and both set the frame's ``truncated`` flag. A cut seed
is evaluated with the tests that were issued. Each engine issues its parts
back to back from processing cycle 56, in the order above, and spends ``n``
cycles loading and then one cycle per test on each part.

Every frame's kept stubs are stored in each engine's bank for the frame's
link, in the buffer of the frame's event number modulo 4. Inner stubs fill
the buffer from address 0 upward and outer stubs from address 127 downward,
each in link order, so a frame of at most 70 stubs always fits. A part names
the candidate's first inner address and inner count, and its outer count
and the number of outer stubs stored before it (the candidate's outer stub
*m* is at address ``127 - outer_base - m``).

Merge
~~~~~

A candidate split over several engines is merged by the class rule: the
parts are taken in engine order and a later part replaces the stored one only
with a strictly higher class. This gives exactly the result of an unsplit
run. The result of a candidate is ready at the merge at::

    ready = 56 + end + 12

where *end* is the engine's cumulative charge at the end of the candidate's
last-finishing part. A candidate with class 0 gives no survivor.

Fit issue
~~~~~~~~~

Fits are issued on a fixed grid of one slot every 4 processing cycles, 27
slots per event at cycles 100, 104, ... 204. Grid slot *k* of the event with
number *v* has the absolute index ``g = 27 v + k``, and it feeds fit engine
``g mod 4``. Because a slot is exactly 27 grid steps, every fit engine sees
its grid slots exactly 16 cycles apart across event boundaries, and fit
engines 0 and 2 (scorer 0) and 1 and 3 (scorer 1) see theirs 8 cycles apart.

Survivors are ordered by ``ready`` and then by ``order``. Survivor *j* takes
the first grid slot at or after its ready cycle that follows the slot of
survivor *j* - 1::

    slot[0] = first k with 100 + 4k >= ready[0]
    slot[j] = first k > slot[j-1] with 100 + 4k >= ready[j]

and it is issued only if ``slot[j] <= 26``. The others are flagged and
counted as not fitted. An event's survivors therefore never depend on the
event before it.

Track fit
---------

Each fit is a weighted straight-line fit in r-phi and in r-z with per-layer
multiple-scattering weights from a host-loaded table. The fit removes the
stub with the largest weighted r-phi residual once, if at least two inner
layers remain after the removal, refits, and computes a bend-consistency
chi-square. Every product fits 18-bit signed operands. The exact arithmetic,
the tables and the scorer features are given in :doc:`spec/fit`.

Scoring
-------

Each scorer holds 64 trees of depth 5 and grades a track in 8 cycles. The
grade sum is the sum of the 64 leaf values (8 bits signed each), so it is 14
bits signed. The track's ``grade`` field is ``grade_sum >>> 6``. The node
format and table layout are given in :doc:`spec/scoring`.

Output links
------------

Each output link has five LVDS data lanes and a forwarded clock. The
transmitter gears 2:1 with ODDRX1F at 240 Mb/s per lane from the 120 MHz
transmit clock, so a link carries one 10-bit word per transmit cycle. Lane
*l* carries word bits ``2l+1`` and ``2l``, bit ``2l+1`` first. The forwarded
clock comes from the 120 MHz clock shifted by 90°, so it is center-aligned.

Track allocation
~~~~~~~~~~~~~~~~

Link 0 carries sectors 0 and 1, link 1 sectors 2 and 3. Each link's tracks
are sorted by ``grade_sum``, highest first, then by ``order``. A link with
more than 17 tracks passes the tracks after its 17th to the other link, as
far as that link has room, and the receiving link sorts its list again.
Tracks that fit on neither link are dropped and counted.

The sorter stores each event's tracks in one of two banks, chosen by the slot
tag, and ranks them in one pass that starts at cycle 283. In that pass every
track is compared with the keys (``grade_sum`` and ``order``) of all tracks of
its event, and these keys are held in a single register set for the event
whose summary came last. The set is filled from the track store, one track
per cycle from the summary on, and every later track is read back in the
cycle after it is stored. You must keep two rules at the sorter's inputs,
which the sorter checks in simulation:

- A scorer presents at most one track in any 8 cycles.
- The event summary arrives between cycles 205 and 255 of its event (the
  dispatcher sends it at cycle 208). The previous event's pass reads the set
  until its cycle 312, which is cycle 204 of this event, and 27 tracks stored
  before the summary take 27 cycles to read back before the pass.

Output frame
~~~~~~~~~~~~

Every slot, each output link sends one frame of 144 words of 10 bits.

========== ==================================================================
Word       Content
========== ==================================================================
0          sync ``10'h2BC``
1          ``{link, nodata, event[7:0]}``
2          ``{sector_empty[3:0], tracks[5:0]}``
3          ``{truncated, not_fitted_any, dropped_any, capped_any,
           not_fitted[5:0]}`` (``not_fitted`` saturates at 63)
4..139     track slots 0 to 16, eight words each, bits 79 to 70 first,
           unused slots zero
140, 141   zero
142, 143   ``{2'b00, crc[15:8]}``, ``{2'b00, crc[7:0]}``
========== ==================================================================

The CRC is the input-link CRC-16 over words 0 to 141, each taken as 10 bits
with bit 9 first. ``event`` is the event number of the slot, and the flags
and counts in words 2 and 3 cover the whole event, not just the link. A
frame with ``nodata`` set carries no tracks and ``sector_empty`` = ``4'hF``.
It is sent whenever the transmit buffer for the slot does not hold a
complete event of that slot, for example in the configure state or while the
processing domain is in reset. A buffer's completion mark is set when the
buffer is complete and cleared at processing cycle 456 of its event, after
its frame has left, so a mark never outlives its frame and an 8-bit event
number that wraps cannot make an old buffer look current.

======== ======= ============================================================
Track    Bits    Content
======== ======= ============================================================
sector   79:78   input sector
cls      77:76   layer class
mask     75:70   layers used by the fit after removal
flags    69:67   ``{truncated, capped, removed}``
grade    66:59   ``grade_sum >>> 6``, signed
chi2     58:55   chi-square code
rinv     54:40   curvature, 2^-20 rad/cm signed
phi_ref  39:25   phi at r = 64 cm, 2^-14 rad signed
tanl     24:12   dz/dr, 2^-10 signed
z0       11:0    z at r = 0, 2^-5 cm signed
======== ======= ============================================================

Close
-----

The close at processing cycle 24 must come after the last stub of the latest
link has passed the receiver, the crossing and the conversion. The pipeline
depths that the RTL has are listed here and asserted in the testbench.

=========================================== ============ =================
Step                                        Cycles       Processing cycles
=========================================== ============ =================
Pins to word out of the gearing and aligner ≤ 8 receive  ≤ 6
Deframer, CRC and crossing FIFO             ≤ 6          ≤ 6
Conversion                                  ≤ 10         ≤ 10
Dispatcher write                            ≤ 2          ≤ 2
=========================================== ============ =================

Slot timer and alignment
------------------------

The slot timer, the align command, run control and the reset of each domain
are specified in :doc:`clocks_and_resets` and :doc:`interface`.

The align command finds the latest link by testing one pair of links per
cycle. It copies the trailer positions and the usable links in the cycle after
the command, and the timer waits for the chosen link's trailer from the 22nd
cycle after the command on. A trailer of that link within those cycles is
therefore not taken, and the align completes at the link's next trailer, one
slot later.

Counters
--------

Every truncation, cap, drop and error named above has a counter, listed in
:doc:`interface`.

The counters are kept in one block RAM of 72 words of 32 bits. Each counter
also has an 8-bit pending count (9 bits for counter 32), its registered
increment and a clear flag
in flip-flops. A scan visits one counter per cycle. The visit reads the
word, takes the pending count and the increment in the next cycle, when they
hold every increment up to the visit edge, and writes the sum back one cycle
later. The word reads as zero while the flag is set. A visit of a counter
whose sum is not yet written back takes that sum instead of the RAM word.

A host read is a visit of its own, and the scan waits for one cycle. Its
answer carries the counter as it stood at the edge where the request was
taken. It comes three cycles after the cycle in which the request was taken,
one cycle later than the answer to any other read (see :doc:`interface`). Both requesters of the
register bus, the MAC bridge and the simulation host port, wait for
``rsp_valid``, so neither depends on the shorter delay. Because the register
block takes a host read at most at every third edge, the scan moves on at
least twice in three cycles, and two visits of one counter are at most 108
processing cycles apart.

========= =========================================== ======================
Counters  Source                                      Largest count in 108
                                                      processing cycles
========= =========================================== ======================
0 to 31,  receivers, dispatcher, sorter, one bit per  108
33 to 55  processing cycle
32        dispatcher dropped stubs, up to three per   264
          processing cycle, 264 in one event at most
56 to 63  transmit count crossings, one pulse per     146
          120 MHz cycle, plus one source cycle of
          sampling at each end
64 to 71  MAC count crossings, one pulse per 125 MHz  152
          cycle, plus one source cycle at each end
========= =========================================== ======================

Counter 32 therefore has a 9-bit pending count, and every other pending
count fits 8 bits. A new source must keep to the
same bound, or the pending width must grow (10 bits hold 3 bits every
cycle).

Efficiency and load
-------------------

A generated track is reconstructable when its stubs in one candidate cover at
least five layers, two of them inner. It is found when an output track of the
same event uses at least four of its stubs and at most one other stub. The
efficiency is found over reconstructable tracks. The floating-point model
runs the same algorithm, including the beam-spot filter, without caps, cuts,
fit window or output capacity and with real arithmetic. The bit-exact model must lie within 0.5 points of it.

The scan load is the sum of all charged cycles over 864 engine cycles per
slot, the fit load is ``16 * fitted / (4 * 108)`` and the scorer load is
``8 * graded / (2 * 108)``, each averaged over the generated events. Each
must stay under 75%.
