# Track sorter out of context

The track sorter was synthesized alone with `synth_ecp5` (yosys 0.69, `read_slang`)
and placed and routed with nextpnr-ecp5 0.11 out of context for the LFE5U-85F,
speed 8, CABGA756, static placer, at 120 MHz (the processing clock is 90 MHz). The
source was the uncommitted working tree on top of commit d186d84.

    yosys -p "read_slang -D SYNTHESIS --top track_sorter rtl/pkg/ff_pkg.sv rtl/tx/track_sorter.sv" \
      -p "synth_ecp5 -top track_sorter -json track_sorter.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
      --json track_sorter.json --freq 120 --seed N

## Start of the allocation

The first version worked out the link sizes, the moved tracks and the dropped count
from the bank counters in the single start cycle, through the bank select, the room
of each link, a minimum and two subtractions (11.67 ns, `event_q` to `dropped`). The
bank figures are now taken into registers one cycle before the start. The number of
tracks a link keeps when the other one overflows is `min(total - 17, 17)`, which
needs no room term, and the room of each link is registered at the start, so the
placement of each track only selects it. The dropped flag of the header is compared
from the final link sizes when the header is written.

## Arrival and storage

After the Icarus rework (per-link generate blocks, unpacked bank arrays) the limit was
the storage of an arriving track: the two-input queue, the bank select, the tag
compare and the bank-full test drove the enables of 1,080 key flip-flops (8.29 ns,
`second_valid` to a `bank_key` enable). The arriving track is now registered before it
is stored, and the full test is an equality. A track that a scorer presents at the
scoring deadline (cycle 279) is still stored by cycle 281, ahead of the bank being
taken at 282, and the unit testbench presents tracks on both inputs at 279.

| Run | Change | Seed | Fmax (MHz) | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| 1 | first version | 1, 2 | 87.44, 85.72 | 2,721 | 2,165 | 3 |
| 2 | bank figures registered before the start | 1, 2 | 121.24, 112.49 | 2,707 | 2,187 | 3 |
| 3 | simpler link sizes, rooms registered | 1, 2 | 123.87, 129.00 | 2,767 | 2,189 | 3 |
| 4 | generate blocks and unpacked banks | 1, 2 | 120.66, 130.09 | 2,746 | 2,190 | 3 |
| 5 | arrival registered, equality for full | 1, 2 | 139.02, 133.30 | 2,762 | 2,293 | 3 |
| 6 | run 5, an alias and comments removed | 1, 2 | 145.82, 150.63 | 2,769 | 2,293 | 3 |

LUT4 and FF are nextpnr's totals, carry chains included. Run 6 is the source that
the unit testbench checks, apart from a simulation-only check added later and
excluded from synthesis. Its limiting path is the placement of a track, from
`p4_other` to `p5_slot` (6.86 ns on seed 1, 6.64 ns on seed 2). The spread between
runs 5 and 6, whose logic is the same, is placement noise.

## Not met or not checked

The sorter needs about 2,770 LUT4, and with two transmitters of about 300 each the
output part needs about 3,400 against the estimate of 2,000. Most of it is the 27
key comparators and the two 27-input counts of the ranking pass, and the key
registers of both banks. The track store takes 3 block RAMs (100-bit entries). Only
two seeds were run.
