Verification Plan
=================

The top-level testbench (``tb/top/``) drives ``ff_top`` only at its pins and
at the processing side of the register bus. Four bus-functional transmitters
send the input links serially with forwarded clocks, two receivers
deserialize the output links, and a host model on the register bus loads the
tables, runs the link and run-state commands and reads the counters. Every
output frame is compared word for word with the frame that the bit-exact model
wrote, and its first and last word are checked against the input timing. The
same testbench runs in Verilator for CI and for the long rate cases, and in
Icarus for the four-state run.

Testbench structure
-------------------

============================ ===================================================
File                         Content
============================ ===================================================
``tb/top/tb_top.sv``         clocks, resets, case sequence, actions, summary
``tb/top/link_tx.sv``        serial input link with skew, wander and clock stop
``tb/top/out_rx.sv``         output link deserializer and word recorder
``tb/top/out_checker.sv``    frame search, release, latency and content checks
``tb/top/host_bus.sv``       register bus driver on the ``FF_SIM_HOST`` ports
``tb/top/registers.svh``     register addresses and counter numbers
``tb/top/probes.svh``        checks and timing reports inside the design
``tb/top/run.sh``            build, vector generation and case runner
``tb/top/selftest/``         loopback tests of the models and a stand-in top
============================ ===================================================

``ff_top`` is compiled with ``+define+FF_SIM_HOST``, which adds the ports
``sim_proc_clk``, ``sim_req_valid``, ``sim_req``, ``sim_req_ready``,
``sim_rsp_valid`` and ``sim_rsp``. The register bus is driven through them
until the MAC exists. The ECP5 primitives come from the simulation models in
``tb/sim/ecp5/``.

Clocks
~~~~~~

The testbench keeps one time base with a 1 ps resolution. ``clk_dist`` is
40 MHz and ``osc_clk`` is 125 MHz. A transmit cycle *T* is exactly 1/120 MHz
(8333.33 ps). Every edge that the testbench makes is computed from its exact
time and then rounded to 1 ps, so no error builds up over a run.

Input links
~~~~~~~~~~~

Each input link has a forwarded 240 MHz clock and six data lanes at 480 Mb/s.
Lane *l* carries word bits ``4l+3`` down to ``4l``, bit ``4l+3`` first, and
the clock edges sit in the middle of the bits. Link *k* sends word *w* of its
frame for slot *s* starting at::

    t = T0 + (144 s + w + skew_k) T + phase_k + wander_k(t)

*T0* is the start of slot 0 and lies on a whole slot after the tables are
loaded. Before slot 0 every link sends 12 empty frames (header with no
candidate, idle words, comma, trailer with a good CRC) whose event numbers
count up to the event number of slot 0, so that the links are locked when the
case starts. The clocks start 4 µs before the first of them. After the last
slot the links go on with empty frames, so that they stay locked while the
case drains and the counters are read. A lane skew of *d* bits delays that
lane's data by *d* bit periods against the link's clock, and a negative *d*
makes it lead. The wander moves the clock and the data of a link together, so
the sampling point stays centered while the link moves against the transmit
clock.

A clock stop holds the clock and the data of one link low for a stated time.
When the clock returns, the link goes on with the word that is due at that
time on its own schedule, so the words of the stopped interval are lost, as
they would be on a pulled cable.

Output links
~~~~~~~~~~~~

Each output receiver samples its five lanes on the rising edge of the
forwarded clock (``tx_clk[j]``) for bit ``2l+1`` and on the falling edge for
bit ``2l``, so a word is complete at every falling edge. The forwarded clock
is shifted by 90°, so a word starts at the pins a quarter of a transmit cycle
before the rising edge that samples it. The receiver records every word with
that start time.

Timing at the pins
------------------

The testbench measures every time at the pins, in transmit cycles of exactly
*T*.

``t_trailer(s)``
    The end of the last bit of the trailer (word 143) of the latest input
    frame of slot *s*, on its latest lane. The latest frame is taken among the
    links that are not off, from their schedule, also in a slot where a
    link's clock is stopped.
``t_first(s, j)``
    The start at the pins of the sync word of the output frame of slot *s* on
    link *j*.
``E(s)``
    ``t_first(s, 0) - 456 T``, the slot reference of the event as seen at the
    pins.

For every compared slot the testbench checks:

================================ =============================================
Check                            Rule
================================ =============================================
Frame start                      ``t_first(s, 1) = t_first(s, 0)``, within T/8
Frame end                        144 contiguous words, so the last word ends
                                 at ``E(s) + 600 T``
Release cycle                    ``E(s) = E(s0) + 144 (s - s0) T`` within T/8,
                                 where *s0* is the first compared slot, for
                                 the whole case, across every reset, relock
                                 and run-state change
Latest trailer                   ``0 <= E(s) - t_trailer(s) <= 2 T``
Content                          every word equals the expected frame
================================ =============================================

The trailer window allows one cycle for the quantization of the alignment to
a whole transmit cycle, one for the crossing of the trailer marker into the
transmit domain and one for the wander of the latest link, whose peak-to-peak
swing in the cases stays below 6 ns (0.72 cycles). The window is measured
against the link timing at that instant, so the wander moves
``E(s) - t_trailer(s)`` from slot to slot while *E* stays fixed. An align
that puts *E* less than the wander's amplitude after the trailer therefore
fails in a drifting case.

The frame of slot *s* is found by its sync word ``10'h2BC`` at the cycle that
the release rule gives. Only for *s0* the testbench searches the cycles from
``t_trailer(s0) + 440 T`` to ``t_trailer(s0) + 480 T`` for a sync word that
starts a frame with a good CRC and the expected event number. A frame outside
the trailer window fails the latency check, and its content is still
compared, so one run shows both.

For the first compared slot the testbench also prints where the trailer
markers flip and where the transmit timer wraps, both against
``t_trailer(s)``. These lines locate an offset in the receiver or in the
transmit path and are not checks.

Internal checks
~~~~~~~~~~~~~~~

The units assert their own stage deadlines. The testbench adds two checks
inside the design:

* The transmit buffer half of every data frame must be marked complete for
  that frame's event at least 4 transmit cycles before the frame's first word
  leaves the pins, and it must not be written after the mark.
* The register read held across the release of the board reset must be taken
  at the first processing edge after the register bus leaves reset.

Vector files
------------

The bit-exact model writes one folder per case with::

    python3 -m models.ff.vectors --case tests/cases/NAME.json --out DIR

The file formats are defined in :doc:`spec/models`. The testbench reads
``tables.txt``, ``link0.hex`` to ``link3.hex``, ``out0.hex``, ``out1.hex``,
the ``_alt`` files where ``expect.txt`` asks for them, ``expect.txt``,
``counters.txt``, ``scenario.txt`` and the table files that ``load`` actions
name. A missing file, a line that does not parse, a counter name that is not
known or a file whose length does not match the slot count fails the case.

``expect.txt`` gives one mode per slot:

=================== ==========================================================
Mode                The output frames of the slot must be
=================== ==========================================================
``exact``           equal to the frames in ``out0.hex`` and ``out1.hex``
``either``          equal to those frames or to the ones in ``out0_alt.hex``
                    and ``out1_alt.hex``, both links from the same file
``nodata_or_exact`` on each link, equal to the expected frame or a nodata
                    frame of that event
``nodata``          nodata frames of that event
``skip``            anything (slots before the run starts)
=================== ==========================================================

A nodata frame has the sync word, word 1 ``{link, 1'b1, event}``, word 2
``{4'hF, 6'd0}``, words 3 to 141 zero and a good CRC. The testbench builds it
itself from the event number in ``expect.txt``.

The testbench also checks the input vectors. Every input frame must have a
good CRC, except the frames that a ``crc_error`` action names, which must have
a bad one. Every header must carry the event number of its slot in
``expect.txt``, except the frames that a ``wrong_event`` action names, which
must carry that action's number.

Scenario file
-------------

``scenario.txt`` holds one action per line. Fields are separated by spaces,
numbers are decimal except addresses and data, which are hexadecimal, and a
``#`` starts a comment. A slot number *s* is the input slot of the vector
files, and a word position *w* (0 to 143) counts transmit cycles from the
nominal start of that slot, ``T0 + 144 s T``, before any link skew. An unknown
key or a line with the wrong number of fields fails the case.

Link timing
~~~~~~~~~~~

These keys hold for the whole case, and a link without them has zero skew,
phase and wander.

============================================ ==================================
Key and fields                               Meaning
============================================ ==================================
``skew LINK CYCLES``                         link frames start ``CYCLES``
                                             transmit cycles late (0 to 143)
``link_phase LINK PS``                       static phase of the link's clock
                                             and data in ps (-4166 to 4166)
``lane_skew LINK LANE BITS``                 lane data late by ``BITS`` bit
                                             periods against the link clock,
                                             negative for early (-4 to 4)
``wander LINK AMPLITUDE_PS PERIOD_NS SHAPE`` slow phase drift of the link,
                                             ``SHAPE`` is ``sine`` or
                                             ``triangle``, peak
                                             ``AMPLITUDE_PS``
``link_off LINK``                            no clock and no data for the
                                             whole case
============================================ ==================================

Run control
~~~~~~~~~~~

=========================== ===================================================
Key and fields              Meaning
=========================== ===================================================
``align SLOT``              align command in slot ``SLOT``, after every link
                            that is not off is locked
``align_wrap SLOT``         first a PHASE write that puts the earliest trailer
                            at position 140, so that the positions lie on both
                            sides of the slot wrap, then the align command
``phase_write SLOT``        PHASE writes that set the phase and event number
                            that the align command would set, instead of it
``align_after SLOT LINK N`` align command ``N`` transmit cycles (0 to 287)
                            after the end of ``LINK``'s trailer in ``SLOT``
``start SLOT``              start the run, ``SLOT`` is the first accepted event
``stop SLOT``               stop the run, ``SLOT`` is the first event not
                            accepted
``write SLOT ADDR DATA ST`` register write in the middle of slot ``SLOT``,
                            ``ST`` is ``ok`` or ``refused``, the expected status
``load SLOT FILE``          write every line of ``FILE`` (a table file in the
                            case folder) in slot ``SLOT``, every write ``ok``
``play_loop N``             before the links start, load the ``N`` events of
                            the case's ``loop`` list into the SRAM over the
                            register bus, read them back and set
                            ``PLAY_EVENTS``
``sram_mode SLOT CYC M C``  write ``MODE`` = ``M`` (``playback`` or ``idle``)
                            at processing cycle ``CYC`` of ``SLOT``; with
                            ``C`` = ``candidate`` the case fails unless the
                            switch cuts a frame in the middle of a candidate
                            (``any`` accepts every cut)
=========================== ===================================================

A start or stop for slot *S* is written 72 transmit cycles after
``t_trailer(S-1)``, in the middle of the slot that begins at *E(S-1)*, so
that the next slot boundary is *E(S)*. A start waits for the case's align to
finish and fails the case if it then comes too late or if ``STATE`` does not
yet show the processing copy aligned, because event *S* could not be
accepted. After a stop the
testbench polls ``STATE`` until it reads configure, which must happen after
the last accepted frame has ended and within the slot after it. An ``ok``
write or a ``load`` after a stop waits for the configure state. A run that is
still going after its last start gets a stop for the slot after its last
slot, with the same drain check.

For an align the testbench waits until every link that is on reads locked,
reads the trailer positions in mid-slot, and works out the latest link with
the rule of :doc:`clocks_and_resets`. After the command, ``ALIGN`` must read
done and not failed with that link chosen. One slot later every position must
read ``TRAILER_LAG`` of :doc:`clocks_and_resets` (``tb/top/registers.svh``
holds the value) plus its link's skew against the latest link, within one
cycle, and ``TIMER`` must read the latest trailer's event number in mid-slot.
A ``phase_write`` first shifts the latest trailer to position ``TRAILER_LAG``
and then writes the event number difference that ``TIMER`` shows in
mid-slot, and the same checks follow. An ``align_after`` reads the positions
in the middle of the slot before ``SLOT``, while every trailer is seen, and
then writes the command at its set time, so that a bad frame just before it
does not change the expected choice. The checks after the command are those
of ``align``.

Faults and resets
~~~~~~~~~~~~~~~~~

=============================================== ===============================
Key and fields                                  Meaning
=============================================== ===============================
``crc_error SLOT LINK``                         the frame of ``LINK`` in
                                                ``SLOT`` carries a bad CRC in
                                                the link file, sent as it is
``wrong_event SLOT LINK NUMBER``                the frame of ``LINK`` in
                                                ``SLOT`` carries event number
                                                ``NUMBER`` in its header, with
                                                a good CRC
``clock_stop LINK SLOT WORD DURATION_NS PS``    clock and data of ``LINK`` held
                                                low from word ``WORD`` of its
                                                frame in ``SLOT`` for
                                                ``DURATION_NS``, then restarted
                                                with its phase moved by ``PS``
``reset DOMAIN SLOT WORD CYCLES``               reset of ``DOMAIN`` (``board``,
                                                ``proc``, ``tx``, ``rx0`` to
                                                ``rx3``, ``mac``, ``sram``)
                                                from word ``WORD`` of slot
                                                ``SLOT`` for ``CYCLES`` cycles
                                                of that domain's clock
``write_reset SLOT ADDR DATA CYCLES``           in configure before the first
                                                ``start``, a write of ``DATA``
                                                to ``ADDR`` and ``RESET`` = 1
                                                back to back in the middle of
                                                ``SLOT``, the processing reset
                                                held for ``CYCLES`` processing
                                                cycles
=============================================== ===============================

For a ``clock_stop`` the testbench checks that the link's lock drops within
2 µs of the stop, that the link reads locked again within 100 µs of the
clock's return, that no other link loses lock meanwhile, and that the release
cycle does not move. The expected frames around the stop decide whether a
stale stub reached an output.

A domain reset sets its bit in ``RESET``, waits the stated number of cycles
and clears it (``board`` pulls ``rst_n`` low instead). The testbench then
reads ``STATE`` at once, and after a processing reset ``STATE`` must show
events accepted again within three slots. The input links deliver a word in
every receive cycle, so the processing side of every crossing FIFO also sees
a transfer in the first cycle after a processing reset ends. The output frames around it must
keep the release cycle, and their content is checked by the expectation
modes. Each case starts with a board reset and an ``IDENT`` read that is
pending across its release.

Around a processing or input link reset the testbench reads ``LOCK`` just
before the reset and then polls it until every link that was locked reads
locked again, which must happen within 100 µs of the release. During an
input link reset no other link may lose lock.

For a ``write_reset`` the host offers the ``RESET`` write in the cycle that
carries the response of the first write, so the register bus takes it at the
second edge after the first. Both writes must be accepted, and the case fails
if the two edges are not exactly two apart. After the release the testbench
waits until every link reads locked, which must happen before the next
``start`` is due. The link counters are not compared in such a case, because
every link relocks.

Cases
-----

The case files are ``tests/cases/NAME.json``. Each case starts with a board
reset, loads ``tables.txt`` in the configure state, starts the link streams,
aligns, starts the run, runs its slots, stops, drains and compares the
counters with ``counters.txt``.

=================== ===========================================================
Case                What it checks
=================== ===========================================================
``average``         generated average events, every frame exact
``alternation``     5-stub and 24-stub candidates in alternation
``heavy``           events beyond the full scan budget on every engine
``split``           candidates split over two engines and the review event
                    of nine (1,1,1)+2 and nine (2,2,2)+5 candidates
``imbalance``       20 survivors in sectors 0 and 1 and 5 in sectors 2 and 3,
                    overflow of output link 0 onto link 1
``crc_error``       a bad CRC empties one sector in one event and is counted
``clock_stop``      a forwarded clock stopped for 10 µs mid-frame, relock
                    within 100 µs, no stale stub
``proc_reset``      a processing-domain reset in mid-traffic, frames around it
                    exact or nodata, release cycle unchanged
``drift``           every link wandering in phase with different shapes, lane
                    skews and a link skew
``align_wrap``      trailer positions on both sides of the slot wrap before
                    the align command
``stop_restart``    stop, a table write refused during the drain, configure,
                    a table load, restart, every frame as expected
``wrong_event``     after a good frame of event *s*, a frame of the same link
                    numbered *s*, *s* + 4 or *s* - 4 in the next slot, which
                    empties only its own sector
``align_bad_crc``   one bad frame of the latest link, then the align command
                    220 cycles after its last good trailer, which must still
                    choose that link
``drop_count``      eight events of 70-stub candidates on layer 0, 2112 dropped
                    stubs counted exactly
``link_reset``      a 1 µs reset of input link 1 in a run, its lock loss and
                    relock counted
``proc_relock``     a processing reset in a run, the lock loss and relock of
                    every link counted
``write_reset``     a tree leaf that every track reaches, written just before
                    a processing reset in configure, grades every track of
                    the run that follows
``playback_end``    playback from an SRAM loop loaded over the register bus,
                    ended in the middle of a candidate of its third delivery,
                    the live events after it exact
``playback_start``  playback started in the middle of a candidate of the live
                    frames, the played events after it exact
``rate``            3000 slots of generated events, outside CI
=================== ===========================================================

Running the tests
-----------------

Run every CI case, or the cases that you name::

    tb/top/run.sh
    tb/top/run.sh average clock_stop

The script builds the testbench with Verilator under ``$FF_BUILD`` (default
``build/``) and builds it again only when a source changes. It writes the
vectors of a case when they are missing or older than the case file or the
models, runs the cases and prints one line per slot, the actions as they
happen and one line per case. It ends with one line ``N passed, N failed``
and exits non-zero on any failure. A case passes only when the simulation
exits normally and prints its ``RESULT NAME pass`` line, so a missing vector
file, a crash, an assertion of a unit or a timeout (``FF_CASE_TIMEOUT``
seconds, 900 by default) is a failure.

=================== ===========================================================
Variable            Effect
=================== ===========================================================
``FF_SIM=icarus``   build and run with Icarus instead of Verilator
``FF_TB_ARGS``      extra plusargs for the simulation, for example
                    ``+quiet`` to print failing slots only
``FF_TB_STUBS``     units (file names) replaced by their committed versions,
                    to test the rest of the design while one unit is being
                    rebuilt. A run with stubs is a diagnosis, never a pass.
=================== ===========================================================

Finding the unit behind a mismatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run writes three files next to the case's vectors: ``got0.hex`` and
``got1.hex`` with the received frames in the layout of ``outJ.hex``,
``got_parts.txt`` with every work part that a scan engine took, and
``got_graded.txt`` with every graded track at the sorter input, each tagged
with its input slot. ``tb/top/frame_diff.py`` compares them with the model::

    tb/top/frame_diff.py build/tb-top/vectors/average 9
    tb/top/frame_diff.py --parts build/tb-top/vectors/average 9
    tb/top/frame_diff.py --graded build/tb-top/vectors/imbalance 7

The first form decodes the frame headers and the tracks of both links and
marks the tracks that only one side has. The other two compare the parts and
the graded tracks with ``trace.jsonl``, which separates the dispatcher, the
engines and scorers, and the sorter.

Self-tests
~~~~~~~~~~

The models of the testbench are tested on their own with
``tb/top/selftest/run.sh``. It sends frames through the input link model into
a behavioral deserializer that aligns each lane from the sync fields, with
skew, lane skew, wander and a clock stop, serializes frames of its own into
the output checker, and runs the whole testbench on a stand-in top level that
replays the expected frames. Each of these is also run with a planted fault
(a wrong word, a missing clock stop, a frame one cycle late, a nodata frame in
an exact slot, a trailer outside the window), which must fail.

``tb/top/selftest/plant_design.sh`` shows the checks inside and around the
design failing on the real design, outside CI. It runs cases with a late first
access after the board reset, a fill margin of 60 cycles, a relock limit of
5 µs and a flipped bit in an input frame, and it builds a copy of the design
in which the register block takes table writes while the units are in reset
and the align lag is three
cycles too long. Each run must print its own failure message.

Table writes around the end of a processing reset are also checked at the end
of every case with a ``reset proc`` action, in the configure state. The
testbench sets and clears the processing reset four times, each time starting
a train of table writes one cycle later, so that one write is decided in the
first cycle after the units leave reset. The register block decides a write in
the cycle after it takes it, so every write decided while the units are in
reset must be refused and every later one accepted. The writes repeat a value
of the case's tables, so they change nothing.

Sign-off runs
-------------

Three runs outside CI complete the testbench checks of a release.

============================== ===============================================================
Run                            Content
============================== ===============================================================
``make coverage``              line coverage of ``rtl/`` by the CI cases and every unit
                               bench (Verilator ``--coverage-line``), with the total of the
                               top-level cases printed apart; it fails below 90%
``make netlist-sim``           the ``average`` case on the ``synth_ecp5`` netlist, synthesized
                               with the simulation host ports, with the block RAM and
                               multiplier models of ``tb/sim/ecp5``
``FF_SIM=icarus``              the four-state run; after the board reset and the PLL lock the
                               testbench fails on the first output pin, SRAM drive enable or
                               driven SRAM data bit that is unknown
============================== ===============================================================

Every one of the eleven CI cases of commit c4eee51 passes the four-state run, in 11 to 13
minutes each with the cases side by side (``runs/icarus-all-cases.md``). The
netlist run is two-state, so it sets the SRAM drive-enable probe to zero, and
it takes the DELAYG and tristate cell models of ``tb/sim``.

Flow checks
-----------

Two checks of the constraints and the place-and-route flow have tests of their
own in ``tests/``, which ``make test`` runs.

================================ =============================================================
Check                            Test
================================ =============================================================
LVDS input termination in        ``tests/test_pins_termination.py`` plants missing, doubled
``make pins``                    and misplaced terminations, and finds the 100 Ω setting of
                                 all 29 inputs in a bitstream packed from them alone
Seed verdict                     ``tests/test_pnr_verdict.py`` judges made-up seed folders
(``flow/pnr_verdict.py``) of     with each failure alone, and runs both targets with
``make pnr`` and                 stand-ins for synthesis and ``flow/pnr.sh``
``make pnr-seeds``
================================ =============================================================

The verdict fails a seed unless its recorded exit status is zero, the routed
report meets every clock, the hold check ends with ``hold: PASS``, the
crossing check reports no problem and ``ff_top.bit`` exists, each newer than
the routed report. A missing file fails its check. ``make pnr-seeds`` passes
only when the committed seed and at least one of the three others pass, and it
lists all four.
