Host MAC
========

The host MAC (``host_mac``) connects the RGMII port to the processing-side
register bus. It receives frames on the PHY's receive clock, answers ARP for
the board's address, runs UDP register requests under the session rules of
:doc:`host_protocol` and sends the responses on the local 125 MHz clock. The
packet format, the addresses and the outcome of every request are given in
:doc:`../interface`.

============================ ================= =================================================
Block                        Clock             Function
============================ ================= =================================================
``mac_rgmii_rx``             ``mac_rx``        five IDDRX1F, one byte per cycle with RX_DV and RX_ER
``mac_rx_parse``             ``mac_rx``        preamble, CRC-32, field checks, request buffer writes
``mac_ram`` request buffer   ``mac_rx``,       512 words of 32 bits, one block RAM, written by the
                             ``mac_tx``        receive side and read by the engine
``async_fifo`` frame list    ``mac_rx``,       four accepted frames (``mac_desc_t``, 98 bits),
                             ``mac_tx``        LUT RAM
``mac_engine``               ``mac_tx``        session rules, entries, kept copy
``mac_bus_bridge``           ``mac_tx``,       request-acknowledge crossing to the register bus
                             ``proc``
``mac_ram`` kept response    ``mac_tx``        256 words of 32 bits, one block RAM
``mac_tx_frame``             ``mac_tx``        ARP and UDP responses, IPv4 checksum, padding, FCS
``mac_rgmii_tx``             ``mac_tx``,       six ODDRX1F
                             ``mac_tx90``
============================ ================= =================================================

Ports
-----

=================== ====== ============ ================================================
Port                Dir    Clock        Meaning
=================== ====== ============ ================================================
``mac_tx_clk``      in     --           125 MHz from PLL B
``mac_tx90_clk``    in     --           the same clock 90° later, for ``rgmii_txc`` only
``mac_rst``         in     ``mac_tx``   MAC reset, asserted asynchronously
``board_id``        in     static       board number pins, synchronized in both domains
``rgmii_*``         --     --           RGMII pins, see :doc:`../interface`
``mdc``             out    --           held low
``mdio``            inout  --           released
``phy_reset_n``     out    ``mac_tx``   low during ``mac_rst`` and ``PHY_DELAY`` cycles after it
``proc_clk``        in     --           processing clock
``proc_rst``        in     ``proc``     reset of the register bus (processing base reset)
``bus_*``           --     ``proc``     register bus requester, see :doc:`../interface`
``count_inc``       out    ``proc``     eight 3-bit counts added in this cycle, see `Counters`_
=================== ====== ============ ================================================

``PHY_DELAY`` is 1,250,000 cycles (10 ms). Note that the MAC reset bit of the
RESET register also holds the PHY for this time, so the link goes down and
negotiates again after a MAC reset.

Receive
-------

Each IDDRX1F takes its pin on both edges of ``rgmii_rxc``, and the bit of a
rising edge and the bit of the falling edge after it leave together. The
rising-edge nibble is the low nibble of the byte, and RX_ER is the XOR of the
two RX_CTL samples. The byte, RX_DV and RX_ER are registered once in fabric.

The parser skips any number of ``0x55`` bytes up to the SFD ``0xD5``, so a
shortened preamble is accepted. Any other byte before the SFD drops the frame.
From the SFD on it counts bytes, runs the CRC-32 and checks the destination
address byte by byte. Bytes 14 to 49 are shifted into one register, which
holds the ARP body or the IPv4 and UDP headers and the first two request
words. The IPv4 header words are summed as they arrive in a 17-bit
accumulator, and the carry of each sum is added into the next one. The
header is good when the sum folds to 0xFFFF, which leaves exactly the values
0x0FFFF and 0x1FFFE in the accumulator, so the check needs no fold. From byte 42 on,
every four bytes are written as one big-endian word into the request buffer,
but only when the buffer was free at the SFD.

When RX_DV falls, two register stages check the frame and a third hands it
over. The first takes every value that the next SFD clears, the second
compares lengths and the header sum. A frame that passes goes into the frame
list as a ``mac_desc_t``: ARP or request, the malformed flag and the peer's
MAC address, IPv4 address and UDP port. The tag, the number and the count of a
request stay in words 0 and 1 of the request buffer. An accepted request marks the
buffer busy until the engine frees it. A request that finds the buffer busy
or the frame list full is dropped and counted as busy, and an ARP request that
finds the list full is dropped and counted as dropped.

A frame whose SFD comes less than four cycles after the end of the previous
frame is not written into the buffer, so a request in it is dropped as busy.
The shortest gap that Ethernet allows is 12 bytes plus the preamble, so this
does not occur with a compliant PHY.

Requests
--------

The engine takes one frame from the list at a time, in the order of arrival,
so an ARP request that arrives while a request runs is answered after that
request's response. For a request it first reads the tag, the number and the
count from words 0 and 1 of the request buffer, which the buffer holds for the
request at the head of the list because no other frame is written into it
while the request waits. A request is classified against the kept session exactly as
the table in :doc:`host_protocol` gives, after the malformed check. A request
that runs reads its entries from the request buffer one at a time, sends each
one over the bridge and writes the entry's two response words into the kept
response at words ``2k`` and ``2k + 1``. After the last entry the kept number
and count are updated, so the kept state always belongs to a complete
request. The buffer is freed when the response starts to leave, because the
response is read from the kept copy. A repeat is sent from the kept copy
without touching the bus.

An entry takes about 12 ``mac_tx`` cycles in the engine and the bridge and
about 6 ``proc`` cycles to synchronize the request and run it on the register
bus, about 155 ns in all, so a request of 128 entries is answered about
20 µs after its last byte (record ``runs/ooc-mac-tests.md``).

Register bus crossing
~~~~~~~~~~~~~~~~~~~~~

The bridge flips a request toggle and holds the entry. The processing side
synchronizes the toggle with two flops, presents the entry on the register
bus until ``bus_req_ready``, waits for ``bus_rsp_valid``, holds the response
and returns the toggle as the acknowledge. The processing side is reset by
``proc_rst`` or ``mac_rst``.

The request synchronizer on the processing side has no reset. In the first
cycle after its reset the processing side takes the synchronized toggle as
already seen and returns it as the acknowledge, with the held response set to
refused. A request that was issued before or during the reset is therefore
answered as refused and never runs after the reset ends. The engine sees the
processing side as up only after this cycle, through a synchronized ready
level. It drops a request that arrives while the processing side is down, and
once the processing side has been down during a request, it refuses every
further entry of that request without issuing it.

Transmit
--------

The frame builder sends seven ``0x55`` bytes, the SFD, the header, the
payload words, zero padding up to 60 bytes, the FCS and at least 12 idle
cycles. Each header byte is selected by its position from the fields that the
engine holds until the frame has left, and it is registered one cycle before
it is sent. The lengths are copied when the frame starts. The IPv4 header sum
is added one 16-bit word per cycle in a 17-bit accumulator, with the carry of
each sum added into the next and two final steps that fold the last carries.
The words that do not depend on the request are added into one constant. The
sum is ready seven cycles after the start, well before the checksum leaves as
header bytes 24 and 25. The IPv4 header has no
options, identification 0, the DF flag, TTL 64 and the checksum. The UDP
checksum is 0. An ARP reply carries the board's addresses as sender and the
requester's as target.

Each data pin has an ODDRX1F on ``mac_tx_clk`` with the low nibble on ``D0``,
so the low nibble leaves while the clock is high. ``rgmii_txc`` comes from an
ODDRX1F on ``mac_tx90_clk`` with ``D0`` = 1 and ``D1`` = 0, so its edges lie
2 ns after the data edges, in the middle of each half cycle.

Resets and crossings
--------------------

``mac_rst`` resets the transmit domain. The receive domain has its own
synchronizer on ``rgmii_rxc`` from ``mac_rst``, so it stays in reset while
the PHY sends no clock. The frame list is reset on both sides by the same
reset, and the bridge and the count crossings hold both sides in reset while
either side is, so a reset of one side never starts a transfer or a burst of
counts. The rest of a frame cut by a MAC reset is dropped, and it may count
once, as a dropped frame or as a bad FCS.

=== ============ ============ ============================= =================================== =========
#   From         To           Signals                       Synchronizer                        Bound
=== ============ ============ ============================= =================================== =========
1   ``mac_rx``   ``mac_tx``   frame list (98)               gray-coded asynchronous FIFO        8 ns
2   ``mac_rx``   ``mac_tx``   request buffer (32)           block RAM, read only after the      none
                                                            frame list entry has crossed
3   ``mac_tx``   ``mac_rx``   buffer release                toggle, two flops                   none
4   ``mac_rx``   ``mac_tx``   three count pulses            toggle, two flops                   none
5   ``mac_tx``   ``proc``     bus request toggle            two flops, no reset                 none
6   ``mac_tx``   ``proc``     bus entry (53)                sampled after the toggle            11 ns
7   ``proc``     ``mac_tx``   acknowledge, ready            two flops                           none
8   ``proc``     ``mac_tx``   bus response (33)             sampled after the acknowledge       8 ns
9   ``mac_tx``   ``proc``     eight counts (3 each)         gray-coded count, two flops         11 ns
10  static       both         ``board_id``                  two flops                           none
=== ============ ============ ============================= =================================== =========

Counters
--------

``count_inc`` carries eight counts in the processing domain, in the format of
the register block's counter inputs.

===== ================== ====================================================
Index Name               Counts
===== ================== ====================================================
0     bad CRC            frames with a bad FCS
1     dropped frames     every frame that the MAC drops, ARP requests for
                         another address included, except a bad FCS (count 0),
                         a busy request (count 6) and a request that arrives
                         while the register bus is in reset (no count)
2     requests run       requests that ran on the register bus
3     repeats            requests answered from the kept copy
4     session errors     requests refused with status 1
5     sequence errors    requests refused with status 2
6     busy               requests dropped because another one was in progress
7     malformed          requests answered with status 3
===== ================== ====================================================

``ff_top`` adds count *i* to register block counter 64 + *i*, so the host
reads it at word address ``0x00140`` + *i*.

Timing and size
---------------

The fabric part of the MAC was placed and routed alone at 165 MHz, a third
above the 125 MHz of ``mac_tx`` and ``mac_rx``. The I/O cells cannot be
placed out of context, so fabric flops took the place of the IDDRX1F and
ODDRX1F for that run. The figures are in records ``runs/ooc-mac.md`` and,
for the present header and checksum logic, ``runs/ooc-host-area.md``.

Verification
------------

``tb/unit/mac/run.sh`` builds the testbench ``tb_host_mac`` with Verilator,
or with Icarus for a four-state run when ``MAC_SIM=icarus`` is set, and runs
each case of ``tb/unit/mac/host_cases.py``. The script writes the
frames and a command list, the testbench drives them on the RGMII receive
pins with a receive clock 0.0125% faster than ``mac_tx_clk``, answers the
register bus with a 1024-word memory in which every address with bit 19 set
is refused, and writes the transmitted frames, the completed bus transfers
and the counter totals. It also checks that a register bus request stays
steady until it is taken, that ``phy_reset_n``, ``mdc`` and ``mdio`` behave
as given above, that TX_CTL is the same on both clock edges, and that no
RGMII, register bus or count output is unknown once its domain is out of
reset. The script then compares every frame byte for byte,
the bus transfers one by one and the eight counters with its own model, and
checks the preamble, FCS, minimum length and inter-frame gap of every frame.

======================= ===================================================================
Case                    Content
======================= ===================================================================
``arp``                 ARP for the board's address, broadcast and unicast, and for other
                        addresses
``request``             open, reads and writes, refused addresses, 128 entries, an empty
                        request and a request to the broadcast MAC address
``bad_crc``             a bad FCS, a zero FCS and a receive error, then the good frame
``bad_ip_checksum``     a bad IPv4 header checksum
``wrong_port``          wrong port, IPv4 or MAC address, fragments, another protocol,
                        IPv4 options and another frame type
``repeat``              a repeat answered from the kept copy, also with other entries
``late_duplicate``      a late copy of request 1 after request 2 ran, and a number ahead
``late_open``           a late copy of the open after request 1 ran, then a retry of 1
``open_reuse``          an open with the current tag after requests, then a new tag
``busy``                a retry and another request while 128 slow entries run, and an
                        ARP request queued behind them
``errors``              no session, wrong tag, a malformed open, count above 128, length
                        mismatches and a datagram too short for a request
``proc_reset``          a request while the register bus is in reset, and a reset while
                        a request runs, then its retry
``mac_reset``           a request in the first cycle after a MAC reset, and a MAC reset in
                        the middle of a received frame
``short_preamble``      a two-byte preamble, a bad SFD and frames 12 bytes apart
======================= ===================================================================

The cases ``late_duplicate``, ``late_open``, ``open_reuse`` and ``busy`` are
the failing cases of the model checks in :doc:`host_protocol`.
``tb/unit/mac/planted.py`` plants faults in copies of the RTL and runs the
unit tests on each, which must then fail. The results are in record
``runs/ooc-mac-tests.md``.

Known issues
------------

- The RGMII pin timing rests on assumed figures (:doc:`../io_timing`), and the
  pairing of the IDDRX1F outputs follows the simulation model, not a run on
  the device.
- The wrap of the sequence number from 65535 to 1 is not covered by a test.
- An entry that the register block takes just before a processing base reset
  can take effect although the response reports it as refused.
