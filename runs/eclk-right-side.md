# Two 4:1 receivers on the right side

nextpnr-ecp5 0.11 gives every bank's first edge clock index 0 and places a CLKDIVF
only at the index of its edge clock, so links 2 and 3 (banks 2 and 3) both ask for
CLKDIV0 and packing stops (see `pins-first-pnr.md`). A small test design with the
link 2 and link 3 clock and data pins of the frozen plan showed a way through.

An extra IDDRX2F on a spare A pin of bank 2 (F30), clocked by link 3's edge clock,
makes the packer promote link 3's edge clock into bank 2 first. Link 2's own edge
clock then gets bank 2 ECLK1 and CLKDIV1, and the design packs and routes.

| Variant | Pack |
|---|---|
| links 2 and 3 direct | fails: `failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI` |
| link 3 through the right ECLKBRIDGECS | fails the same way |
| link 3 edge clock also used in bank 2, extra cell named before link 2's cells | passes: `e3` bank 3 ECLK0, `e3` bank 2 ECLK0, `e2` bank 2 ECLK1 |
| the same, extra cell named after link 2's cells | fails: `Unable to route edge clock source 'e3' to pin 'e3$eclk2_1$buffer.ECLKI'` |

The packer takes the cells in name order, so the extra cell must sort before every
gearing cell of link 2. The top level names it accordingly, and the full place and
route log must show the three promotions above; the flow checks that it does.

The test design is not kept: it was two ECLKSYNCB, two CLKDIVF and five IDDRX2F on
the frozen pins, synthesized with synth_ecp5 and packed with the same nextpnr options
as the full run.
