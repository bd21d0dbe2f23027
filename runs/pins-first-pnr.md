# First place and route of the top level on the pin plan

Run `pins-first-pnr`: synth_ecp5 and nextpnr-ecp5 0.11 (`--85k --package CABGA756
--speed 8 --placer static --seed 1`) on `ff_top` with `constraints/ff_top.lpf`, then
ecppack. The processing units were the committed interface skeletons, so they
synthesized to nothing. The receivers and transmitters were replaced for this run by
build-only stand-ins that contain the gearing cells the pin plan must carry: per input
link an ECLKSYNCB, a CLKDIVF and six IDDRX2F, per output link six ODDRX1F (data on the
120 MHz clock, forwarded clock on the 90-degree clock). Both PLLs, the reset
synchronizers, the slot timer, its processing copy and the register block are the real
RTL.

## Result

| Item | Result |
|---|---|
| Pin check (`flow/check_pins.py`) | passed, 138 ports |
| Pack, place, route | passed, exit 0 |
| ecppack | passed |
| PLL A (distributed clock on C5) | placed at `EHXPLL_UL` |
| PLL B (oscillator on B29) | placed at `EHXPLL_UR` |
| Input links 0, 1, 2 | ECLKSYNCB and CLKDIVF placed, edge clocks bank 7 ECLK0, bank 6 ECLK1, bank 2 ECLK0 |
| Input link 3 | not geared 4:1 in this run, see below |
| IO use | 138 of 365 TRELLIS_IO, 36 IOLOGIC |

```
Info: placed PLL 'pll_b.pll' at bel 'X125/Y4/EHXPLL_UR'
Info: placed PLL 'pll_a.pll' at bel 'X1/Y4/EHXPLL_UL'
Info: Promoted 'input_link[0].rx.geared.eclk' to bank 7 ECLK0.
Info: Promoted 'input_link[1].rx.geared.eclk' to bank 6 ECLK1.
Info: Promoted 'input_link[2].rx.geared.eclk' to bank 2 ECLK0.
Info: Max frequency for clock '$glbnet$tx_clk_int': 240.21 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   '$glbnet$proc_clk': 284.58 MHz (PASS at 90.00 MHz)
```

A repeat with the final top-level RTL of this part (empty processing units
made from their interface headers, the same receiver and transmitter
stand-ins) also placed, routed and packed, with every clock met after routing:

```
Info: Max frequency for clock   '$glbnet$input_link[0].rx.sclk': 138.37 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock              '$glbnet$tx_clk_int': 225.43 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$proc_clk': 313.09 MHz (PASS at 90.00 MHz)
```

## Edge clocks on one side

The device has two CLKDIVF per side, and nextpnr places a CLKDIVF only on the index of
the edge clock that feeds it (CLKDIV0 from an ECLK0, CLKDIV1 from an ECLK1). The packer
gives every bank's first edge clock index 0, so the two links of one side both ask for
CLKDIV0, and the run stops:

```
Info: Promoted 'input_link[2].rx.eclk' to bank 2 ECLK0.
Info: Promoted 'input_link[3].rx.eclk' to bank 3 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

The only way the packer takes index 1 is an edge clock that enters through an
ECLKBRIDGECS, and its bridge on the left gives index 1 while the one on the right gives
index 0. With the link 1 clock passed through the left bridge (both bridge inputs on the
link clock, select tied low), link 1 gets bank 6 ECLK1 and CLKDIV1 and the left side
places and routes. The left bridge is the packer's only source of index 1, and both
sides need one, so the right side cannot be packed this way.

| Configuration of the four receivers | Pack |
|---|---|
| All four direct into ECLKSYNCB | fails, CLKDIV0 taken twice on each side |
| Link 1 through the left bridge, links 2 and 3 direct | fails on the right |
| Link 3 (or link 2) through the right bridge | fails, the right bridge also gives ECLK0 |
| Link 1 through the left bridge, link 3 on IDDRX1F without CLKDIVF | passes (this run) |

This limit belongs to the packer, not to the pins: any plan with two 4:1 receivers on
one side meets it, and moving pins inside the LVDS banks cannot help. The pins are
therefore frozen as checked. Input link 3 has no 4:1 receiver that nextpnr 0.11 packs,
which is an open issue for the receiver design and is listed as not built.

## Pack with the receiver RTL

A second run packed the top level with the receiver, dispatcher, conversion,
scorer, sorter and transmitter bodies as they stood in the work tree (the fit
engine as its interface skeleton, because its body did not elaborate yet, and a
synthesis declaration of ODDRX1F added to the build copy, because the tree had
none). Synthesis gave 5,088 LUT4, 7,631 flip-flops, 6 DP16KD, 2 EHXPLLL, 4
CLKDIVF and 4 ECLKSYNCB. Packing stopped exactly as predicted above:

```
Info: Promoted 'input_link[0].rx.gearing.edge_clk' to bank 7 ECLK0.
Info: Promoted 'input_link[1].rx.gearing.edge_clk' to bank 6 ECLK0.
Info: Promoted 'input_link[2].rx.gearing.edge_clk' to bank 2 ECLK0.
Info: Promoted 'input_link[3].rx.gearing.edge_clk' to bank 3 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

Until the receiver of one right-side link is changed, no full place and route
of the image can run.

## Not checked

The stand-ins do not carry the receivers' lane delay and bit alignment logic, the
transmit buffers or any processing unit, so no timing of the real units is claimed
here. The MAC and SRAM controller are placeholders that drive their pins to constant
inactive levels, so the PLL B clocks have no load in this run.
