Scoring, Sorting and Output Links
=================================

Each fitted track is graded by a forest of 64 binary decision trees of depth
5. Every tree walks from its root through five levels of nodes to one of 32
leaves, and the grade sum of the track is the sum of the 64 leaf values that
it reaches. The trees are host data, written into both scorers through the
tree table, so you can replace the forest without a new image. This document
gives the exact rule, the table layout and the organization of the scorer
RTL (``rtl/scorer/tree_scorer.sv``), and then the timing and counters of the
track sorter (``rtl/tx/track_sorter.sv``) and of the output link transmitter
(``rtl/tx/tx_link.sv``), which follow the track allocation and output frame
of the specification.

Decision rule
-------------

A track carries eight features (``fitres_t.feature[0]`` to ``feature[7]``),
each a 16-bit two's complement number. Their meaning and LSB are defined in
:doc:`fit`. A tree node holds a feature index *f* (3 bits, 0 to 7) and a
threshold *T* (15 bits, two's complement). The track goes to the right child
when

::

    (feature[f] >>> 1) >= T        (signed comparison)

and to the left child otherwise. This is the same as ``feature[f] >= 2 * T``,
so the threshold has twice the LSB of the feature and covers its full range.
Bit 0 of a feature never affects a decision.

Nodes are numbered in level order. Level *d* (0 to 4) holds nodes
``2^d - 1`` to ``2^(d+1) - 2`` of the tree, so node *n* at level *d* has
position ``i = n + 1 - 2^d`` in its level. The children of position *i* are
positions ``2i`` (left) and ``2i + 1`` (right) of level *d* + 1. Written as
a loop, for tree *t*::

    i = 0
    for d in 0 .. 4:
        n = 2^d - 1 + i
        go_right = (feature[f(t, n)] >>> 1) >= T(t, n)
        i = 2 * i + go_right
    leaf_index = i              # 0 .. 31
    value = L(t, leaf_index)    # 8 bits, two's complement

The leaf index is therefore the five decisions as a binary number, the root
decision in its most significant bit.

Grade
-----

The grade sum is the sum of all 64 leaf values::

    grade_sum = sum over t = 0 .. 63 of value(t)

Each leaf value lies in -128 to 127, so the sum lies in -8192 to 8128 and
fits 14 bits two's complement exactly. There is no rounding or saturation
anywhere in the scorer. The track's ``grade`` field is the arithmetic right
shift ``grade_sum >>> 6`` (rounding toward minus infinity), which lies in
-128 to 127.

The graded track (``graded_t``) carries ``slot_tag``, ``order`` and
``grade_sum`` for the sorter and the 80-bit output track ``word`` in the
format of the track table in the specification. The word takes ``sector``,
``cls``, ``mask``, ``flags``, ``chi2_code``, ``rinv``, ``phi_ref``, ``tanl``
and ``z0`` unchanged from the fit result and inserts ``grade``.

Tree table
----------

The tree table occupies bus word addresses 0x04000 to 0x07FFF. The table
write port of each scorer (``table_wr_t``) receives the offset from 0x04000,
and every write goes to both scorers. Each tree has 64 words:

=================== ============================== ==========================
Offset              Content                        Word format
=================== ============================== ==========================
``64t + n``         node *n* (0 to 30) of tree *t* bits 18:16 feature index,
                                                   bits 14:0 threshold
``64t + 31``        unused                         writes are ignored
``64t + 32 + j``    leaf *j* (0 to 31) of tree *t* bits 7:0 leaf value
=================== ============================== ==========================

Tree *t* runs from 0 to 63, so the forest fills offsets 0x0000 to 0x0FFF.
Writes to offsets 0x1000 and above are ignored. In a node word, bit 15 and
bits 31:19 are ignored, so a threshold written as a sign-extended 16-bit
value is accepted. In a leaf word, bits 31:8 are ignored. Table words cannot
be read back.

For example, the root of tree 9 is at bus address 0x04240, node 30 of tree 9
(the last node of level 4) is at 0x0425E, and leaf 31 of tree 63 is at
0x04FFF.

After configuration every tree word is zero, so every node compares feature
0 with threshold 0 and every leaf value is 0, and every grade sum is 0 until
the host loads a forest. No reset changes the table.

The register block accepts table writes only in the configure state. A tree
write while a track is being graded can change that track's grade, because
the write takes the lower port of every block RAM from the reads for one
cycle. The scorer takes every table write whatever its reset, so a write that
the register block has acknowledged reaches the table even when a processing
reset follows it back to back.

Scorer organization
-------------------

The 64 trees are split into eight lanes of eight trees. Tree *t* lies in
lane ``t >> 3`` as that lane's tree ``k = t & 7``. A lane has one memory per
node level and one for the leaves, so it reads up to six words per cycle,
each for a different tree. Every memory keeps node *n* of tree *k* at
``{k, n + 1}``, which for a node at position *i* of level *d* is ``{k, 1,
i}`` with *i* in *d* bits. The read address of a level is therefore the
tree, a fixed 1 and the path.

========== ========= ================================= =====================
Memory     Words     Address                           Content
========== ========= ================================= =====================
level 0    8         ``{k, 6'b000001}``                node ``{f, T}``
level 1    16        ``{k, 5'b00001, i[0]}``           node ``{f, T}``
level 2    32        ``{k, 4'b0001, i[1:0]}``          node ``{f, T}``
level 3    64        ``{k, 3'b001, i[2:0]}``           node ``{f, T}``
level 4    128       ``{k, 2'b01, i[3:0]}``            node ``{f, T}``
leaves     128       ``{k, 2'b01, leaf_index[4:1]}``   leaves ``2m`` (bits
                                                       7:0) and ``2m + 1``
                                                       (bits 16:9)
========== ========= ================================= =====================

A node is stored as the 18-bit word ``{f[2:0], T[14:0]}``, which is exactly
one port of a DP16KD block RAM in its 1,024 by 18 mode. Each block RAM holds
two memories of one lane, levels 0 and 4, levels 1 and 3, or level 2 and the
leaves, the second one in its upper half. A scorer therefore uses 24 block
RAMs for its 48 memories. The lower port reads level 0, 1 or 2 and takes
every table write for both halves, and a leaf write uses the byte enable of
its half of the leaf pair. The upper port only reads, so the addresses of
levels 3, 4 and the leaves need no multiplexer. A table write takes the lower
port of every block RAM in all eight lanes for one cycle, because the lanes
share one multiplexer between the read and the write address. Only the
written block RAM has its write enable asserted.

A track occupies the scorer for eight cycles. Each lane starts one of its
trees per cycle, tree *k* in cycle *k* of the eight, so that the eight lanes
grade eight trees at a time. The root memory reads tree 0 while the scorer is
idle and tree 1 in the cycle of ``in_valid``, which hides its read behind the
sampling of the track. The root decision is registered once more before it
addresses level 1, and every further level takes two cycles: the block RAM
output is registered, and the comparison drives the address of the next
level's memory from that register. The leaf pair is read together with level
4, so the last decision only selects a leaf.

Every comparison selects one of the eight features by the node's index *f*.
The root level selects it from the feature registers, loaded with
``in_valid``. Levels 1 to 4 read it from distributed memories in each lane,
which the scorer fills from a stream of one feature per cycle, starting with
feature 0 straight from the input in the cycle of ``in_valid``. Each track
takes the other half of every memory, addressed by ``{h, f}``, so the upper
levels of one track can still read its own features while the next track is
written. The cycles below count from ``in_valid`` and give the comparison of
tree 0, tree *k* following *k* cycles later.

===== ========== ============================================================
Level Compares   Feature source
===== ========== ============================================================
0     cycle 1    eight-way multiplexer of the feature registers
1     cycle 4    two memories, features 0 to 3 and 4 to 7, written side by
                 side in cycles 0 to 3
2     cycle 6    memory written in cycles 0 to 7, and for trees 0 and 1 the
                 registers of features 6 and 7, which are not written yet
3     cycle 8    memory written in cycles 0 to 7
4     cycle 10   memory written in cycles 2 to 9, so that the next track
                 but one never overwrites a feature that tree 7 still reads
===== ========== ============================================================

The memories and multiplexers hold the features with bits 13:0 inverted. Each
comparison is then one carry chain of eight CCU2C, with one bit of the
feature and the threshold in each LUT and the carry of ``feature <
threshold`` running from bit 0. The generate term of a carry cell comes from
the LUT entries with inputs C and D low, and this code makes those entries
the threshold bit (inverted on the sign bit), and the other LUT inputs are
free to select the feature bit from two sources. Levels 1 and 2 use that
select for the second memory and for the bypass registers. Bit 0 only
generates a carry, and a chain needs no carry-in. Place and route adds a feed
cell at every open end of a chain, which is why the comparisons of a lane are
linked into the chains level 4 to 1 to 0 and level 2 to 3. Timing analysis
follows the carry through a link although none passes.

The leaves of each lane pair are added as the last decisions arrive, the
first leaf of the pair selected on the adder's carry chain, and the four pair
sums are registered. In the next cycle they are added to the grade sum. Tree
7 takes its last decision in cycle 17 and its pair sums join the grade sum in
cycle 18, which leaves ``out_valid`` high in cycle 19.

Resources
---------

One scorer, synthesized alone with ``synth_ecp5`` and placed out of context
at 120 MHz (``runs/ooc-scorer-area2.md``), uses the following. The
comparisons and the adders are mapped by hand to CCU2C, and the root
multiplexers to LUT4, PFUMX and L6MUX21. Every such cell is kept, so that
synthesis does not merge equal cells across feature bits that are equal in
the image. Each feature memory is four TRELLIS_DPR16X4, and nextpnr places
every TRELLIS_DPR16X4 in six LUT positions.

================ ======= ==================================================
Resource         Count   Use
================ ======= ==================================================
LUT4             869     root and stream multiplexers, level 2 bypass,
                         leaf selection, address and write decode
CCU2C            366     40 comparisons, 4 pair adders, grade sum
PFUMX            289     upper levels of the multiplexers
L6MUX21          123     top level of the root multiplexers
TRELLIS_DPR16X4  160     feature memories, 20 per lane
DP16KD           24      node and leaf memories, three per lane
TRELLIS_COMB     2,597   after packing
TRELLIS_FF       1,716   feature registers, node registers, track fields
================ ======= ==================================================

Timing
------

========================== ============================================
Property                   Value
========================== ============================================
Input rate                 at most one track every 8 cycles
Latency                    19 cycles: ``in_valid`` high in cycle
                           *c* gives ``out_valid`` high in cycle
                           *c* + 19, for one cycle
Tracks in flight           at most 3
========================== ============================================

Two tracks closer than eight cycles give undefined grades. In the image each
scorer receives the results of two fit engines whose issue slots are eight
cycles apart (engines 0 and 2 feed scorer 0, engines 1 and 3 feed scorer 1),
so this never happens. A fit result at processing cycle 260, the fit
deadline, is graded in cycle 279, one cycle ahead of the scoring deadline.

A reset of the scorer drops the tracks in flight, and none of them appears
on ``out_valid``. A track presented in the first cycle after the reset is
graded normally, because the memories and the feature registers need no
reset.

The two cycles per level are needed because the block RAM clock-to-output
delay (4.26 ns in the timing model of the speed 8 device) leaves too little
of a 90 MHz cycle for the feature multiplexer, the comparator and the route
to the next block RAM. A walk of one level per cycle reached 79 to 84 MHz out
of context (``runs/ooc-scorer.md``).

Default forest
--------------

The vector generator (``models/ff/vectors.py``) writes a fixed default forest
into the tree table of every case that does not give its own. It rewards a
small chi-square and a full set of layers and needs no training. It reads the
features of :doc:`fit`: the chi-squares ``f_rphi``, ``f_rz`` and ``f_bend``
(features 4, 5 and 6, LSB 1/16) and the packed feature 7, whose top fields
are the class (bits 14:13) and the number of final layers (bits 12:10).

Trees 0 to 31 are ladders on a chi-square. Every node of tree *t* compares
feature ``4 + (t mod 3)``, and the step of the tree is ``s = 2^(t >> 2)``
threshold units (``s`` from 1 to 128, one unit being 1/8 of a chi-square
unit). Node *n* at level *d* and position *i* has the threshold

::

    T = s * (2 * i + 1) * 2^(4 - d)

so the 31 thresholds of a tree are the edges ``s``, ``2s``, ... ``31s``, and
leaf *j* is reached exactly when ``j * s <= (feature >>> 1) < (j + 1) * s``
(leaf 0 below ``s``, leaf 31 from ``31s`` up). Leaf *j* has the value
``-2 * j``. The largest threshold is ``31 * 128 = 3968``.

Trees 32 to 63 test feature 7. Every node of trees 32 to 47 has the threshold
15360 (feature 7 at least 30720: class six and six final layers), and every
node of trees 48 to 63 has the threshold 6656 (feature 7 at least 13312: a
class above 2i3o, or class 2i3o with at least five final layers). A track
therefore reaches leaf 31 of such a tree when it passes and leaf 0 otherwise.
Leaf 31 has the value 24, and every other leaf is 0.

With this forest a six-layer track of class six with zero chi-squares has a
grade sum of 768. The grade sum lies in -1984 to 768.

Track sorter
------------

One sorter serves both output links. It receives the graded tracks of the
two scorers, keeps each event in one of two banks selected by bit 0 of
``slot_tag``, and takes the event summary (``event_info_t``) when
``info_valid`` is asserted. A bank holds up to 27 tracks, the largest number
that the fit issue window can give an event. At a fixed cycle it allocates
the event's tracks to the links as the specification says and writes the
transmit buffer of each link. The tracks of the next event can arrive while
an event is being written, because they go to the other bank.

Every track is ranked against all tracks of its bank in one pass of one
track per cycle. For a track on link *h* with *a* tracks of its own link and
*b* tracks of the other link ranked above it, with ``n_h`` and ``n_o`` the
numbers of tracks of the two links and ``room = max(0, 17 - n)``:

* if ``a < 17``, it stays on link *h* in slot ``a + min(max(b - 17, 0),
  room_h)`` when ``n_o > 17``, and in slot ``a`` otherwise,
* else if ``a - 17 < room_o``, it moves to the other link, in slot
  ``b + a - 17``,
* else it is dropped.

This gives exactly the list of the specification, in which the tracks after
the 17th of an overflowing link are passed on in their order and the
receiving link sorts its list again.

The buffer of an event is ``event_num mod 2``, and its address is
``{buffer, entry}``. Entry 0 is the frame header and entries 1 to 17 are the
track slots.

========= ==================================================================
Entry     Content
========= ==================================================================
0         bits 79:70 ``{link, 1'b0, event_num}``, bits 69:60
          ``{sector_empty, tracks}``, bits 59:50 ``{truncated,
          not_fitted != 0, dropped != 0, capped, not_fitted}``, bits 49:0 zero
1 to 17   the link's tracks in slot order, zero after the last one
========= ==================================================================

``tracks`` is the number of graded tracks of the event, on both links
together with any dropped ones, because the counts of the frame header cover
the whole event. Every one of the 18 entries of both links is written once
for every event, so nothing of the event before is left in the buffer.

The schedule, in processing cycles after the event's reference *E(s)*:

=================================================== =========== ==========
Step                                                Cycle       Slot pos
=================================================== =========== ==========
Event summary                                       208         100
Last graded track (fit result at 260, latency 19)   279         63
Bank taken (``SORT_POS``)                           282         66
Completion mark of the buffer cleared               283         67
First track ranked                                  284         68
Last write and completion mark set (27 tracks)      317         101
Write deadline                                      320         104
=================================================== =========== ==========

A track that a scorer presents in cycle 279 is stored at the end of cycle
281 at the latest, even when the other scorer presents one in the same
cycle, so the bank is complete when it is taken. The tracks are ranked one per cycle from cycle 284, so the last
of 27 tracks starts at 310. It passes five pipeline stages and the output
register and is written in cycle 316, and the mark follows in 317. The header
and the zero entries of each link go into the cycles in which that link
receives no track, and they are finished by then for every number of tracks.
The unit testbench checks every mark against cycle 320.

The sorter starts only from the processing copy of the slot timer and an
event summary received since the last start. A bank whose tracks belong to
an event without a summary is emptied when the bank is next used, and
counted. The completion mark (``mark_valid`` and ``mark_event`` of the
buffer, for each link) is cleared before the first write into the buffer,
``mark_event`` changes only while ``mark_valid`` is low, and ``mark_valid``
is set after the last write. A reset of the processing domain empties both
banks, drops a pending event summary and clears every mark, so the
transmitters send frames without data for the events in flight.

=== ============================================================
Bit Sorter ``count_inc`` pulse, one per
=== ============================================================
0   event written into the transmit buffers
1   track dropped, no room on either link
2   track moved from link 0 to link 1
3   track moved from link 1 to link 0
4   track lost on arrival (bank full, bank being written, or a
    third track in one cycle)
5   event emptied from a bank without an event summary
6   track written for link 0
7   track written for link 1
=== ============================================================

Output transmitter
------------------

Each link has its own transmitter in the transmit domain. The transmit
buffer (2 buffers of 18 entries of 80 bits) is written on ``proc_clk`` and
read on ``tx_clk``. The frame of the slot belongs to event ``slot_event - 3``
(mod 256), where ``slot_event`` is the event whose reference starts the
current transmit slot, and it uses buffer ``(slot_event - 3) mod 2``.

The frame word *w* is formed while ``slot_pos`` is ``22 + w`` (mod 144),
registered at the edge that starts ``slot_pos`` ``23 + w``, and sampled by the
ODDRX1F at the edge that starts ``slot_pos`` ``24 + w``. The ODDRX1F drives bit
``2l+1`` of the word on lane *l* from that edge and bit ``2l`` from the
falling edge that follows. The first bit of word 0 therefore leaves on the
rising ``tx_clk`` edge at which ``slot_pos`` becomes 24, which is
*E* + 456 transmit cycles. The forwarded clock comes from an ODDRX1F on
``tx90_clk`` with the constant pattern 1, 0, so its rising edge lies in the
middle of the first bit and its falling edge in the middle of the second.

The completion marks reach the transmit domain through a two-flop
synchronizer. When word 0 is formed (``slot_pos`` 22), the frame carries data
only if the mark of its buffer is set and names its event. Otherwise a frame
without data is sent: word 1 has the ``nodata`` bit set, word 2 is
``{4'hF, 6'd0}``, word 3 and the track slots are zero, and the CRC is good.
The mark is set at processing cycle 317 at the latest, which is 422.7
transmit cycles after *E*, about 30 transmit cycles ahead of the check. The
mark is checked again while the last word is formed, and a data frame whose
mark has been cleared or changed meanwhile is counted, because its buffer
was rewritten while it was read.

An entry is read two cycles before its first word: entry 0 at ``slot_pos``
21, and the entry of track slot *m* at ``slot_pos`` ``24 + 8m``. The CRC is
accumulated from the output register, one word behind.

``tx_rst`` resets the transmitter alone. It clears the frame state, the
output register and the data outputs of the ODDRX1F, so the data lanes are
low, and it leaves the forwarded clock, the transmit buffer and the marks of
the processing side untouched. The frame that was being sent is cut, and the
next frame starts at the next ``slot_pos`` 22. The synchronized marks are
valid two cycles after the reset ends, so a frame that starts within two
cycles of the end of the reset is sent without data.

=== ============================================================
Bit Transmitter ``count_inc`` pulse (transmit domain), one per
=== ============================================================
0   frame with data
1   frame without data, mark of the buffer not set
2   frame without data, mark of the buffer names another event
3   data frame whose mark was cleared or changed before its
    last word
=== ============================================================
