Dispatcher and Event Builder
============================

The dispatcher (``rtl/dispatch/dispatcher.sv``) stores the converted frames
of the four links, closes each event, assigns its seeds to the eight scan
engines, merges the results of split candidates and issues the survivors to
the four fit engines. It runs in the processing domain. The rules it follows
are those of the specification (event building, caps, candidate order, seeds
and tests, work assignment, merge and fit issue). This section describes how
the RTL carries them out and what bounds its schedule.

Times are processing cycles after the slot reference *E* of the event
(``slot_pos`` counts the same cycles within a slot).

========================== ======================= ==================================================
Unit                       File                    Function
========================== ======================= ==================================================
Frame stage (one per link) ``dispatch_frame.sv``   caps, stub writes, candidate directory, frame status
Seed filter (one per link) ``dispatch_filter.sv``  beam-spot check of every seed, directory writes
Walk                       ``dispatch_walk.sv``    work assignment, engine descriptors
Emitter                    ``dispatch_emit.sv``    parts to the engine FIFOs
Merge                      ``dispatch_merge.sv``   split candidates, fit issue
Stub store                 ``dispatch_store.sv``   stubs for the fit issue
Top                        ``dispatcher.sv``       close, event bookkeeping, counters
========================== ======================= ==================================================

The parameter ``D_ENGINE`` (default 10) is the scan engine's result latency.

Frame storage
-------------

Each link has its own frame stage. A header item opens a frame in slot tag
*v* mod 4, where *v* is the header's event number. Stubs are checked against
the caps in link order, and a kept stub is written one cycle later to every
engine's bank of the link at address ``{slot tag, a}``. Inner stubs take
*a* = 0, 1, 2 and so on, outer stubs *a* = 127, 126 and so on, each in link
order. A dropped stub is not written. Stubs with a layer above 5 are neither
kept nor counted, since the receiver marks such a frame bad.

When a candidate ends (at the next candidate header or at the frame end), it
goes to the link's seed filter, and the filter writes its directory entry once
every seed is checked. A frame header that finds a candidate open ends it
toward the filter without an entry, so the filter clears the cut candidate's
pass bits and seed counts before the next frame's first candidate is read out.
The frame that the header cuts never ends, so it is never done. The directory
holds 4 tags of 16 entries per link, in two block RAM copies: one is read by
the walk and one by the emitter, which read at the same time. A third memory per link holds the candidate's seed mask (bit *s*
set when seed *s* of the full seed list passes) for the emitter.

========== ===== ============================================================
Field      Bits  Content
========== ===== ============================================================
ab         4     kept stubs on layers 0 and 1
c          3     kept stubs on layer 2
n          5     kept stubs, inner and outer
outer      1     all three outer layers present (seed types 12 and 02)
capped     1     a stub was dropped by the caps
p1         5     passing seeds of type 01, 0 for a candidate without work
p2         6     passing seeds of types 12 and 02
charge     10    ``ab + c`` loads plus the tests of the passing seeds,
                 ``p1 (n - ab) + p2 (n - ab - c)``
========== ===== ============================================================

A candidate has work when ``p1 + p2`` is above 0, which needs five distinct
layers and a passing seed.

The frame end stores the frame status of its tag: event number, good
(``frame_ok`` and no more than 15 candidates), candidate count, count of
candidates with five or more layers, dropped stubs, capped candidates and a
capped flag. The frame is marked done only if its event number is the one
expected at its end (``slot_event`` before ``slot_pos`` 24 and ``slot_event +
1`` from then on). A frame numbered one event ahead therefore stays not done,
and the later event finds its sector missing unless a frame of its own replaces
it. The count of candidates with a passing seed is added to the status as the
filter writes the entries.

A done frame always belongs to the next close, so the frame stage holds its tag
from the frame end through the close cycle (``slot_pos`` 24). A header opens
its tag only if the tag is not held and no closed event uses it (from the close
to cycle 172). Any other header starts a wrong frame, which is followed to its
end, so that it is counted, but nothing of it is stored: no status, stub or
directory entry. A frame numbered for an event that has not closed yet (one
event back, or any number equal to it modulo 4) therefore never touches that
event's frame or stubs. It costs at most its own sector, which the event that
closes after its end finds missing.

Directory entries of an earlier frame can still arrive in the three cycles
after a header, and they are left out of the count of passing-seed candidates
of the tag that the header opens.

Seed filter
-----------

Each link has a filter that checks every seed of a candidate as soon as both of its
stubs are kept. When an inner stub is kept, it is checked against the kept inner
stubs of the same candidate on the other two inner layers that arrived before it,
which are at most eight under the caps. The later stub of each pair is therefore
the one that starts its check, and every pair is checked exactly once.

A kept inner stub is written into a store of distributed memory together with
its shifted height ``z + z0_max`` and its limit ``z0_max r``, which one adder and
one multiplier form as the stub arrives. The partners of a stub on one layer are
taken in groups of two (stubs 0 and 1, stubs 2 and 3), so a stub brings at most
four groups, the ones of the lower other layer first. The filter has three lanes
of two check units. Every cycle the lanes take up to three groups, first from the
queue, oldest first, and then from the stub that arrives in that cycle. The
arriving stub's groups fill the lanes from lane 0 up and the queued groups from
lane 2 down. The groups that find no lane wait in the queue, and their stub waits
in one of two slots. The queued lanes and their groups are registered one cycle
ahead, so the store address of a check unit is a single multiplexer from a
flip-flop or from the arriving stub.

A check unit computes exactly the specification's test in the form
``|z1 r2 - r1 z2| <= z0_max |r2 - r1|``, which is the same integer as
``|z1 dr - r1 dz| <= z0_max |dr|``. Stub 1 is the one whose check runs (the
later stub) and stub 2 its partner from the store. Two multipliers form
``(z1 + z0_max) r2`` and ``r1 (z2 + z0_max)``, whose difference is
``x = num + B`` with the limit difference ``B = z0_max (r2 - r1)``. The unit takes
``B`` as the difference of the two stored limits, one lower when ``r2 < r1``
(the flip), and calls that the bound. The pass bit then depends only on the sign
bits of ``bound + num`` and ``bound - num``, which must both be clear without a
flip and both be set with one. ``bound + num`` is *x* less the flip, and
``bound - num`` is twice the bound less ``bound + num``, so each is one carry
chain, with the flip entering as the borrow of an extra low bit. The pass bits
are kept by stub pair, in 48 bits (type 01 at ``4i + j``, type 12 at
``16 + 4j + k``, type 02 at ``32 + 4i + k``).

The directory entry and the seed mask are written exactly four cycles after the
candidate ends, whatever its seed count. Times in the table count from the cycle
*E* of the item that ends the candidate.

=========== ================== ===================================================================
Step        Cycle              Work
=========== ================== ===================================================================
check 1     arrival or later   partners read from the store, both products, limit difference
check 2     next cycle         pass decision of each unit
merge       next cycle         pass bit set at the place of the stub pair, decision counted by type
read-out    *E* + 3            last decisions merged, rows packed to the final counts
write       *E* + 4            rows shifted into seed order, directory entry with its charge
=========== ================== ===================================================================

The read-out packs each row of pairs to the final counts, and the write shifts
the packed rows into the full seed list, so type 01 seed (*i*, *j*) lands at
``i b + j``, type 12 seed (*j*, *k*) at ``ab + j c + k`` and type 02 seed (*i*, *k*)
at ``ab + bc + i c + k``. ``p1`` and ``p2`` are not counted from the 48 bits.
Each cycle the decisions of the six units from the cycle before are added to a
count per seed type, and the read-out takes the counts with the decisions of its
own cycle. A candidate with fewer than five layers gets zero counts and an empty
mask, and types 12 and 02 count only when all three outer layers are present.
With the filter off (``z0_max`` = ``16'hFFFF``) every pair passes, so ``p1`` is
``ab``, ``p2`` is ``(a + b) c`` and the mask has the lowest ``p1 + p2`` bits set,
as the specification requires.

The last pair of a candidate is checked in cycle *E* + 1 at the latest (see
`Bound`_), decided in *E* + 2 and merged in the read-out in *E* + 3, which also
clears the bits and the counts. A header that cuts a candidate ends it in the
same way. The next candidate's second inner stub arrives
in cycle *E* + 2 at the earliest, so its first decision comes in *E* + 3 and is
merged in *E* + 4. One set of 48 bits and one pair of counts therefore serve every
candidate.

Bound
~~~~~

The filter has 6 check units in three lanes, a queue of 6 groups and 2 slots for
waiting stubs. The derivation below shows that these suffice for any item stream
with one item per cycle under the caps of 4 stubs per inner layer and 24 per
candidate, and that the last pair of a candidate is checked by cycle *E* + 1. Only
the inner stubs bring groups, so the cap of 24 leaves at most 12 of them, and
outer stubs, headers and idle cycles between them only give the lanes more time.
Which lane takes a group does not change when it is checked, so the derivation
does not depend on the order in which the lanes are filled.

A stub brings four groups only if both other inner layers already hold three or
more stubs, which needs six earlier inner stubs. At most six stubs of a candidate
can therefore bring four groups, and every other stub brings three or fewer. Each
cycle the lanes check three groups if that many are waiting or arriving. The
groups left after a cycle are thus at most the number of four-group stubs that
arrived since the queue was last empty, which is at most six. The queue never
holds more than 6 groups.

The last inner stub of a candidate arrives by cycle *E* - 1, so at most 6 groups
are left after it, and the lanes check them in the next two cycles, by *E* + 1.
The first inner stub of the next candidate brings no group and its second one
arrives in cycle *E* + 2 at the earliest, so the work of two candidates never
mixes in the queue.

Three stubs never wait at the same time. If a third stub waited after cycle *t*,
the oldest one would still have a group left after *t*, and the lanes would have
spent every position on it or on older stubs since the second one arrived, in at
least two cycles. The older stubs would then have held at least seven groups
before the second one arrived, against the bound of six.

The RTL asserts in simulation that the queue never overflows, that a waiting stub
never takes a slot still in use and that no pair of a candidate is checked after
its read-out. Each filter uses 13 MULT18X18D (two per check unit and one for the
limits), so the four filters use 52.

``z0_max`` arrives on the ``cfg_wr`` port, which the top level connects to
the registered window table bus of the scan engines. The dispatcher takes the
write at offset ``0x40`` (bus word ``0x02040``), which the engines ignore. A write
is stored whether ``rst`` is asserted or not, the value keeps through ``rst``,
and it comes up as ``16'hFFFF`` at configuration.
Each stub's limit and shifted height are formed with the value in force when the
stub arrives, so a write takes effect for the stubs that arrive after it. Tables
are written only in the configure state. A candidate whose stubs straddle a write
is checked with the value that each of its stubs arrived with, so its pairs mix
the two limits, and the bit-exact model, which takes one value per event, does
not follow that case.

Close
-----

The frame status of the closing tag (``slot_event`` mod 4) is taken at
``slot_pos`` 23, and the event closes at ``slot_pos`` 24. A sector is valid if
``slot_run`` and its ``link_locked`` are high and its frame for ``slot_event``
is done and good. A frame that ends after cycle 22 is therefore missing. The
close budget of the specification leaves the last item at cycle 22, so this
costs nothing. An event is accepted when ``slot_run`` is high at the close,
even with every sector empty. ``scan_start`` is high in cycle 55 of every
accepted event.

The walk and the emitter start in the cycle after the seed filters of all links
have written every candidate of the closing tag, and in cycle 27 at the latest.
The directory passes a write to a read of the same address in the same cycle, so
the walk's first read already sees the last write. A frame that ends in cycle 22
is written by cycle 26, so the walk starts in cycle 27 with the filter on or off
(case ``filter_burst``), and earlier when every frame ends earlier. The walk
reads round 0 in the cycle before it starts and takes its first step in the cycle
after, so its first step is in cycle 28 at the latest. A candidate
that is still in a filter in cycle 27 belongs to a frame that missed the close,
and the walk does not wait for it.

Work assignment
---------------

The walk finds, for each engine, the first and last candidate it works on and
the seeds of the pieces at both ends. It produces exactly the assignment of
the specification. It counts seeds over the passing seeds only, with ``p1``
and ``p2`` in place of the seed counts, so its arithmetic is the one of an
unfiltered walk. Each part is charged its inner stub loads ``n = a + b + c``
and its tests. Candidates without work are passed over, and rounds (candidate
*r* of every link) without work are skipped by the fetch.

The walk works on the charge prefix of the event, which is the sum of the
charges of the earlier candidates with work in event order. Each engine has a
limit *L* on this prefix and holds every whole candidate whose prefix,
including its own charge, is at most *L*. Engine 0 starts with *L* = 104. Seed
*k* of a candidate ends at ``px + O(k)`` on the prefix, where ``O(k)`` is the
tests of its first *k* passing seeds, and a split places on the engine the
seeds that end at *L* or below. The next engine starts with the same candidate,
loads its inner stubs again and gets ``L = pex + 104 + O(k)``, with *k* the
seeds placed so far. The rule is the same for every further engine of a
candidate that spans several, so one kind of step serves every split. A split
candidate's loads are charged on every engine but counted once in the prefix,
so no limit exceeds 8 x 104 = 832.

Round fetch
~~~~~~~~~~~

The walk reads one round per cycle from its directory copy and skips a round
without work in the cycle it is read. A round with work is taken in the cycle
the walk pops the current round, and the fetch reads it again until then, so
the next round with work is ready whenever the walk pops. An empty round behind
it costs one cycle, which the bound below counts. For every position the fetch
derives the seed counts, the tests per seed (``t1 = c + o`` for type 01,
``t2 = o`` for the outer seeds) and four points of the charge prefix:

========= ==========================================================
Value     Content
========= ==========================================================
``pex``   charge of the earlier candidates with work
``px``    ``pex`` plus the candidate's inner loads *n*
``py``    ``px`` plus the tests of its type 01 seeds, ``p1 t1``
``pin``   ``pex`` plus the candidate's charge
========= ==========================================================

The prefix saturates at 2047, far above any limit. Round 0 is read in the
cycle before the walk starts, and the walk takes its first step one cycle after
its start.

Steps
~~~~~

Each cycle the walk takes one of two steps.

A
   Compare ``pin`` of every position of the round with the limit. All
   candidates up to the first one above it go to the current engine. If none
   is above, the round is done. Otherwise that candidate is split in the next
   step, and this step reads the fit table for it.

S
   The fit table gives the whole seeds of the piece and their tests. The piece
   goes to the current engine, the engine is closed and the next engine's
   limit is formed. On engine 7 the next seed is cut to the cycles left and
   the walk ends. If the rest of the candidate fits on the next engine, the
   same step checks the rest of the round against the new limit. It then
   reads the fit table for the next candidate that does not fit, and the next
   step is S again, or the round is done. If the rest does not fit, the next
   step is S for the same candidate on a fresh engine.

The fit table is a ROM of 3072 entries: for ``t`` tests per seed (0 to 23)
and ``r`` cycles (0 to 127) it gives ``q = floor(r / t)`` and ``q t``. It takes
three block RAMs and is read once per step. Its address is the seed type's
``t`` and the room from the piece's first seed within that type. Once every
remaining type 01 seed fits (the limit is at least ``py``), the table is read
for the outer seeds with the room left after the type 01 tests.

In an S step the limit is the split's base plus the tests from the table. The
base is subtracted from the prefix values while the table is read, so the table
output passes through one adder before the compares and the next table
address. The path from one table read to the next is still the longest in the
walk, because a block RAM output takes about 4 ns alone.

Every engine gets a descriptor: its first candidate (compact round index,
position, first seed, tests of that piece), its last candidate (position, end
seed, tests), the split identity of both end pieces and the cut. Registers hold
the first position and a valid flag of each engine, which the emitter checks
for every engine at once. The rest is in distributed memory, the first pieces
in two memories by engine parity, since a step can start the current engine
and the next one, and the last pieces in a third. The walk also records which
engine holds the last-finishing part of each split candidate, one cycle after
the candidate is complete.

Parts
~~~~~

The emitter turns the descriptors into ``part_t`` records, one part per cycle,
in four stages. *T* is the walk step at whose end the part becomes known.

======= ======= ==============================================================
Stage   Cycle   Work
======= ======= ==============================================================
pick    *T* + 1 engine whose next part starts first, its descriptor
round   *T* + 2 round table and cursor, directory and mask read
count   *T* + 3 directory entry, passing seeds of each byte of the mask
build   *T* + 4 both ends of the seed range, the part record
======= ======= ==============================================================

The part is offered in cycle *T* + 5. A part is known once its engine is
closed or the walk has given that engine a later candidate. The pick takes,
among the engines whose next part is known, the one with the smallest charge
delivered so far, and the lower engine at equal charge. The order of the
engines is kept in a matrix of 56 bits, and only the delivering engine's row
and column change in a cycle. The round stage reads the round table (a small
memory that the walk fills with the round number, positions with work, order
base and stub base of each round). Each engine has at most one part in flight,
and a part is offered only while ``part_ready`` is high.

``part.truncated`` marks a part whose last seed is cut. ``part.last_part``
marks the last part of a candidate, including one after which the work is cut.
``part.event_end`` marks the last part of the engine for the event.
The walk gives each piece as a range of passing seeds (first and end). The
build stage finds the byte of the candidate's seed mask that holds the first
and the last of them and their places in those bytes, which gives
``first_seed`` and ``num_seeds``, and ``part.seed_mask`` is the candidate's
mask within that range. ``base_inner``, ``n_inner``, ``outer_base`` and
``n_outer`` place the candidate's stubs in the bank buffer.

Worst-case delivery
~~~~~~~~~~~~~~~~~~~

A part must be accepted by cycle 55 plus its engine's charge before it. A part
known at the end of walk step *T* is offered in cycle *T* + 5, so the first
part of an engine must be known by cycle 50.

The steps up to the point where the first part of engine 7 is known are
bounded by counting them by kind:

======================================================== ============
Steps                                                    At most
======================================================== ============
A step of a round, or one skip of an empty round         15
S step that closes one of engines 0 to 6                 7
Step that makes the first part of engine 7 known         1
Total                                                    23
======================================================== ============

Every round costs exactly one A step, because an S step that completes a
candidate checks the rest of its round itself, and every S step closes an
engine. The walk takes its first step in cycle 28 at the latest (see
`Close`_), so step 23 ends by cycle 50 and the first part of engine 7 is
offered by cycle 55. The count depends only on the numbers of rounds and
engines, so it holds for every event within the link limits, with the filter on
or off.

At most two first parts become known in one step, the closed engine's and the
next one's. The first part of engine *e* is known by the step that closes it,
which is step 16 + *e* (cycle 43 + *e*) at the latest. The pick serves the
smallest delivered charge first, so first parts go before any other part and in
engine order. The first part of engine 7 is therefore picked by cycle
(43 + *e*) + 1 + (7 - *e*) = 51 whichever engine is behind, and offered by
cycle 55.

Assigning rounds as their directory entries are written does not shorten the
worst case. A link whose first candidate is its last and ends in cycle 22
holds up round 0 until cycle 26, and every later round depends on that
candidate's charge, so the whole event is still walked from cycle 28.

Case ``filter_burst_search`` reaches the bound. Its walk takes 23 steps and
offers the first part of engine 7 in cycle 55, with no slack. Case
``worst_order`` keeps 2 cycles, ``filter_search`` 5, ``filter_burst``,
``not_fitted`` and ``late_frame`` 6 and ``filter_late`` 7.

Later parts have more room. Every part of an engine starts at least 5 cycles
after the one before it (it loads at least 2 inner stubs and runs at least 3
tests), while the walk makes at least one more part known per step. The
emitter offers one part per cycle from cycle 33, and at most 8 + 1.6 *x* parts
are due by cycle 55 + *x* (eight engines that run 5-cycle parts), against
23 + *x* offered. This holds for *x* up to 25. Beyond that the count does not
prove the bound, and the 16-entry part FIFO of each engine is what the emitter
relies on there.

The RTL asserts in simulation that every part is offered in time, and a late
part is counted as a fault (``count_add[15]``). A search for slow events
(``tb/unit/dispatch/walk_search.py``) mutates candidate shapes within the link
limits and runs each event through the testbench. Its results are in the run
records.

Merge
-----

The engines return one result per part in cycle ``65 + end`` (``D_ENGINE`` =
10 in the scan engine section), where *end* is the engine's charge after the
part. A candidate is ready at ``68 + end`` of its last-finishing part, three
cycles later. Because the results of one event never overlap those of the
next (the last arrives by cycle 169, the first of the next event by cycle 181),
the merge needs one set of working state.

A result (``scan_res_t``, 66 bits) names its kept stubs by their index in the
bank buffer. The stub on layer *l* is at ``{slot tag, stub_index[l]}`` in the
bank of link ``sector``, which is the address at which the frame stage wrote
it. The merge handles only these records, and the stubs themselves are read
from the stub store at the fit issue.

Each engine's results come in the order of its parts, so a part record FIFO
per engine tells the merge which part a result belongs to. It keeps 4 bits per
part: the event parity (the top bit of the part address) and the split
identity, which is 7 for a whole candidate. The record of the engine's next
result is read into a register one cycle ahead, which is safe because a record
is pushed at least 15 cycles before its result arrives.

Every result is also written into a ring of its engine at the position of its
part record: order, sector, index, class, capped, layer mask and stub indices,
63 bits. Each ring is one pair of block RAMs (PDPW16KD, 36 bits wide), so the
eight rings take 16 block RAMs. A survivor names its winning part by engine
and position, and the issue reads the winner's result from its ring with one
cycle of latency. The ring that is not read clears its output through the
read reset, so the eight outputs are combined by OR. The merge never uses a
ring word in the cycle in which it is written, so the rings need no collision
logic.

The part record FIFOs, the rings and the survivor FIFOs step their positions
through a 5-bit XNOR shift sequence of 31 states instead of counting, which
avoids a carry chain per pointer. The group FIFOs use a 6-bit sequence of 63
states. The bounds below are given against these lengths.

========================= ========= =========================================
Store                     Positions Largest use
========================= ========= =========================================
part record FIFO          31        fewer than 20 parts in an engine or on
                                    their way back
result ring               31        28 results of an engine from the arrival
                                    of a winner to its issue
survivor FIFO per engine  31        22 survivors of one event and 6 of the next
group FIFO per parity     63        60 groups, one per candidate at most
========================= ========= =========================================

An engine returns at most 22 results per event, and at most 6 of the next
event arrive before cycle 204, so every survivor is issued or dropped before
its winner's ring word is reused.

Split candidates
~~~~~~~~~~~~~~~~

For every split candidate the merge keeps the best part so far: highest class,
and the lowest engine among equal classes. This is the class rule of the
specification taken in engine order, so the parts may arrive in any order.
Parts of one candidate that arrive in the same cycle are compared with each
other first. When the last-finishing part arrives, every part has arrived and
the winner is known.

The table keeps, for each split identity, whether it has a winner, the
winner's class and its engine. The winning engine is also kept per event
parity for the issue, which runs while the next event's parts arrive. The
winner's ring position and its stub indices on layers 0 and 3 are kept per
engine instead of per table entry. An engine has at most two split parts in an
event, its first and its last, and their split identities follow each other,
so each engine has two slots selected by the low bit of the split identity.
Each split result is written into its slot as it arrives, which needs no
select among the engines. The RTL asserts in simulation that two split parts
of one engine in one event never share a slot.

At most one part of a candidate wins in a cycle, so the winner's class and
engine are merged into the entry by AND-OR. An entry has a winner after a
cycle if it had one or if a part of its candidate arrives in it, which keeps
the class compares off the survivor flags. Split candidate *t* lies on engine
*t* and above, because every split before it closed an engine. Engine *e*
therefore looks up only the entries 0 to *e*, and the RTL asserts in
simulation that no split part arrives from a lower engine. The last-finishing
engine of each split candidate, which the walk gives, is kept one-hot for each
event parity, so a result is checked against it with a single bit.

Stub store
~~~~~~~~~~

The dispatcher keeps its own copy of the engines' banks (``dispatch_store.sv``).
Every stub write of a frame stage also goes to the store, without the layer
field, since the merge knows the layer of every read. A fit candidate needs up
to six stub reads, and the store gives two per cycle, so it holds two copies of
the four link banks. Each link bank is 512 words of 51 bits (4 tags of 128) in
two block RAMs. Copy 0 is read for layers 0 to 2 and copy 1 for layers 3 to 5.
Both copies get the same address in every link bank, and the survivor's link
selects the output.

A survivor whose last part arrives in cycle *a* can be due at the fit engines
in cycle *a* + 3, its ready cycle. The three cycles before it are exactly the
three read cycles, so the reads start in the cycle in which the result
arrives. The ring reads run one cycle ahead of the store reads that need
them:

========= ====================================================================
Cycle     Work
========= ====================================================================
*s* − 4   ring read at the queue head
*s* − 3   survivor taken, layers 0 and 3 read, ring read at the winner
*s* − 2   layers 1 and 4 read, the first two words held, ring read at the
          winner for the full result
*s* − 1   layers 2 and 5 read, the next two words and the result held
*s*       ``fit_valid`` and ``fit_cand`` from the held words and the last read
========= ====================================================================

Here *s* is the grid slot. The schedule needs a result three cycles before
its ready cycle, so the merge stops elaboration for any other ``D_ENGINE``.

The engines' banks are free from cycle 172, but the issue reads the store up
to cycle 203. A frame of the same tag that starts in between (a wrong frame
numbered four events ahead, for example) would replace the stubs that are
still to be read. The store therefore takes no write to the tag of an event
from its close until its summary in cycle 207. Correct frames never meet this
block, because the next frame of that tag belongs to the event four slots
later.

Fit issue
---------

When a candidate's last-finishing part arrives and its winner has a class
above 0, it is a survivor. In the same cycle an entry of 6 bits is written into
a FIFO of the final engine: the ring position of a whole candidate's result,
or the split identity of a split candidate, whose winner the table of its
parity holds. A group FIFO per event parity records which engines got a
survivor in that cycle. Survivors that arrive in the same cycle leave in
engine order, which is the candidate order.

Issues go out only on the event's grid, cycles 100, 104 and so on to 204.
Three cycles before each grid slot, the first survivor of the oldest group is
taken. A survivor that has arrived by then is ready at the slot, and one that
arrives later is not, so taking the head at every grid slot gives exactly the
first free grid slot at or after each survivor's ready cycle, in the order of
the specification. With no group waiting, a survivor that arrives in the take
cycle itself is taken from the merge directly, and the FIFOs are popped in the
cycle they are written. The issuing parity changes in cycle 96 of an event,
one cycle before its first take, and holds past its last take, so it is right
both in a take cycle and in the cycle before it.

The stub indices of the first read, and the ring words of the later reads,
come from one of three places, because the ring answers one cycle after it is
read and a winner that arrives in the take cycle is not in its ring yet:

=============================== ===================================== =========================================
Survivor at the take            Stub indices of layers 0 and 3        Fields for the second read
=============================== ===================================== =========================================
waiting since before the last   ring, read in the cycle before the    ring, read in the take cycle
cycle                           take at the queue head
arrived in the last cycle       register of that cycle's arrivals if  ring, read in the take cycle
                                its winner arrived then, else ring
                                read then at the earlier winner
arrives in the take cycle       arriving winner, or the split slot of register of the arriving winner, else
                                an earlier winner                     ring read at the earlier winner
=============================== ===================================== =========================================

In every case the full result is read from the ring in the cycle after the
take, at the winner's position, and held with the truncated flag until the
issue. The fit engine of grid slot *k* is ``(27 v + k) mod 4``, formed as
``3 v + k`` modulo 4 from the two low bits of the event number *v* that the
merge keeps at the close.

In the issue cycle ``fit_valid`` is high for the slot's fit engine with
``fit_cand``. ``fit_cand.stub[k]`` is the stub read for layer *k* with its
layer field set to *k* where the mask has layer *k*, and 0 elsewhere. The last
take of an event is in cycle 201. In cycle 203 the FIFOs drop the survivors
left, so that the queue head has settled by cycle 96 of the next event, and in
cycle 204 the survivors left are counted as not fitted.

``info_valid`` is high in cycle 208 of every accepted event, with the event's
slot tag and number, the empty sectors, whether a candidate was truncated or
capped, and the survivors not fitted (at most 60).

Counters
--------

``count_add[i]`` gives the number of events of kind *i* in each cycle. The
events of each kind are queued in a pending count of 10 bits and given out one
per cycle, except the dropped stubs (bit 0), which leave up to three per cycle.

===== ====================================================================
Bit   Event
===== ====================================================================
0     stub dropped by the caps, in the sectors of an accepted event
1     candidate capped, in the sectors of an accepted event
2     candidate truncated with part of its work done
3     candidate with work that got no part because of the cut
4     survivor not fitted
5     frame that ends with an event number other than expected, while
      ``slot_run`` is high
6     sector empty at an accepted close because its link is not locked
7     sector empty at an accepted close because its frame is missing,
      incomplete or numbered for another event
8     sector empty at an accepted close because its frame is bad
9     event accepted
10    close with ``slot_run`` low
11    survivor
12    track issued to a fit engine
13    part delivered to a scan engine
14    candidate with fewer than five layers in an accepted event
15    schedule fault: late part, result without a part record, full
      survivor FIFO, walk or emitter still busy or not started at the next
      close
===== ====================================================================

The expected event number of a frame end is ``slot_event`` before
``slot_pos`` 24 and ``slot_event + 1`` from then on. Bits 0 and 1 are added at
the close of the event. A frame of 70 stubs on one layer keeps 4 and drops 66,
so four links drop up to 264 stubs in one event. Three per cycle give them out
in 88 cycles, before the next close, so the pending count never exceeds 264.
Every other kind has fewer than 108 events in a slot, and one per cycle keeps
up with it. The counter bank keeps a 9-bit pending count for counter 32, which
can gain 264 between two visits.

Reset
-----

``rst`` clears the frame status of every tag, the held tag, the seed filter
queues, the walk, the emitter, the merge FIFOs and the event state. ``z0_max``
keeps its value. The directory and the stub store keep their
contents, but nothing reads them before new frames arrive. A header in the
first cycle after the reset opens a frame. No event is accepted before a
close that finds complete frames received after the reset.

Resources
---------

The dispatcher is far above the planned 2,600 LUTs and 12 block RAMs. Out of
context it takes 26,871 LUT sites, 9,769 flip-flops, 43 block RAMs and 52
multipliers and reaches 49 to 50 MHz against 120 (``runs/area-map.md``). The
four seed filters take about 11,900 LUT sites (2,970 each,
``runs/ooc-dispatch-filter-area.md``), the walk and the emitter 5,961
(``runs/ooc-dispatch-walk.md``) and the merge 4,037
(``runs/ooc-dispatch-merge-bram.md``). The worst path runs from the walk's copy
of the directory through the split step into the walk's charge registers
(19.9 ns), and the merge's own worst path is 17.1 ns.

=================== ===============================================
Block RAM           Use
=================== ===============================================
8                   candidate directory, two copies of 4 links
3                   fit table
16                  stub store, two copies of 4 links of 512 x 51
16                  result rings, two per engine
=================== ===============================================

The seed masks (4 links of 64 x 48 bits), the filters' stub stores and queues,
the part record FIFOs and the survivor FIFOs are in distributed memory.
