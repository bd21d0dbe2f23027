# Timing of the input link receiver

## Out of context, fabric only

nextpnr does not take IDDRX2F out of context (`IDDRX2F 'iddr' D input must be
connected only to a top level input`), so the fabric part `rx_core` was timed
alone, with a pre-pack script that sets `rx_clk` to 160 MHz and `proc_clk` to
120 MHz. Flow: `sh flow/synth.sh rx_core <dir> rtl/pkg/ff_pkg.sv rtl/common/*.sv
rtl/rx/*.sv`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --pre-pack clocks.py`, seeds 1 and 2.

```
report-1.json:
  clock proc_clk                                   205.42 MHz against   120.00 MHz  met
  clock rx_clk                                     189.93 MHz against   160.00 MHz  met
  TRELLIS_COMB       962 of   83640    1.2%
  TRELLIS_FF         600 of   83640    0.7%
  TRELLIS_RAMW        13 of   10455    0.1%
report-2.json:
  clock proc_clk                                   220.60 MHz against   120.00 MHz  met
  clock rx_clk                                     193.35 MHz against   160.00 MHz  met
```

The requirements allow 900 LUTs per receiver, and the 962 used here miss
that by 7%. The count moves with small changes, because abc maps to wide
LUTs differently each time. The run before the last change to `rx_monitor`
(the realignment pulse shortened from 17 to 16 cycles) gave 915 LUTs, 172.5
and 176.6 MHz.

## In context, with the gearing cells

A wrapper with `rx_link` on the link 0 pins of `constraints/ff_top.lpf` (clock
on N6, data on F2, H2, K2, L2, H6, K6, all LVDS) and eight LVCMOS25 pins for a
processing clock, a reset and registered parity outputs was placed and routed
in full. The forwarded clock was constrained to 320 MHz, so the receive clock
is checked at 160 MHz. nextpnr promoted the edge clock to bank 7 ECLK0.

```
Info: Promoted 'link.gearing.edge_clk' to bank 7 ECLK0.
Info:     Derived frequency constraint of 320.0 MHz for net link.gearing.edge_clk
seed 1:
Info: Max frequency for clock '$glbnet$proc_clk$TRELLIS_IO_IN': 211.42 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock            '$glbnet$link.rx_clk': 184.33 MHz (PASS at 160.00 MHz)
Info: Max delay posedge $glbnet$link.rx_clk            -> posedge $glbnet$proc_clk$TRELLIS_IO_IN: 0.97 ns
Info: Max delay posedge $glbnet$proc_clk$TRELLIS_IO_IN -> posedge $glbnet$link.rx_clk           : 1.15 ns
seed 2:
Info: Max frequency for clock '$glbnet$proc_clk$TRELLIS_IO_IN': 225.53 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock            '$glbnet$link.rx_clk': 196.35 MHz (PASS at 160.00 MHz)
```

The two crossing delays are the FIFO memory read by the processing side and
the link reset into the receive reset synchronizer. The wrapper and its pin
file are not part of the repository.

## History

The first `rx_core` used 1130 LUT4, 67 CCU2C and 153 PFUMX and reached
151.1 MHz (seed 1, failing) and 174.9 MHz (seed 2) on `rx_clk`. Most of the
logic was in the aligner, for three reasons: a variable part-select that
became a barrel shifter, a 12-offset comparator bank per lane, and enables of
the 72 candidate flip-flops that depended on the wide search result, which
abc duplicated into wide LUTs (963 LUT4 with wide LUTs, 395 with
`-nowidelut`). The aligner now tests four phases and delays the result by
one and two words, selects a phase and then a word delay, loads its masks
under narrow enables, and registers the search result before the state
machine uses it.

One CRC update network instead of two (the CRC now restarts at the trailer)
took off another 65 LUTs.

| Version | LUT4 | CCU2C | TRELLIS_COMB | rx_clk seed 1 | rx_clk seed 2 |
|---|---|---|---|---|---|
| first | 1130 | 67 | not placed | 151.1 MHz | 174.9 MHz |
| aligner reworked | 772 | 40 | 980 | 185.1 MHz | 185.9 MHz |
| one CRC network | 707 | 40 | 915 | 172.5 MHz | 176.6 MHz |
| realignment pulse of 16 cycles | 754 | 40 | 962 | 189.9 MHz | 193.4 MHz |

With `synth_ecp5 -nowidelut` the `rx_core` of the one-CRC version needs 654
LUT4 instead of 707.

## Not checked

Input timing of the pins against the forwarded clock is not analysed by
nextpnr, so the center-aligned sampling window of IDDRX2F is an assumption.

