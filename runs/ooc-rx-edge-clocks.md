# Edge clocks of four receivers

nextpnr-ecp5 0.11 gives the first edge clock of every bank index 0 and puts a
CLKDIVF only at the index of its edge clock, so two receivers on one side both
ask for CLKDIV0 (see `pins-first-pnr.md` and `eclk-right-side.md`). These runs
place and route the receivers of this tree on the frozen link pins of
`constraints/ff_top.lpf`, with the forwarded clocks constrained to 320 MHz so
that each receive clock is checked at 160 MHz. The wrappers are not kept.

## Left side, links 0 and 1, receiver as committed

`rx_link` with `LINK = 1` passes its forwarded clock through ECLKBRIDGECS
(both inputs on the clock, select low) in front of ECLKSYNCB. A wrapper with
the two left links, a processing clock pin and parity outputs packs, places
and routes (exit 0):

```
Info: Promoted 'input_link[0].rx.gearing.edge_clk' to bank 7 ECLK0.
Info: Promoted 'input_link[1].rx.gearing.edge_clk' to bank 6 ECLK1.
Info: Max frequency for clock '$glbnet$input_link[1].rx.rx_clk': 208.20 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock  '$glbnet$proc_clk$TRELLIS_IO_IN': 214.22 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$input_link[0].rx.rx_clk': 190.73 MHz (PASS at 160.00 MHz)
```

With the bridge behind ECLKSYNCB instead, link 1 still got bank 6 ECLK0 and
packing failed with `failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI`.

## All four links, with a port that the receiver does not have

The right side needs the extra IDDRX2F of `eclk-right-side.md` on the spare
pin F30, clocked by the edge clock of link 3 and named before every cell of
link 2. `rx_link` has no port for its edge clock, so a copy with an added
output `edge_clk` was used, with the anchor cell at the top of the wrapper
(`a_anchor`). All four receivers then pack, place and route:

```
Info: Promoted 'edge_clk[3]' to bank 2 ECLK0.
Info: Promoted 'edge_clk[0]' to bank 7 ECLK0.
Info: Promoted 'edge_clk[1]' to bank 6 ECLK1.
Info: Promoted 'edge_clk[2]' to bank 2 ECLK1.
Info: Promoted 'edge_clk[3]' to bank 3 ECLK0.
  clock $glbnet$input_link[0].rx.rx_clk            194.10 MHz against   160.00 MHz  met
  clock $glbnet$input_link[1].rx.rx_clk            186.71 MHz against   160.00 MHz  met
  clock $glbnet$input_link[2].rx.rx_clk            185.05 MHz against   160.00 MHz  met
  clock $glbnet$input_link[3].rx.rx_clk            194.10 MHz against   160.00 MHz  met
  clock $glbnet$proc_clk$TRELLIS_IO_IN             196.16 MHz against   120.00 MHz  met
  TRELLIS_COMB      3667 of   83640    4.4%
  CLKDIVF              4 of       4  100.0%
```

The bridge in front of ECLKSYNCB on link 2 or on link 3 instead of the anchor
failed as before (`failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI`),
so the right side has no fix inside the receiver.

## Open

The committed `rx_link` keeps its port list, so the right side of the image
still does not pack. It needs the edge clock of link 3 at the top level, for
example as an added output `edge_clk` of `rx_link`.
