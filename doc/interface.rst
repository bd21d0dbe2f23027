Interface
=========

The board image is seen from outside through its pins and through the
register space that the host reaches over the RGMII port. Event data enters on
four input links and leaves on two output links in lockstep with the
distributed clock, and the host loads the tables, runs the slot timer and the
run control, and reads the status and counters. The pins are in
:doc:`pins_and_banks`, and the clocks, crossings and resets in
:doc:`clocks_and_resets`.

Ports
-----

=================== ===== ===== ========== ========= ===========================================
Port                Dir   Width I/O type   Clock     Function
=================== ===== ===== ========== ========= ===========================================
``clk_dist``        in    1     LVDS       40 MHz    distributed clock, PLL A input
``osc_clk``         in    1     LVCMOS25   125 MHz   local oscillator, PLL B input
``rst_n``           in    1     LVCMOS33   async     board reset, low active
``rx_clk``          in    4     LVDS       240 MHz   forwarded clock of each input link
``rx_data``         in    24    LVDS       rx_clk    input link *k* lane *l* on bit 6k+l,
                                                     480 Mb/s, center-aligned to the clock
``tx_clk``          out   2     LVDS       120 MHz   forwarded clock of each output link,
                                                     90° after the data edges
``tx_data``         out   10    LVDS       tx_clk    output link *j* lane *l* on bit 5j+l,
                                                     240 Mb/s
``rgmii_rxc``       in    1     LVCMOS25   125 MHz   RGMII receive clock from the PHY
``rgmii_rx_ctl``    in    1     LVCMOS25   rgmii_rxc RGMII receive control
``rgmii_rxd``       in    4     LVCMOS25   rgmii_rxc RGMII receive data
``rgmii_txc``       out   1     LVCMOS25   125 MHz   RGMII transmit clock, 90° after the data
``rgmii_tx_ctl``    out   1     LVCMOS25   125 MHz   RGMII transmit control
``rgmii_txd``       out   4     LVCMOS25   125 MHz   RGMII transmit data
``mdc``             out   1     LVCMOS25   slow      PHY management clock
``mdio``            inout 1     LVCMOS25   mdc       PHY management data
``phy_reset_n``     out   1     LVCMOS25   async     PHY reset, low active
``sram_clk``        out   1     LVCMOS25   150 MHz   SRAM clock, from the shifted PLL output
``sram_cke_n``      out   1     LVCMOS25   150 MHz   SRAM clock enable, low active
``sram_ce_n``       out   1     LVCMOS25   150 MHz   SRAM chip enable, low active
``sram_adv_ld_n``   out   1     LVCMOS25   150 MHz   SRAM burst advance or load
``sram_we_n``       out   1     LVCMOS25   150 MHz   SRAM write enable, low active
``sram_oe_n``       out   1     LVCMOS25   async     SRAM output enable, low active
``sram_bw_n``       out   4     LVCMOS25   150 MHz   SRAM byte write enables, low active
``sram_zz``         out   1     LVCMOS25   async     SRAM sleep, high active
``sram_a``          out   21    LVCMOS25   150 MHz   SRAM word address
``sram_dq``         inout 36    LVCMOS25   150 MHz   SRAM data
``led``             out   8     LVCMOS33   static    status lights, high is on
``board_id``        in    4     LVCMOS33   static    board number from the backplane
=================== ===== ===== ========== ========= ===========================================

The LEDs show, from bit 0: PLL A locked, PLL B locked, input links 0 to 3
locked, processing copy aligned, events accepted. The two PLL lights come
straight from the PLL lock outputs and need no clock of the image.

While the SRAM domain is in reset, the image keeps the SRAM deselected and
asleep (``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_cke_n``,
``sram_adv_ld_n``, ``sram_bw_n`` and ``sram_zz`` high) and releases
``sram_dq``.

Simulation ports
~~~~~~~~~~~~~~~~

Compiled with ``FF_SIM_HOST`` defined, ``ff_top`` has six more ports that put
a testbench on the processing side of the register bus in place of the MAC.
Without the define the ports do not exist and the bus is driven by the MAC.

================== ===== ============= ===========================================
Port               Dir   Type          Function
================== ===== ============= ===========================================
``sim_proc_clk``   out   logic         the 90 MHz processing clock
``sim_req_valid``  in    logic         request present
``sim_req``        in    ``bus_req_t`` write flag, word address, write data
``sim_req_ready``  out   logic         request taken in this cycle
``sim_rsp_valid``  out   logic         response present for one cycle
``sim_rsp``        out   ``bus_rsp_t`` error flag and read data
================== ===== ============= ===========================================

A request is packed as ``{write, address[19:0], data[31:0]}``, 53 bits with
the write flag at bit 52, and a response as ``{error, data[31:0]}``, 33 bits.

Register bus
------------

The register bus runs on the processing clock and carries one request at a
time. The requester holds ``req_valid`` and ``req`` until a rising edge at
which ``req_ready`` is high, and the request is taken at that edge. The
response comes with ``rsp_valid`` high for exactly one cycle, two cycles after
the cycle in which the request was taken, three cycles after it for a counter
read, or later while a phase or align command waits for the transmit timer.
``req_ready`` is low from the taking edge until the cycle that carries the
response, and while the register block is in reset. The requester must take the
response in the cycle it is offered. A request whose ``req_valid`` is high in
the first cycle after the reset ends is taken at that cycle's edge.

A read returns ``error`` = 0 and the data, or ``error`` = 1 and zero for an
address that cannot be read. A write returns ``error`` = 1 when it is refused,
and then it has no effect. No read has a side effect and no address
increments.

Host protocol
-------------

The host talks to the MAC over UDP on IPv4 at 1 Gb/s. The MAC answers ARP
requests for its address and takes register requests on its UDP port. The
board's addresses come from its ``board_id`` pins.

=============== ===============================================
Field           Value
=============== ===============================================
MAC address     ``02:46:46:00:00:ID`` (locally administered)
IPv4 address    ``192.168.70.(100 + ID)``
UDP port        17990 for requests, the response goes to the
                request's source MAC address, IPv4 address and
                port
=============== ===============================================

A request carries a session tag, a sequence number and a list of up to 128
reads and writes. The response echoes the tag, the number and the list, with
the read data and an error flag per entry. The entries run in list order, one
after the other on the register bus, and a refused entry does not stop the
ones after it. All fields are big-endian 32-bit words.

======== =====================================================================
Word     Request
======== =====================================================================
0        ``{tag[15:0], sequence[15:0]}``
1        ``{8'b0, count[7:0], 16'b0}``, count 0 to 128
2k+2     entry *k*: ``{write, 11'b0, address[19:0]}``
2k+3     entry *k*: write data, ignored for a read
======== =====================================================================

======== =====================================================================
Word     Response
======== =====================================================================
0        ``{tag[15:0], sequence[15:0]}`` as in the request
1        ``{status[7:0], count[7:0], 16'b0}``, status 0 when run or answered
         from the kept copy, 1 for a session error, 2 for a sequence error,
         3 for a malformed request, with count 0 when not run
2k+2     entry *k*: ``{write, error, 10'b0, address[19:0]}``
2k+3     entry *k*: read data, or the write data echoed
======== =====================================================================

The MAC keeps the current session tag, the last sequence number that it ran
and that request's response. A request with the kept number is answered from
the copy without running it again, so a host may repeat a request whose
response it lost. Sequence number 0 opens a session and carries no entries.
With a tag other than the current one, an open makes that tag current, clears
the kept number and response and is answered with an empty response. With the
current tag it is answered with an empty response while the session has run
no request, and it is refused with a session error once the session has run
requests. A host must complete the open before its first real request in each
session, and it numbers its requests 1, 2, 3 and on, going on at 1 after
65535. The full rules, the model check that they pass and the cases that the
earlier rules failed are in :doc:`spec/host_protocol`.

The MAC handles one request at a time. A request that arrives while another
one runs is dropped and counted, and the host retries it. A request is
malformed, and answered with status 3 without running, when its count is
above 128, when its UDP payload is not exactly ``8 + 8 * count`` bytes long,
or when it opens a session with a count other than 0. The MAC drops, without
an answer, every frame with a bad FCS, a receive error or fewer than 64
bytes, every frame to another MAC address than its own or the broadcast
address, every ARP frame other than a request for the board's IPv4 address,
every IPv4 packet to another address than the board's or with options, a bad
header checksum or a fragment flag or offset, every UDP datagram to another
port or with fewer than 8 payload bytes, and every other frame type. The UDP
checksum of a request is not checked, and the responses carry a UDP checksum
of 0.

Requests that arrive while the register bus is held by the processing base
reset (see :doc:`clocks_and_resets`) are dropped without a count, because the
counters are held in the same reset. If that reset starts while a request runs, the entries that the
register bus has not answered by then are refused with ``error`` = 1 and zero
read data, and the request is kept with its response as usual, so its retry
is answered from the copy and no entry runs twice. An entry that the register
block had taken but not yet answered when the reset started may have taken
effect although it reads as refused. A MAC reset drops the request in
progress and clears the kept session.

Registers
---------

The register space holds 2^20 words of 32 bits. The control and status
registers lie at ``0x00000`` to ``0x00FFF`` and the tables above them.

================== ========= ====== ===========================================
Address            Name      Access Content
================== ========= ====== ===========================================
``0x00000``        IDENT     R      ``0x46460100``
``0x00001``        BOARD     R      bits 3:0 ``board_id`` pins
``0x00002``        COMMAND   W      bit 0 start, bit 1 stop, bit 2 align,
                                    bit 3 clear counters, a read returns 0
                                    with ``error`` = 0
``0x00003``        STATE     R      bit 0 run (0 configure), bit 1 draining,
                                    bit 2 events accepted (``slot_run``),
                                    bit 3 processing copy aligned, bit 4 copy
                                    slipped since the processing reset, bits
                                    15:8 processing event number
``0x00004``        RESET     RW     bit 0 processing, bit 1 transmit, bits 5:2
                                    input links 0 to 3, bit 6 MAC, bit 7 SRAM
``0x00005``        LOCK      R      bit 0 PLL A, bit 1 PLL B, bits 5:2 input
                                    links 0 to 3 locked
``0x00006``        PHASE     RW     write: bits 7:0 shift (0 to 143), bits 15:8
                                    event add, read: the last accepted value,
                                    0 until a shift is accepted
``0x00007``        TIMER     R      bits 7:0 transmit event number, bits 11:8
                                    timer command count
``0x00008``        ALIGN     R      bit 0 busy, bit 1 done, bit 2 failed, bits
                                    5:4 chosen link
``0x00010`` + k    TRAILER   R      link *k*: bits 7:0 trailer position, bits
                                    15:8 its frame's event number, bit 16 seen
                                    in the last 160 transmit cycles
``0x00100`` + n    COUNTER   R      counter *n*, 0 to 71
``0x00200``-       SRAM      RW     SRAM controller, :doc:`spec/sram`
``0x0020F``
================== ========= ====== ===========================================

Every other address in ``0x00000`` to ``0x00FFF`` is refused for reading and
writing. A write to a read-only register is refused. The TIMER, ALIGN and
TRAILER registers show a snapshot of the transmit timer that is refreshed
every few transmit cycles, so a value can be up to 20 transmit cycles old.

Run control
~~~~~~~~~~~

The image is in one of two states, configure and run. After the board reset
it is in configure, no event is accepted and every output frame carries
``nodata``.

A start (COMMAND bit 0) is accepted in configure only. The state reads run at
once, and events are accepted from the next slot boundary (copy position 0)
at which the processing copy is aligned. A stop (bit 1) takes effect at the
next slot boundary: the event of the slot in which it arrives is still
accepted, and no later event is. Draining is set from that boundary on, and
the state stays run for 344 processing cycles after it, which is 452 cycles
after the last accepted event's reference *E*, just after its output frame has
left at *E* + 450. Then the state reads configure. A stop in configure or
during the drain has no effect and is not refused.

Refused with an error: a start outside configure, an align outside
configure, a write with both start and stop set, a PHASE write outside
configure or with a shift above 143, and every table write outside configure
or while the processing reset is asserted.

Timer commands
~~~~~~~~~~~~~~

An align (COMMAND bit 2) and a PHASE write are sent to the transmit timer one
at a time. A second one waits, with the bus held, until the timer has taken
the first. ALIGN reads busy from the command until the timer has finished it.
The command count in TIMER counts every command that the timer has taken. The
align rule, the offsets and the largest link skew are given in
:doc:`clocks_and_resets`: after a successful align the latest link's trailer
position reads 5, and after a shift of *s* every position reads *s* more,
modulo 144.

Tables
------

Tables are write-only and can be written only in the configure state. Each
write goes to the table's units with its word offset inside the range.

======================= ================================= ======================================
Addresses               Table                             Units and offset
======================= ================================= ======================================
``0x01000``-``0x013FF`` geometry of input link 0          conversion 0, offset ``{module_id, word}``
``0x01400``-``0x017FF`` geometry of input link 1          conversion 1
``0x01800``-``0x01BFF`` geometry of input link 2          conversion 2
``0x01C00``-``0x01FFF`` geometry of input link 3          conversion 3
``0x02000``-``0x020FF`` windows                           all eight scan engines, offset
                                                          ``{mtype, seed type, layer}``
``0x02100``-``0x023FF`` fit weights and constants         all four fit engines, offset from
                                                          ``0x02100``
``0x04000``-``0x07FFF`` trees                             both scorers, offset from ``0x04000``
======================= ================================= ======================================

The entry formats are in :doc:`specification`, :doc:`spec/fit` and
:doc:`spec/scoring`. A write reaches its units three processing cycles after
the register block took it. A write to an offset beyond a unit's table is
accepted and the unit ignores it. Every other address above ``0x00FFF`` is
refused.

Counters
--------

Each counter is 32 bits, counts up, wraps at 2^32 and is cleared by the board
reset or by COMMAND bit 3. A clear and an increment in the same cycle leave
the counter at the increment. The counts of the output links are made in the
transmit domain and reach the counter within six processing cycles.

========= ========================= ==========================================
Counter   Name                      Counts
========= ========================= ==========================================
8k+0      link *k* CRC              frames with a bad CRC
8k+1      link *k* format           frames with a format error
8k+2      link *k* lock lost        losses of lock, one made by a link or
                                    processing reset included
8k+3      link *k* clock lost       losses of the forwarded clock
8k+4      link *k* realign          realignments after repeated CRC errors
8k+5      link *k* locked           times the link became locked
8k+6      link *k* overflow         crossing FIFO overflows
8k+7      link *k* playback errors  played frames of link *k* that fail a
                                    check or are cut short
32        dropped stubs             stubs dropped by the caps
33        capped candidates         candidates with a dropped stub
34        truncated candidates      candidates cut by the scan budget with
                                    part of their work done
35        cut candidates            candidates with work that got no part
                                    because of the cut
36        not fitted                survivors not issued to a fit engine
37        wrong event               frames whose event number is not the
                                    expected one, while events are accepted
38        unlocked sectors          sectors empty because the link was not
                                    locked at the close
39        missing frames            sectors empty because no complete frame
                                    with the expected event number arrived
40        bad frames                sectors empty because the frame was bad
41        accepted events           events accepted at the close
42        idle closes               closes while events were not accepted
43        survivors                 candidates with a track of class 1 or more
44        fitted                    tracks issued to a fit engine
45        parts                     work parts handed to the scan engines
46        no work                   candidates with fewer than five layers
47        dispatcher fault          late results, merge errors or overruns,
                                    zero in correct operation
48        sorted events             events sorted onto the output links
49        dropped tracks            tracks that fit on neither link
50        moved to link 1           overflow tracks moved from link 0
51        moved to link 0           overflow tracks moved from link 1
52        lost tracks               tracks lost on arrival at the sorter
53        stale tracks              tracks of an earlier event discarded
54        sent on link 0            tracks written for link 0
55        sent on link 1            tracks written for link 1
56+4j     link *j* data frames      frames sent with the event's tracks
57+4j     link *j* nodata frames    frames sent with ``nodata``, no mark
58+4j     link *j* old frames       frames sent with ``nodata`` because the
                                    marked buffer held another event
59+4j     link *j* changed buffer   buffers rewritten while being sent
64+i      MAC count *i*             the MAC's counts, in the order of
                                    :doc:`spec/mac` (bad CRC, dropped frames,
                                    requests run, repeats, session errors,
                                    sequence errors, busy, malformed)
========= ========================= ==========================================

The expected event number of a frame is the number of the event whose close
follows the frame's end. A frame with another number counts on counter 37,
and when its link is locked at the close, its sector counts as missing (39),
not bad (40), whatever the frame's other checks. Counters 38, 39 and 40 count
only at the close of an accepted event.

The meaning of each count is set by the unit that raises it (the receiver,
the dispatcher, the sorter and the transmitter), and the names above follow
their sources.

SRAM modes
----------

The SRAM controller (:doc:`spec/sram`) has its registers at ``0x00200`` to
``0x0020F``. They answer in every run state and during a processing reset,
because the controller has a reset of its own (``RESET`` bit 7). It works in
four modes and changes mode only from idle. Writing idle aborts any mode at
once.

=================== ===========================================================
Mode                Behaviour
=================== ===========================================================
idle                the SRAM is deselected
capture input *k*   from the next frame header of link *k*, one 24-bit word
                    and a 12-bit tag per SRAM word, until the host stops it,
                    the memory is full or the link loses lock
capture output *j*  from the next frame start of output link *j*, three
                    10-bit words per SRAM word, with the same ends
playback            events of four frames (576 words) toward the processing
                    domain, one event every fourth slot, each requested by
                    the processing side from the slot timer, with a one-event
                    prefetch buffer
host access         reads and writes at explicit addresses
=================== ===========================================================

A capture ends after its last complete frame, and the end address and the
cause (host stop, full, lock lost, abort) are kept until the next capture
starts. The register map, word formats and the rules for each end are in
:doc:`spec/sram`.

Playback
~~~~~~~~

In playback the event builder takes the four frames of each played event from
the SRAM in place of the links, with the checks of a received frame. You can
run it with no link clock at all, because the slot timer runs free with no
link locked. Load the events in host access, start the run and write
``MODE`` with the playback code. An event is requested at copy position
0 of every slot whose event number is a multiple of four, and only while
events are accepted, so a stopped run does not step the playback loop. The
frames of the event requested in slot *n* are numbered *n* + 2 (STATE bits
15:8 show the processing event number), and that event's output frames leave
like those of a live event. The three events in between close with every
sector missing.

What the registers and counters show during playback:

=========================== ===============================================================
Register or counter         During playback
=========================== ===============================================================
LOCK, LED bits 5:2          the lock of the links, which no longer affects the events
counters 8k+0 to 8k+6       the links, which are still received and checked
counter 8k+7                played frames of link *k* with a bad CRC or format, and
                            frames cut short when playback ends
counter 37 (wrong event)    played frames that missed their close, zero when every
                            delivery starts at position 3
counter 38 (unlocked)       never counts, every sector counts as locked
counter 39 (missing)        four for every event without a played event, and the
                            sector of a cut frame unless the link's next frame
                            belongs to the same event
counter 40 (bad frames)     played frames that fail a check
SRAM ``PLAY_COUNT``         events delivered and requests that found no event
=========================== ===============================================================

A stop that arrives in the slot of a request or in the slot after it leaves
that event unaccepted, although it was delivered and counts in
``PLAY_COUNT``. When
playback ends, each link's items are taken again from its next frame header.

Requests that meet
------------------

============================================ ==================================================
Requests                                     Outcome
============================================ ==================================================
table or phase write against the end of a    the state in the cycle in which the register block
drain                                        executes the write decides: refused during the
                                             drain, accepted from the first configure cycle on
table write against the engines reading it   the conversion and the seed filter read the
                                             geometry and ``z0_max`` as the stubs arrive, and
                                             the first accepted event's frames can arrive in
                                             configure, so a write in the slot before a start
                                             can reach part of that event. Write these tables
                                             at least two slots before the start. The other
                                             tables are read only after the close of an
                                             accepted event, while table writes are refused
start or stop against a slot boundary        the boundary at which it takes effect depends on
                                             the cycle of arrival, so the order is free; the
                                             accepted-events counter and STATE show which
start and stop in one write                  refused
stop against a processing reset              the copy stands still during the reset, so the
                                             stop takes effect at the first boundary after the
                                             reset ends; no event is accepted in between
host write against a processing reset        table writes refused while the reset is asserted,
                                             register writes accepted; a table write answered
                                             with ``error`` = 0 takes effect even when the next
                                             request sets the processing reset
align against a link locking after it        the link takes no part in the choice; read LOCK
                                             before and after the align, and align again if it
                                             changed
align against a link losing lock             the link set is taken when the command arrives; if
                                             the chosen link sends no trailer within 304
                                             transmit cycles the align fails and the timer
                                             keeps its phase
align or phase write against a waiting align the later command replaces the waiting align,
                                             which is abandoned, and ALIGN shows the later
                                             command's result. After a PHASE write, busy,
                                             done and failed read 0, and bits 5:4 keep the
                                             link of the last align
two entries to one address in one request    run in list order
a request against a running request          the running one completes; the MAC drops the
                                             newer packet and counts it, and the host retries
counter clear against an increment           the counter holds the increment of that cycle
MAC reset against its own response           the reset starts 2048 processing cycles after the
                                             write, after the response has left, and clears the
                                             kept session
capture stop against link loss               the capture ends after its last complete frame; a
                                             stop that was written first keeps host stop as the
                                             cause, otherwise lock lost is recorded
playback against link data                   during playback every link frame is ignored by the
                                             event builder, and the links' lock and counters
                                             run as usual
playback start or end against a frame in     the frame in progress is cut and never takes
progress                                     part. After the end each link passes again from
                                             its next header, whose frame takes part in its
                                             event as usual
processing reset against a delivery          the rest of the frame is ignored and its sectors
                                             are missing, and the next word 0 is taken, also
                                             in the first cycle after the reset
domain reset bit against link relock         a link whose reset bit is set stays unlocked; it
                                             searches for lock after the bit is cleared
============================================ ==================================================
