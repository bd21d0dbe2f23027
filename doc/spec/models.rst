Reference Models and Vectors
============================

The Python package ``models/ff/`` holds the event generator, a floating-point
model of the algorithm and a bit-exact model of the image. The bit-exact model
writes the vector files that the testbenches read, and the two models together
give the efficiency and load figures. Everything runs on Python 3.11 with
numpy, and the unit tests need pytest.

Package
-------

================================ ===============================================
Module                           Content
================================ ===============================================
``formats.py``                   pack and unpack of every record, CRC-16, link
                                 and output frames, table register writes
``detector.py``                  barrel geometry, module planes per sector
``generator.py``                 tracks, stubs, candidates and events
``directed.py``                  directed events for the test cases
``tables.py``                    host tables and the window calibration
``floatmodel.py``                algorithm in real arithmetic, no limits
``bitexact/convert.py``          CORDIC conversion (:doc:`conversion`)
``bitexact/event.py``            event building, caps, candidate order
``bitexact/scan.py``             seeds, window test, keep-best, class, merge
``bitexact/assign.py``           work assignment, ready times, fit issue
``bitexact/fit.py``              track fit and fit tables (:doc:`fit`)
``bitexact/score.py``            tree scorer and default forest (:doc:`scoring`)
``bitexact/output.py``           track allocation and output frames
``bitexact/model.py``            one event through every unit
``vectors.py``                   vector files of one case
``efficiency.py``                efficiency and load run
================================ ===============================================

A unit testbench can call the units directly. The main entry points are
listed below, all under ``models.ff.bitexact``. The records of ``formats.py``
(``LinkStub``, ``GStub``, ``Geom``, ``Part``, ``TCandWord``, ``Track``) pack
to the bit order of ``ff_pkg``.

=============================================== ===============================================
Call                                            Result
=============================================== ===============================================
``convert.convert(link_stub, geom)``            global stub
``event.build_event(sectors)``                  candidates in event order, capped, with
                                                ``base_inner``, ``n_inner``, ``outer_base``
                                                and ``n_outer``
``event.bank_image(candidates, slot_tag)``      ``{link: {address: gstub}}``, the engine stub
                                                memory of each frame
``scan.seed_filter(stub1, stub2, z0_max)``      beam-spot decision of one seed
``scan.make_seeds(stubs, z0_max)``              seeds in issue order, each with its tests and
                                                ``passed``
``scan.scan_part(stubs, seeds, first, ...)``    stored track candidate of a part or None, with
                                                the further arguments ``count``, ``windows``,
                                                ``last_tests`` and ``mask``
``scan.scan_candidate(stubs, seeds, windows)``  unsplit result over every passing seed
``assign.assign(candidates)``                   work parts in issue order
``assign.part_record(part, candidate, tag)``    the part as a ``Part`` record
``assign.fit_issue(survivors)``                 fit issue cycles
``fit.fit(stubs, tables, cls)``                 fit result of a track candidate
``fit.fit_slots(slots, mask, tables, cls)``     fit result of any six slots and mask
``score.grade_sum(features, forest)``           grade sum
``output.allocate(tracks)``                     tracks per output link, dropped tracks
``model.process_event(number, sectors, ...)``   every unit's result of one event, with the
                                                further argument ``tables``
=============================================== ===============================================

Generated events
----------------

Each sector of the board sees a 20° slice of a barrel of six layers at radii
23.0, 35.7, 50.8, 68.8, 88.8 and 108.0 cm in a 3.8 T field. A layer is a ring
of flat modules, 10 cm wide and 20 cm long, alternately 0.4 cm inside and
outside the layer radius so that neighbours overlap. Twelve modules cover
z from -120 to 120 cm. The geometry table of a sector lists every module that
reaches within 0.1 rad of the sector, which gives 324 to 360 modules per
link. The three inner layers are PS modules (100 µm pitch, 1.5 mm pixels) and
the three outer layers 2S modules (90 µm pitch, 5 cm strips). The table
entries are the geometry, so the generator places every stub on the quantized
module plane.

A track has a pT from 3 to 100 GeV with a falling spectrum (pT^-2.5), pseudorapidity
within ±0.9, z0 with a 5 cm spread and φ at r = 64 cm uniform in the sector. The
generator intersects the helix with the module planes, adds multiple
scattering (Highland formula, 2% of a radiation length per PS layer, 1.2% per
2S layer, 0.4% for the beam pipe), loses 1% of the stubs, and quantizes
``local_x`` to half strips and ``local_z`` to the pixel or strip centre. The
bend is the sensor offset of the track in half strips with a 0.7 half-strip
spread, so it follows ``bend = -2 r d rinv / p`` of :doc:`fit`.

Candidates are formed as a track finder delivers them. Each sector has
Poisson(3.1) tracks, each track gives one candidate and, in 30% of the cases, a
duplicate that lacks one of its stubs. Poisson(0.75) fake candidates per
sector are built from stubs in a random road. Every candidate gets extra road
stubs, stubs of other particles within ±8 mrad of its road at any z, with
three populations: 55% of the candidates draw Poisson(0.5), 35% Poisson(2.0)
and 10% four plus a geometric number of mean 5.5. Road stubs fall on a layer
with a probability proportional to 1/r, because the stub density per road
falls with radius, so 72% of them land on inner layers. Together with the
fake candidates, 62% of the stubs without a track are on inner layers. A candidate needs
five layers to be sent, stubs are sent in layer order and in random order
within a layer, and the candidate order within a sector is random. Frames
that would exceed 15 candidates or 70 stubs lose their last candidates.

This gives 18.1 candidates and 145.9 stubs per event (10,000 events). Of the
candidates, 89% have 5 to 10 stubs and 1.1% have 20 or more, up to 44. The truth (the generated
track of each stub, or none) stays in ``Candidate.truth`` and never reaches
the link words.

Window table
~~~~~~~~~~~~

The windows come from 4,000 clean generated tracks (fixed seed). For each
seed type and tested layer the window is the 99.5% quantile of
``|s| / |dr12|`` over the true stubs, times 1.25, rounded up. Both module
types get the same values. ``tables.calibrate_windows()`` recomputes them.

The beam-spot filter limit ``z0_max`` is 1280 (20 cm), written at ``0x02040``
with the windows. ``tables.txt`` always contains that write, because the
reset value ``16'hFFFF`` turns the filter off.

Floating-point model
--------------------

The float model runs every candidate without caps, budget, fit window or
output capacity. It converts with ``sqrt`` and ``atan`` from the table
values, keeps the seeds whose r-z line passes within ``z0_max`` (20 cm) of
the origin, ``|z1 - r1 (z2 - z1) / (r2 - r1)| <= z0_max``, applies the window
test with the same windows in radians and centimetres, keeps the best stub per layer by the r-phi residual and applies
the class rule. Its fit is a weighted least-squares line in r-phi and (over
the inner layers) r-z with the resolutions of the default fit tables, removes
the stub with the largest pull under the same two-inner-layer rule, and refits.

Bit-exact model
---------------

The bit-exact model follows the specification and the section files of the
conversion, fit and scoring units step by step in integers. Where those
documents leave a choice, the model takes the readings below. The RTL must
follow the same readings or the documents must be changed.

* In the work assignment, "cut the rest" ends the assignment. Every later
  candidate with five layers and a passing seed gets no part and is counted
  as truncated. A candidate whose seeds all fail the filter is never
  truncated, before or after the cut.
* ``part_t.truncated`` is set only on the part whose last seed is cut.
  ``tcand_t.truncated`` and the track flag come from the candidate, which is
  truncated when any of its seeds or tests was not issued.
* ``part_t.seed_mask`` bit *s* is seed *s* of the candidate's full seed list.
  A part's range starts on its first passing seed and ends on its last, so
  both end bits are set. ``last_tests`` is the test count of the last seed,
  also when that seed is complete.
* ``base_inner`` and ``outer_base`` count the kept inner and outer stubs of
  the earlier candidates of the same frame, including candidates with fewer
  than five layers, because every kept stub of a frame is stored.
* Word 2 of an output frame counts the graded tracks of the whole event, both
  links and the dropped tracks together, as the track sorter does.
* ``z0_max`` = ``16'hFFFF`` turns the filter off, so every seed passes
  without the arithmetic. Any other value, ``16'hFFFE`` too, is compared as
  written. The float model turns its filter off for the same value.
* The refit uses the first fit's exponents ``ew_phi`` and ``ew_z`` even when
  the removal lowers the weight sum, as the fit section says.
* A fit result of the model (``fit.fit``) takes the stubs of the present
  layers, and the absent slots are zero as in the scan result.
  ``fit.fit_slots`` takes any six slots and mask, as the fit engine does.
* The event number of slot *s* in a case is ``(event_offset + s) mod 256``.

Vector files
------------

Write the vectors of one case with::

    python3 -m models.ff.vectors --case tests/cases/NAME.json --out DIR

================== ==============================================================
File               Content
================== ==============================================================
``tables.txt``     one register write per line, ``AAAAA DDDDDDDD`` in hex: the
                   geometry of the four links, all 64 window entries, the fit
                   tables and the default forest
``linkK.hex``      input link *K*, 144 lines of 6 hex digits per slot, slot 0
                   first, word 0 the header and word 143 the trailer
``outJ.hex``       expected output frame of link *J* for the event of each slot,
                   144 lines of 3 hex digits per slot
``outJ_alt.hex``   the alternative frame of an ``either`` slot, and a copy of
                   ``outJ.hex`` in every other slot
``expect.txt``     ``slot event mode`` per slot, mode ``exact``, ``either``,
                   ``nodata_or_exact``, ``nodata`` or ``skip``
``counters.txt``   ``name value`` per counter total that is exact
``scenario.txt``   the case's scenario lines after one comment line
other ``.txt``     table files that ``load`` actions of the scenario name
``trace.jsonl``    one JSON line per slot with the parts (engine, order, first
                   seed, seed count, seed mask, last tests, cut, start, end), the
                   engine charges, the bank fields, seed counts, class, ready and
                   issue cycle of every candidate and the graded tracks, for
                   finding the unit behind a mismatch
================== ==============================================================

Every slot has a frame on every link, also where the scenario stops a clock
or keeps a link off. A slot in ``skip`` or ``nodata`` mode has a nodata frame
in ``outJ.hex``.

Case files
~~~~~~~~~~

A case file is JSON with these keys:

====================== =========================================================
Key                    Meaning
====================== =========================================================
``description``        one line, copied into ``scenario.txt``
``seed``               generator seed, slot *s* uses the stream ``[seed, s]``
``slots``              number of slots
``event_offset``       event number of slot 0 (default 0)
``events``             list of ``{"slot": s}`` or ``{"slots": [first, last]}``
                       entries with a ``kind``, other slots are ``average``
``scenario``           scenario lines as :doc:`../verification` defines them
``relock_slots``       slots after a clock returns that may still show the
                       sector empty (default 84, which is 100 µs)
``reset_settle_slots`` slots after a processing reset that may still be nodata
                       (default 2)
``reset_relock_slots`` slots after the settle window in which the links may
                       still be relocking (default 16)
``table_files``        table files to write, ``{"NAME": {"kind": "windows",
                       "scale": F}}`` scales every window by F, and
                       ``{"kind": "tree", "tree": T, "feature": F,
                       "threshold": X, "leaf": V}`` sets every node of tree T
                       to one test and every leaf to V
``lock_counts``        true to fix the lock-lost and locked counts of every
                       link in a case with resets (default false)
``loop``               the events of the SRAM playback loop, each an event
                       entry with a ``kind``, numbered from ``0xC0`` and
                       written to ``sram.hex`` in the SRAM layout
====================== =========================================================

================ ===============================================================
Kind             Event
================ ===============================================================
``average``      a generated event
``empty``        no candidates
``alternation``  5-stub and 24-stub candidates alternating in event order
``heavy``        fourteen candidates that charge exactly 104 cycles on every
                 engine, with a seed cut on engine 7 and one candidate cut whole
``split``        two 57-cycle candidates in sector 0 around a 13-cycle one, so
                 the last is split over engines 0 and 1
``review``       nine (1,1,1)+2 and nine (2,2,2)+5 candidates (144 stubs, 639
                 tests, 81 inner loads)
``imbalance``    ten clean tracks in sectors 0 and 1 each, three and two in
                 sectors 2 and 3 (pT 20 GeV)
``counts``       ``"sectors"``: per sector a list of per-layer stub counts, one
                 stub of each layer from a generated track
``stubs``        ``"sectors"``: per sector a list of candidates, each a list of
                 ``[layer, module, local_x, local_z, bend]``
``layer0_flood`` one 70-stub candidate on layer 0 in every sector, which keeps
                 4 stubs and drops 66
``random``       ``"candidates"`` and ``"stubs"`` ranges: per sector a random
                 number of candidates of one or two stubs per inner layer,
                 filled up to a random stub total on the outer layers
================ ===============================================================

In the directed kinds other than ``stubs``, the extra stubs of an inner layer
sit on the module of the track's own stub, at its ``local_z`` and within the
road in ``local_x``, and the track is drawn again until every seed of the
candidate passes the beam-spot filter. The candidates therefore cost their
full scan work, which the load cases need. Extra outer stubs are road stubs.

Expected modes
~~~~~~~~~~~~~~

Slots before the first ``start`` are ``skip``. Slots from a ``start`` on are
``exact`` and from a ``stop`` on ``nodata``, until the next ``start``. Table
writes (``load``, ``write ... ok`` and the table write of ``write_reset``)
apply to the events from the next ``start`` on. A ``crc_error`` empties its
sector in that slot, and so does a ``wrong_event``, whose frame carries
another event number. A
``clock_stop`` empties the sector in every slot from the stop to the slot in
which the clock returns, and the next ``relock_slots`` slots are ``either``,
with the alternative frame computed with the sector empty.

A ``reset proc`` also resets the processing side of every input link (see
:doc:`../clocks_and_resets`), so every link that is not off must relock after
it. The modes follow from that:

* From six slots before the reset, every slot whose event reference *E(s)*
  lies before the first slot boundary after the reset's end is
  ``nodata_or_exact``. Its event was either complete before the reset or
  lost.
* The later slots up to ``reset_settle_slots`` after the reset's end are
  ``nodata_or_exact``, with the expected frame computed with every sector
  empty. Such an event is either not accepted, because the processing copy of
  the slot timer is not yet aligned, or accepted while no link is locked.
* The next ``reset_relock_slots`` slots are ``either``, with the alternative
  frame computed with every sector empty.

The rule assumes that all links lock again in the same slot, which holds
when they share one timing, as in ``proc_reset``. Links with different skews
can lock in different slots, and a frame with only some sectors empty
matches neither file.

A reset of input link *K* (``rxK``) empties sector *K* from the first close
after the reset starts to the slot of the release, and the next
``reset_relock_slots`` slots are ``either`` with sector *K* empty. The model
refuses such a reset within 16 cycles of a close, where the first event it
empties is not known, and a reset of any other domain, because it cannot
predict the frames around it. A ``write_reset`` is modelled only before the
first ``start``.

In a case with a ``play_loop``, ``models/ff/playback.py`` follows the
``sram_mode`` writes, the playback requests and the deliveries of
:doc:`../interface` (Playback) and decides for every slot which sectors are
played, which are live and which are missing. A frame cut by a switch takes
no part. Where the documented timing leaves a choice, the slot is ``either``
with both outcomes. Playback cases refuse link skews and every fault key.

``counters.txt`` names the counters of :doc:`../interface` as below and
holds only the totals that the case fixes. The link counters count from the
board reset. The event counters add up the accepted events, and the file
lists them only when no slot depends on an ``either`` or ``nodata_or_exact``
choice and no clock stops. For a link whose clock stops, the CRC and format
counts are left out, because the cut frame can fail either check. A case
with a ``reset`` action has no counter totals, except the lock-lost and
locked counts when ``lock_counts`` is set: each reset counts one lock loss and
one more lock on every link it resets that is not off.

========================== ======= ===========================================
Name                       Counter Expected total
========================== ======= ===========================================
``linkK_crc``              8K+0    ``crc_error`` actions on link K
``linkK_format``           8K+1    0
``linkK_lock_lost``        8K+2    1 for a link whose clock stops, else 0,
                                   or the resets with ``lock_counts``
``linkK_clock_lost``       8K+3    1 for a link whose clock stops, else 0
``linkK_realign``          8K+4    0
``linkK_locked``           8K+5    1, 2 after a clock stop, 0 for ``link_off``,
                                   one more for each reset with ``lock_counts``
``linkK_overflow``         8K+6    0
``dropped_stubs``          32      stubs dropped by the caps
``capped_candidates``      33      candidates with a dropped stub
``truncated_candidates``   34      candidates with a part and cut work
``cut_candidates``         35      candidates with five layers and no part
``not_fitted``             36      survivors outside the fit issue window
``wrong_event``            37      ``wrong_event`` actions in accepted slots
``unlocked_sectors``       38      ``link_off`` links times accepted events
``missing_frames``         39      ``wrong_event`` actions in accepted slots
``bad_frames``             40      ``crc_error`` actions in accepted slots
``accepted_events``        41      accepted slots
``survivors``              43      candidates with a class of 1 to 3
``fitted``                 44      survivors issued to a fit engine
``parts``                  45      work parts
``no_work``                46      candidates with fewer than five layers
``dispatcher_fault``       47      0
``sorted_events``          48      accepted slots
``dropped_tracks``         49      tracks that fit on neither link
``moved_to_link1``         50      tracks of sectors 0 and 1 sent on link 1
``moved_to_link0``         51      tracks of sectors 2 and 3 sent on link 0
``lost_tracks``            52      0
``stale_tracks``           53      0
``sent_on_link0``          54      tracks sent on link 0
``sent_on_link1``          55      tracks sent on link 1
========================== ======= ===========================================

The model reads counters 32 and 33 as counts over the accepted events, like
the other event counters. The idle closes (42) and the output frame counts (56
to 63) depend on how long the testbench runs before and after the case, so
the file never lists them.

Tests
-----

``python3 -m pytest -q tests/test_models_*.py`` runs the model tests in about
ten seconds. They cover the record formats and the CRC known answer, the
conversion against the accuracy table, the scoring rule, caps, candidate
order and the bank layout, seed order, test order and counts, the beam-spot
filter arithmetic (signs, boundaries, the reset value and the table write),
the window test, keep-best, the priority rule, the seed mask of a part, the
merge of split candidates against unsplit runs, the inner-only charge,
assignment examples worked by hand, the heavy and review events, the fit issue
window, the fit on exact lines, generated tracks and a refit known answer,
the output overflow and frame header, the slot modes around faults and a
complete vector folder.

Efficiency and load
-------------------

Run the figures with::

    python3 -m models.ff.efficiency --events 10000 --out DIR

The run uses six processes and takes about a minute and a half. A track and
its efficiency are defined in the specification. The loads are the charged
scan cycles over 864 engine cycles, ``16 * fitted / 432`` for the fit engines
and ``8 * fitted / 216`` for the scorers, averaged over the events.

================================== =========== ==========
Figure (10,000 events)             Value       Target
================================== =========== ==========
Float model efficiency             99.98%
Bit-exact model efficiency         99.76%
Difference                         0.22 points 0.5 points
Scan load (charged cycles)         35.1%       under 75%
Fit engine load                    55.8%       under 75%
Scorer load                        55.8%       under 75%
Events with a truncated candidate  0 of 10,000
Seeds passing the beam-spot filter 47.7%
================================== =========== ==========

These figures come from the second run in ``runs/models-efficiency.md``,
which also gives the figures before the beam-spot filter and the inner-only
charge. Every target is met. Almost all of the remaining difference comes
from the stub caps, which the float model does not have.
