Pins and Banks
==============

The pinout of the LFE5U-85F in the CABGA756 package is fixed and frozen. Every
LVDS pair sits on the left or right side, each input link has its data lanes
in the bank whose clock pin carries its forwarded clock, and the two PLL inputs
sit on the dedicated pins of the PLLs at the upper left and upper right. The
balls come from the Trellis database for this package. The constraints are in
``constraints/ff_top.lpf`` and the frozen list in
``constraints/pins_frozen.csv``.

Banks
-----

============ ====== ======= ============================================== ==============
Bank         Side   VCCIO   Contents                                       A/B pairs used
============ ====== ======= ============================================== ==============
7            left   2.5 V   input link 0, distributed clock                8 of 12
6            left   2.5 V   input link 1, output link 0                    13 of 16
2            right  2.5 V   input link 2                                   7 of 12
3            right  2.5 V   input link 3, output link 1                    13 of 16
0            top    2.5 V   SRAM data, byte enables, control, address 0-6  single-ended
1            top    2.5 V   RGMII, management, SRAM address 7-20,          single-ended
                            125 MHz oscillator
4            bottom 3.3 V   board reset, LEDs, board ID                    single-ended
8            bottom         configuration, unused by the image
============ ====== ======= ============================================== ==============

The free pairs in the LVDS banks are the unused pairs ``D4``, ``B1``, ``F3``
and ``N3`` in bank 7, ``R6``, ``AC3`` and ``AB1`` in bank 6, ``C28``,
``D29``, ``B32`` and ``N30`` in bank 2, and ``R27``, ``AC30`` and ``AB32`` in
bank 3. The image does not use them. The pair ``F30`` in bank 2 is reserved
(see `Edge clocks and gearing`_).

Clock inputs
------------

Each clock input sits on the pin whose dedicated route reaches the block that
uses it. The pin check fails if any of them moves.

============= ======= ==== ================ ========= ==================================
Port          Ball    Bank Pin function     Frequency Use
============= ======= ==== ================ ========= ==================================
``clk_dist``  C5/D5   7    ULC_GPLL0T_IN    40 MHz    PLL A at the upper left
``osc_clk``   B29     1    URC_GPLL1T_IN    125 MHz   PLL B at the upper right
``rx_clk[0]`` N6/N7   7    PCLKT7_1         240 MHz   edge clock of bank 7
``rx_clk[1]`` P5/P4   6    PCLKT6_1         240 MHz   edge clock of bank 6
``rx_clk[2]`` N27/N26 2    PCLKT2_1         240 MHz   edge clock of bank 2
``rx_clk[3]`` P28/P29 3    PCLKT3_1         240 MHz   edge clock of bank 3
``rgmii_rxc`` A18     1    PCLKT1_0         125 MHz   MAC receive clock
============= ======= ==== ================ ========= ==================================

Every LVDS port is placed on the A ball of its pair with ``IO_TYPE=LVDS``, and
the B ball named after the slash is its complement. Every LVDS input also has
``DIFFRESISTOR=100`` (see `Input termination`_).

LVDS links
----------

Input link *k* lane *l* is ``rx_data[6k+l]``. Output link *j* lane *l* is
``tx_data[5j+l]``.

===== ======= ======= ========= ========= ========= ======= =======
Link  Clock   Lane 0  Lane 1    Lane 2    Lane 3    Lane 4  Lane 5
===== ======= ======= ========= ========= ========= ======= =======
in 0  N6/N7   F2/E1   H2/H3     K2/J1     L2/L3     H6/H5   K6/K7
in 1  P5/P4   R4/T5   U4/V4     P2/P3     N1/P1     R1/T2   T1/U1
in 2  N27/N26 F31/E32 H31/H30   K31/J32   L31/L30   H27/H28 K27/K26
in 3  P28/P29 R29/T28 U29/V29   P31/P30   N32/P32   R32/T31 T32/U32
out 0 Y7/Y6   Y4/W4   AB5/AB6   AD6/AE6   AB3/AB4   W2/Y1
out 1 Y26/Y27 Y29/W29 AB28/AB27 AD27/AE27 AB30/AB29 W31/Y32
===== ======= ======= ========= ========= ========= ======= =======

The input lanes of a link take six consecutive pairs of its clock's bank near
the clock pin, so the bank's edge clock reaches every lane. The general
routing clock pairs next to the clock pins (N3, R6, N30, R27) are left free.
The output links take the pairs at the far end of banks 6 and 3, away from the
input lanes.

Input termination
-----------------

Each of the 29 LVDS inputs (``clk_dist``, ``rx_clk[0:3]`` and
``rx_data[0:23]``) is terminated inside the device by a 100 Ω differential
resistor, which ``DIFFRESISTOR=100`` on its ``IOBUF`` line switches on. The
Trellis database has this setting only for the PIOs of the left and right
banks (2, 3, 6 and 7), on the true ball of each pair, and every LVDS input of
the plan sits on the A ball of a pair there. The board therefore needs no
termination resistor on these inputs. You must not add one, because a second
100 Ω across the pair halves the termination.

A port can instead be terminated on the board, by a row (port and ball) in
``constraints/lvds_board_termination.csv`` in place of the attribute. That
list is empty. The output links are terminated at the receiver on the far
board.

Single-ended pins
-----------------

============================ ==== ========= ====================================
Ports                        Bank I/O type  Balls
============================ ==== ========= ====================================
``sram_dq[0:35]``            0    LVCMOS25  A2 A3 A4 A5 D7 C7 B7 A7 F8 E8 D8 C8
                                            B8 A8 F9 D9 C9 A9 F10 E10 D10 C10
                                            B10 A10 F11 E11 D11 C11 B11 A11 F13
                                            D13 C13 A13 F14 E14
``sram_bw_n[0:3]``           0    LVCMOS25  D14 C14 B14 A14
``sram_clk``                 0    LVCMOS25  F15
``sram_cke_n``               0    LVCMOS25  D15
``sram_ce_n``                0    LVCMOS25  C15
``sram_adv_ld_n``            0    LVCMOS25  A15
``sram_we_n``                0    LVCMOS25  F16
``sram_oe_n``                0    LVCMOS25  E16
``sram_zz``                  0    LVCMOS25  D16
``sram_a[0:6]``              0    LVCMOS25  C16 B16 A16 A17 B17 C17 D17
``sram_a[7:20]``             1    LVCMOS25  A22 B22 C22 D22 E22 F22 A23 B23 C23
                                            D23 E23 F23 A24 C24
``rgmii_rx_ctl``             1    LVCMOS25  E17
``rgmii_rxd[0:3]``           1    LVCMOS25  F17 D18 F18 A19
``rgmii_txc``                1    LVCMOS25  B19
``rgmii_tx_ctl``             1    LVCMOS25  C19
``rgmii_txd[0:3]``           1    LVCMOS25  D19 E19 F19 A20
``mdc``                      1    LVCMOS25  C20
``mdio``                     1    LVCMOS25  D20
``phy_reset_n``              1    LVCMOS25  F20
``rst_n``                    4    LVCMOS33  AM28
``led[0:7]``                 4    LVCMOS33  AM29 AL28 AK28 AK32 AJ32 AM30 AL30 AK31
``board_id[0:3]``            4    LVCMOS33  AJ31 AM31 AL32 AG28
============================ ==== ========= ====================================

The complement ball of the oscillator pin (B30) and of the RGMII receive clock
pin (C18) are not used.

Checking the pins
-----------------

``flow/check_pins.py`` reads the constraints, the package database and the
port list of ``rtl/top/ff_top.sv``, and exits non-zero on any of these:

* a ball that the package does not bond, a reserved ball (F30, E30), or two
  ports on one ball (the B ball of an LVDS pair counts as used),
* a port in a bank outside its group (each input link in the bank of its
  clock pin, each output link in its bank, the top and bottom groups in their
  banks) or with another I/O type than its group,
* an LVDS port on a B ball, off the left and right sides, or whose B ball is
  not bonded,
* a clock port off its pin function or without its frequency,
* a bank with two VCCIO needs, or whose ``BANK`` line is missing or disagrees,
* a top-level port without a ball or I/O type, or a constraint on no port,
* a line of the constraints file that it cannot parse,
* an LVDS bank whose pair count differs from the table above,
* an LVDS input with neither ``DIFFRESISTOR=100`` nor a row in
  ``constraints/lvds_board_termination.csv``, or with both,
* a ``DIFFRESISTOR`` of another value, on a port that is not an LVDS input, or
  on a ball whose PIO has no such setting in the Trellis database,
* a board termination row for a port that is not an LVDS input or on another
  ball than its ``LOCATE``.

With ``--freeze`` it also compares every port's ball, bank, I/O type, VCCIO and
pin function with ``constraints/pins_frozen.csv`` and fails on any change. The
frozen list is written only by ``--write-frozen`` after a clean check. Run
both with::

    make pins

Each of these faults is planted by ``tb/unit/top/pin_cases.py``, which is part
of ``tb/unit/top/run.sh``, and the termination faults by
``tests/test_pins_termination.py``. That test also places the 29 LVDS inputs
alone on their balls with nextpnr, packs and unpacks the bitstream, and
requires the 100 Ω setting in the configuration tile of each of them and in
no other.

Edge clocks and gearing
-----------------------

Each input link drives an ECLKSYNCB from its clock pin and divides it by two
with a CLKDIVF. The device has two CLKDIVF on each side, one for each edge
clock index, so the two links of one side must use edge clocks of different
index. nextpnr gives every bank's first edge clock index 0 and places a
CLKDIVF only at the index of its edge clock (record
``runs/pins-first-pnr.md``). On the left side the receiver of link 1 passes
its clock through the left ECLKBRIDGECS, with both bridge inputs on the link
clock, which gives it bank 6 ECLK1 and CLKDIV1.

On the right side no bridge helps. There the edge clock of link 3 must also
drive one IDDRX2F on the spare A ball F30 of bank 2, in a cell whose name
sorts before every gearing cell of link 2, so that the packer promotes it into
bank 2 first and link 2 takes bank 2 ECLK1 and CLKDIV1 (record
``runs/eclk-right-side.md``). F30 and its complement E30 are therefore
reserved for that cell and must stay unconnected on the board. The cell needs
the edge clock of link 3 at the top level, which the receiver does not bring
out yet, so neither the cell nor its port exist in this image, and the right
side does not pack until they do. Adding the port adds one ball to the frozen
list and moves none.

The output links use ODDRX1F on the 120 MHz transmit clock, which needs no
edge clock.
