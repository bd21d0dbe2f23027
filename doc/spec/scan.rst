Scan Engine
===========

The image has eight scan engines (``scan_engine``). Each engine takes the
parts that the dispatcher assigns to it, reads the stubs of each part from its
own copy of the stub memory, runs the part's passing seeds with one window
test per cycle and returns the best track candidate of the part. The result
names each stub of the candidate by its index in the bank buffer instead of
carrying the stub itself. The seed list, the test order, the window test, the
keep-best rule and the class rule are those of the specification (seeds and
tests, window test, keep-best and class, work assignment). This section
describes how the engine works, when you must deliver a part and when its
result appears.

Ports
-----

================ ====== ============ ==========================================
Port             Dir    Type         Use
================ ====== ============ ==========================================
``clk``          in     1            processing clock, 90 MHz
``rst``          in     1            synchronous reset, active high
``mem_we``       in     4            stub memory write, one per link bank
``mem_addr``     in     4 x 9        ``{slot_tag, stub index}``
``mem_data``     in     4 x gstub_t  stub to write
``win_wr``       in     table_wr_t   window table write
``part_valid``   in     1            a part is offered
``part``         in     part_t       the part
``part_ready``   out    1            the part FIFO has space
``start``        in     1            pulse in processing cycle 55 of the event
``result_valid`` out    1            one cycle per part
``result``       out    scan_res_t   the part's best track candidate
``result_last``  out    1            copy of ``part.last_part``
================ ====== ============ ==========================================

Schedule
--------

Processing cycles below count from the slot reference *E(s)* of the event.
The engine charges its parts back to back from cycle 56. A part whose charge
starts at *start* (the engine's charge before it) and ends at *end* has its
``n_inner`` load cycles at 56 + *start* onward, then one cycle per test of its
passing seeds, and its last test is charged in cycle 55 + *end*. Seeds whose
``seed_mask`` bit is clear take no cycle.

The result of the part is valid for one cycle at::

    cycle = 55 + end + D_ENGINE = 65 + end        (D_ENGINE = 10)

This leaves 3 cycles to the merge deadline ``56 + end + D_SCAN``.

A part must be accepted (``part_valid`` and ``part_ready`` high) no later than
cycle 55 + *start*, the cycle before its first load cycle. The first part of
an event must therefore be accepted by cycle 55, the cycle of ``start``.
Parts can be offered any time after their stubs are written, in the engine's
issue order. An engine that has accepted no part of the event by the cycle of
``start`` has no work in that event, and you still pulse ``start`` for it. The
last part of the engine in an event must have ``event_end`` set, because the
engine then waits for the next ``start``.

``part_ready`` is high while the 16-entry part FIFO has space and the engine
is not in reset, so up to 16 parts can wait ahead of the part being run.

The sequencer runs the charged schedule itself. It takes the next part in the
cycle before the part's first load cycle, from the FIFO or, when the FIFO is
empty, straight from the port. Every accepted part is written into the FIFO,
also one that is taken straight from the port. Only the fields of the first
load (``slot_tag``, ``link``, ``base_inner``, ``n_inner``) are taken with the
part, and the other fields are read from the FIFO in the next cycle. Every
cycle in which the sequencer reads the stub bank is a charged cycle of the
part whose stub it reads.

Stub reads
~~~~~~~~~~

The engine reads its stub bank through one read port, only in these cycles:

* load cycle *k* of a part reads inner stub *k* at ``{slot_tag, base_inner + k}``,
* a test of outer stub *m* reads it at ``{slot_tag, 127 - outer_base - m}``
  in the test's own charged cycle.

The bank is the one of ``part.link``. A test of a layer 2 stub reads the local
seed store instead, and the bank read port is idle in its cycle. The outer
stubs of a part are therefore read once per seed, and no stub is read ahead
of its charged cycle.

===================================== =========================================
Cycle                                 Step
===================================== =========================================
55 + *start*                          part taken, first inner address registered
*t*                                   bank read in a charged cycle *t*
*t* + 1                               bank outputs combined into the stub register
*t* + 2                               inner stub counted, seed located, stub
                                      register copied
*t* + 3                               inner stub written to the seed store at the
                                      end of the cycle, stage S of the test
                                      charged in *t*
*t* + 4                               stage 1 of the test charged in *t*
===================================== =========================================

Let *T1* = 56 + *start* + ``n_inner`` be the first test cycle of a part. The
seed of a test is located from the part's layer counts (see `Seed order`_),
so the first test needs every inner stub counted. The last inner stub is read
in *T1* - 1, reaches the stub register in *T1* + 1 and is counted at the end of
that cycle. The counts are complete in *T1* + 2, where the first test is
located. The same stub is written to the seed store at the end of *T1* + 2,
and stage S of the first test reads its first seed stub in *T1* + 3. The
outer stub that the first test reads in *T1* is copied in *T1* + 2 and joins
the test in stage S. The depth from a bank read to the locate step is 2,
which is the least that gives the first test of every part complete counts,
and the depth to stage 1 is 4.

The sequencer itself needs the first seed's test count only to find the end
of that seed. The count is registered at the end of *T1* + 2. Every seed
before the last of a part has at least three tests, because its candidate
covers five layers: seeds of type 12 and 02 exist only with all three outer
layers, and a part with two outer stubs has stubs on all three inner layers,
so its type 01 seeds have ``n_outer`` + *c* >= 3 tests. The end of the first
seed is found in the cycle after its last test, which is *T1* + 3 at the
earliest.

Test pipeline
~~~~~~~~~~~~~

The sequencer issues one test per cycle on the charged schedule. A test is
carried four cycles to stage 1 and then passes six register stages.

===== =========================================================================
Stage Work
===== =========================================================================
0     sequencer: bank read, seed number, test index, flags (cycle *t*)
L     seed located from the layer counts, stub register copied (cycle *t* + 2)
S     seed store read for the first seed stub at a seed's first test, or for
      the tested stub at a layer 2 test (cycle *t* + 3)
1     seed store read for the second seed stub at a seed's first test,
      differences ``dr31``, ``dp13`` and ``dz13``, and at a first test
      ``dr12``, ``dp12`` and ``dz12``
2     the four residual products, window table read, ``|dr12|``
3     ``s_rphi`` and ``s_rz``, the products ``w_rphi * |dr12|`` and
      ``w_rz * |dr12|``
4     room left in both windows, ``|s_rphi|``, layer decode
5     keep-best compare-select for the tested layer
6     seed class, the part's stored track candidate, result
===== =========================================================================

Stage 6 writes the stored track candidate at the end of *t* + 9 for the
part's last test *t*, and the result valid flag is registered with it, so
the result appears in *t* + 10 and ``D_ENGINE`` = 4 + 6 = 10. The next part
has at least two load cycles, so its first seed writes the stored candidate
at the end of *t* + 12 at the earliest.

A seed's first stub is held from its first test, and its differences
``dr12``, ``dp12`` and ``dz12`` and the second stub's index are kept from
that test for the rest of the seed. The seed store therefore needs one read
port. Stage S uses it at a first test and at a layer 2 test, and stage 1 only
at a first test. The test in stage S is then the second test of the same
seed, which is an outer test because every part has at least two outer
stubs, so the two stages never read in the same cycle. A seed with a single
test is the last of its part, and the next part's loads follow it.

Every stub enters the pipeline with its index, which is the bank address it
was read from without the slot tag. After stage 1 a test carries only the
three indices and the tested stub's layer and module type, which select the
window and the kept layer. The bend of a stub is never used.

The six products use one MULT18X18D each and run every cycle. All operands
fit 18 bits signed, as the specification's table of products shows. The
beam-spot filter is applied by the dispatcher and reaches the engine only as
``seed_mask``.

Stub memory
-----------

Each engine holds its own copy of the stub memory, which the dispatcher
writes through the broadcast ports. It has one bank per link, and each bank
has 512 words of ``gstub_t`` (54 bits) at address ``{slot_tag, index}``, so
the slot tag selects one of four 128-word buffers. A bank is two block RAMs
of 512 x 36 bits, and the engine uses 8 block RAMs in all.

All four banks read the same address with the same read enable. The output
registers of the three other banks are cleared in the same cycle, so the stub
register takes the OR of the four outputs. The read has no bypass and no
collision logic for a write to the same address, because the dispatcher never
writes the buffer that the engine is reading. The bank memories carry the
``no_rw_check`` attribute, so synthesis adds no such logic either.

Local stores
~~~~~~~~~~~~

The inner stub loads fill the seed store in distributed RAM. A part's loads
write it only after the last read of the part before. That part's last test
*t* reads the store in *t* + 4 at the latest, and the first load of the next
part, read from the bank in *t* + 1, is written at the end of *t* + 4. The
store therefore needs no bank per part.

============== ======= ============================ =============================
Store          Entries Address                      Content
============== ======= ============================ =============================
seed store     12      ``{layer, position}``        module type, index, r, φ, z
                                                    (53 bits)
best magnitude 4       ``layer[1:0]``               ``|s_rphi|`` of the kept stub
                                                    (30 bits)
part FIFO      16      write and read pointers      load fields (15 bits) and the
                                                    other fields (86 bits)
============== ======= ============================ =============================

The position is the stub's place among the part's stubs on its layer, in load
order. The FIFO keeps the fields that the engine uses. It stores the last seed
of the range and whether the range has one seed instead of ``first_seed`` and
``num_seeds``, because the first seed is the lowest mask bit, and it drops
``outer_seeds``.

A seed of type 01 is tested against the outer stubs and then the layer 2
stubs, and a seed of type 12 or 02 against the outer stubs only, which is the
specification's test order.

Window table
~~~~~~~~~~~~

The window table has 32 words of ``window_t`` in distributed RAM at
``{mtype, seed type, layer - 2}``. A write at word offset
``{mtype, seed type, layer}`` is stored if the offset is below 64 and the
layer is 2 to 5, and ignored otherwise. A write is stored whether ``rst`` is
asserted or not. The table is read with the tested stub's ``mtype`` and layer.
It keeps its contents through a reset.

Seed order
----------

While the inner stubs of a part are loaded, the engine counts them per layer
(*a*, *b*, *c*) and keeps the running sums ``ab`` and ``ab + bc``. A seed
number *s* of the full seed list is located as follows.

==================== ========= ============================================
Seed number          Type      Outer loop, inner loop
==================== ========= ============================================
below ``ab``         01        ``s / b``, ``s % b``
below ``ab + bc``    12        ``(s - ab) / c``, ``(s - ab) % c``
otherwise            02        ``(s - ab - bc) / c``, ``(s - ab - bc) % c``
==================== ========= ============================================

The sequencer handles seed numbers only, and every test is located in stage
L. The range of a part starts on its lowest ``seed_mask`` bit, so clearing the
lowest bit steps to the next passing seed. The mask is read from the FIFO in
the cycle after the part is taken. In the last load cycle its lowest bit
becomes the first seed and is cleared, and the number of the following
passing seed and whether it is the last of the range are registered from the
remaining mask. A seed switch clears the next bit. Both values settle within
two cycles, and a seed before the last has at least three tests, so the next
seed is always ready at a switch, however many failing seeds lie between.

A seed of type 01 gets *c* + ``n_outer`` tests and a seed of type 12 or 02
gets ``n_outer``. The last seed of the range gets ``last_tests`` tests,
whether it is complete or cut. The end of a seed before the last is found in
the cycle after its last test. That cycle is either the next seed's first
test or the seed's first layer 2 test. The bank address register holds outer
stub 0 for both, and the read is enabled only for the first, so the address
needs no look-ahead. The end of the part is found in its last test cycle, because it
depends only on ``last_tests``.

Keep-best and class
-------------------

The window test is exact in the widths of the specification. No window
limit reaches 2^30, so a sum that does not fit 31 bits signed fails both
windows. For a sum that fits, stage 4 forms the room ``limit - |s|`` on one
carry chain, which subtracts ``s`` when it is positive and adds it when it is
negative:

* the r-phi window passes when ``w_rphi * |dr12| - |s_rphi| >= 0``,
* the r-z window passes when the same holds for ``s_rz`` and ``w_rz``,
* a tested layer keeps ``|s_rphi|`` of its best stub in 30 bits, and a
  passing stub replaces it when ``|s_rphi| - best < 0``, which makes the
  earlier stub win a tie.

The first test of a seed clears every tested layer. Each test updates only
its own layer, so one compare serves all four, and the best magnitudes sit in
a small RAM that stage 5 reads at the tested layer. A write is seen by a test
of the same layer in the next cycle. The compare-select at stage 5 is the
only loop in the engine.

At the seed's last test, stage 6 builds the seed's layer mask from the two
seed layers and the tested layers with a kept stub and derives the class. The
first seed of a part always writes the stored track candidate, and a later
seed replaces it only with a strictly higher class.

The add-or-subtract chains (``scan_add_sub``) are built from CCU2C cells
with the sign on the C input of every cell, so no LUT inverts the operand. In
simulation the module is its behavioural form.

Result
------

=============== ============================================================
Field           Value
=============== ============================================================
``slot_tag``    ``part.slot_tag``
``order``       ``part.order``
``sector``      ``part.link``
``index``       ``part.index``
``cls``         class of the stored track candidate, 0 if none
``truncated``   ``part.truncated``
``capped``      ``part.capped``
``mask``        layers of the stored track candidate, 0 if ``cls`` is 0
``stub_index``  index of the candidate's stub on layer *l* in element *l*, 0
                where ``mask[l]`` is 0
=============== ============================================================

The stub on layer *l* is the word at ``{slot_tag, stub_index[l]}`` in the bank
of ``sector``. An inner stub loaded in load cycle *k* has index
``base_inner + k``, and outer stub *m* has index ``127 - outer_base - m``, as
in `Stub reads`_. A part whose seeds reach no class gives a result with
``cls``, ``mask`` and every index zero, so every part gives exactly one
result.

Reset
-----

``rst`` empties the part FIFO, stops the sequencer and clears every valid bit
in the pipeline, so the engine is idle after it and gives no result for work
that was in flight. While ``rst`` is asserted, ``part_ready`` is low, the
bank is not read, and stub memory writes are ignored. Window writes still take
effect, because the register block has already acknowledged them. The stub
memory, the local stores and the window table keep their contents. A part can
be accepted in the first cycle after the reset ends.

Simulation checks
-----------------

In simulation (``SYNTHESIS`` not defined) the engine stops with an error in
these cases, each of which breaks the schedule above:

* an accepted part with fewer than 2 inner or 2 outer stubs, no seed, no
  test on its last seed, a range whose first or last seed has no mask bit, or
  a mask bit below the range,
* no part accepted by the cycle before the charged cycles of the next part
  that the engine needs (``event_end`` clear on the part before it),
* a seed before the last of a part with fewer than three tests,
* ``start`` while the previous event is still issuing,
* stage S and stage 1 reading the seed store in one cycle.

Resources
---------

The figures are from the out-of-context run in ``runs/ooc-scan-area.md``,
which meets 120 MHz on all three seeds.

=============================================== ============
Resource                                        Per engine
=============================================== ============
LUT4 for logic                                  631
CCU2C                                           216
TRELLIS_DPR16X4                                 64
TRELLIS_COMB after packing                      1,557
Flip-flops                                      1,302
Block RAM (DP16KD)                              8
MULT18X18D                                      6
=============================================== ============

The 64 distributed RAM cells of 16 x 4 bits hold the part FIFO (4 for the
load fields and 22 for the others), the seed store (14), the window table
(16) and the best magnitudes (8). The stored track candidate holds six 7-bit
indices, so it needs no read port of its own, and the test pipeline carries
no stub beyond stage 1.

Verification
------------

The unit testbench (``tb/unit/scan/``) drives one engine with vectors that
``gen_vectors.py`` writes from the bit-exact model (the event builder and bank
layout, ``make_seeds`` with the beam-spot filter, the work assignment and
``scan_part``). It checks every field of every result, each stub index
included, and the exact result cycle, that every part is accepted by its
deadline and never during a reset, and that no control output is unknown after
the reset. It also compares every
cycle's bank read (enable, link and address) with the charged schedule that
the generator derives from the model's bank layout and test lists, so a read
that is missing, misplaced by one cycle or not charged fails the case. The
expected stub indices come from the model's bank layout, and the generator
stops if the word that a case writes at ``{slot_tag, index}`` is not the kept
stub. The testbench runs the behavioural form of ``scan_add_sub``. The carry
cells of its synthesized form were checked against the yosys CCU2C model, as
``runs/ooc-scan-area.md`` describes. Run the testbench with::

    tb/unit/scan/run.sh
    tb/unit/scan/run.sh late split

The script prints one line per case and ends with ``N passed, N failed``. Set
``SCAN_SIM=icarus`` to run the four-state simulator instead of Verilator.
``tb/unit/scan/plant.sh`` applies a fixed list of faults to copies of the RTL
and fails unless the tests catch every one.

============================= =================================================
Case                          Content
============================= =================================================
``random``                    40 generated events of 5 to 24 stub candidates,
                              the busiest engine's parts, offered at random
                              times
``late``                      as ``random``, every part offered in its last
                              allowed cycle
``early``                     as ``random``, every part offered right after
                              the close
``heavy_last``                full events, the last engine's parts with the
                              cut seeds
``round_robin``               the parts of each engine in turn, including
                              empty events
``mask``                      random filter decisions with long runs of
                              failing seeds, every part offered in its last
                              allowed cycle
``alternation_*``             5-stub and 24-stub candidates in alternation,
                              late and early
``small_then_large``          a (1,1,1)+2 part followed by a (2,2,2)+5 part,
                              each offered in its last allowed cycle
``large_at_deadline``         a (2,2,2)+5 part offered in cycle 55, complete or
                              with a cut last seed
``dense_alternation_*``       (1,1,1)+2 parts and (2,2,2)+5 parts split by
                              seed type in alternation over exactly 104
                              cycles, every seed passing, late and early
``split``                     one candidate split at every passing seed, so
                              every seed type starts a part
``cut``                       cut last seeds of every length
``reset``                     a reset in the middle of a scan, with stub
                              writes, a window write and a part offered during
                              it, the part taken in the first cycle after and
                              the new window used by the later events
``late_part``                 a part accepted one cycle late, which the
                              engine's own check must report
============================= =================================================

The generated candidates follow one track through the barrel layers with
stubs of other particles in its road, so some tests and some seeds pass and
others fail, and 15% of those stubs duplicate a true stub with another bend,
which gives exact ties in ``|s_rphi|``. Consecutive events overlap in every
case, because the next event's parts are loaded while the previous event
drains, and the stub writes of the next event go to another buffer while the
engine reads.
